# Routing layers of the top's signal nets and clock trunks in its database (CHECK_DB)

set signal_limit Metal5
set trunk_layers {Metal5 TopMetal1}
set trunk_stub_um 25.0
set clock_port link_clk

if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} { error "no database: set CHECK_DB" }
source [file join [file dirname [info script]] layers_wires.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set signal_level [[$tech findLayer $signal_limit] getRoutingLevel]

# Clock nets, from the clock port through buffers, inverters and clock gates to the register,
# SRAM and partition clock pins, each with the nets that it drives through the tree
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clock port $clock_port" }
set order {}
set waiting [list [$port getNet]]
array set below {}
while {[llength $waiting]} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  if {[info exists below($net)]} continue
  set below($net) {}
  lappend order $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend below($net) [$output getNet]
        lappend waiting [$output getNet]
      }
    }
  }
}

# The trunk is every clock net on the way from the port to a partition's clock pin.
array set trunk {}
foreach net [lreverse $order] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set trunk($net) 1 }
  }
  foreach next $below($net) {
    if {[info exists trunk($next)]} { set trunk($net) 1 }
  }
}
if {![array size trunk]} { error "no clock net reaches a partition" }

# Layers and lengths of a net's pieces: routed wires, special wires (a trunk may be drawn as one)
# and vias by their upper layer, or its global-route guides where the database has no wires.
proc pieces {net source} {
  set found {}
  if {$source eq "guides"} {
    foreach guide [$net getGuides] { lappend found [list [$guide getLayer] 0] }
    return $found
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lappend found [list [$via getTopLayer] 0]
      } else {
        lappend found [list [$sbox getTechLayer] [expr {max([$sbox getDX], [$sbox getDY])}]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $found }
  foreach piece [wire_pieces $wire] {
    lassign $piece kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      lappend found [list [$layer getTopLayer] 0]
    } else {
      lappend found [list $layer [expr {max(abs($x1 - $x0), abs($y1 - $y0))}]]
    }
  }
  return $found
}

set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} { incr wired }
  if {[llength [$net getGuides]]} { incr guided }
}
if {$wired} {
  set source wires
} elseif {$guided} {
  set source guides
  puts "note: [$block getName] has no routed wires, so the global-route guides are judged"
} else {
  error "[$block getName] is not routed"
}

# Signal nets stay at or below Metal5. A trunk may leave its layers only for short stubs to the
# pins of its buffers, which sit on Metal1.
set signals 0
set high {}
set off_layer {}
set clock_top 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set found [pieces $net $source]
  if {[info exists below($net)]} {
    foreach piece $found {
      lassign $piece layer length
      set clock_top [expr {max($clock_top, [$layer getRoutingLevel])}]
      if {[info exists trunk($net)] && [$layer getName] ni $trunk_layers && $length > $trunk_stub_um * $micron} {
        lappend off_layer [format "%s %.0f um on %s" [$net getName] [expr {$length / $micron}] [$layer getName]]
      }
    }
    continue
  }
  incr signals
  foreach piece $found {
    if {[[lindex $piece 0] getRoutingLevel] > $signal_level} { lappend high [$net getName]; break }
  }
}

set failures 0
set ok [expr {![llength $high]}]
if {!$ok} { incr failures }
puts [format "%-4s layers/signal %d of %d signal nets above %s%s" [expr {$ok ? "ok" : "FAIL"}] [llength $high] $signals \
  $signal_limit [expr {$ok ? "" : ": [join [lrange $high 0 9] {, }]"}]]
if {$source eq "wires"} {
  set ok [expr {![llength $off_layer]}]
  if {!$ok} { incr failures }
  puts [format "%-4s layers/trunk %d pieces of %d trunk nets longer than %.0f um off %s%s" [expr {$ok ? "ok" : "FAIL"}] \
    [llength $off_layer] [array size trunk] $trunk_stub_um [join $trunk_layers " and "] \
    [expr {$ok ? "" : ": [join [lrange $off_layer 0 9] {, }]"}]]
  # the verdict names ten; the log keeps them all
  foreach piece $off_layer { puts "  off layer: $piece" }
} else {
  puts "note: the trunk's layers need routed wires and are not judged on guides"
}
set top_layer [expr {$clock_top ? [[$tech findRoutingLayer $clock_top] getName] : "none"}]
puts "note: [array size below] clock nets reach up to $top_layer, which sign-off's \[routing\] top_layer judges"

puts "layers [$block getName] ($source): $failures failed"
exit [expr {$failures ? 1 : 0}]
