# TopMetal2 shapes of a database (CHECK_DB) as rectangles for tm2_spacing.py (TM2_SHAPES)

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
if {![info exists ::env(TM2_SHAPES)]} { error "no output file: set TM2_SHAPES" }
source [file join [file dirname [info script]] layers_wires.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer TopMetal2]
if {$layer eq "NULL"} { error "the technology has no TopMetal2" }

set out [open $::env(TM2_SHAPES) w]
puts $out "dbu [$tech getDbUnitsPerMicron] [$block getName]"
proc emit {box source {dx 0} {dy 0}} {
  puts $::out "[expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $source"
  incr ::count($source)
}

# A via's boxes are relative to its origin.
proc emit_via {via origin source} {
  lassign $origin x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::layer} { emit $box $source $x $y }
  }
}
foreach source {special wire port pin} { set count($source) 0 }

# straps, rings and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        emit_via $via [$sbox getViaXY] special
      } elseif {[$sbox getTechLayer] eq $layer} {
        emit $sbox special
      }
    }
  }
}

# Routed wires. A segment is drawn at its layer's width and extends by half of it past each end.
set half [expr {[$layer getWidth] / 2}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach piece [wire_pieces $wire] {
    lassign $piece kind on x0 y0 x1 y1
    if {$kind eq "via"} {
      emit_via $on [list $x0 $y0] wire
    } elseif {$on eq $layer} {
      set grow [expr {$kind eq "segment" ? $half : 0}]
      puts $out "[expr {min($x0, $x1) - $grow}] [expr {min($y0, $y1) - $grow}] [expr {max($x0, $x1) + $grow}] [expr {max($y0, $y1) + $grow}] wire"
      incr count(wire)
    }
  }
}

# ports and the pins of placed instances
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} { emit $box port }
    }
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  foreach iterm [$inst getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer box
      if {$shape_layer eq $layer} { emit $box pin }
    }
  }
}
close $out
puts "TopMetal2 shapes of [$block getName]: [join [lmap source {special wire port pin} { format "%d %s" $count($source) $source }] {, }]"
