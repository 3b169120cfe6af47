# jrx_link CI checks on a placed database: one constraint mode, the macros and the supplies
# A constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin fails the run with status 1.

source [file join [file dirname [file normalize [info script]]] common.tcl]
set mode $::env(LINK_CI_MODE)
set stage $::env(LINK_CI_STAGE)
link_read_libraries
read_db $link_build/$stage.odb
set block [ord::get_db_block]
set failures 0

# Every warning that sta gives while it reads the constraints counts, an unmatched name first.
utl::teeStringBegin
set read [catch {read_sdc $link_root/constraints/jrx_link_$mode.sdc} message]
set log [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $log]
if {$read || $warnings} {
  puts "FAIL constraints $mode: [expr {$read ? $message : "$warnings warnings while reading"}]"
  incr failures
}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  puts "FAIL constraints $mode: check_setup"
  incr failures
}

if {$mode eq "flow"} {
  # macros: inside the core, on the manufacturing grid, fixed, apart
  set core [$block getCoreArea]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro $name: outside the core"
      incr failures
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "FAIL macro $name: off the manufacturing grid"
      incr failures
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FAIL macro $name: [$inst getPlacementStatus]"
      incr failures
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FAIL macro $name: overlaps [$other getName]"
        incr failures
      }
    }
    lappend macros $inst
  }
  puts "macros checked: [llength $macros]"

  # Supplies: every cell's supply pins on VDD or VSS, each grid connected, and a grid via on
  # every Metal4 supply pin of every SRAM, which check_power_grid does not see.
  set floating 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} { incr floating }
    }
  }
  if {$floating} {
    puts "FAIL supply: $floating supply pins off VDD and VSS"
    incr failures
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      puts "FAIL supply $net: $message"
      incr failures
    }
  }
  set vias {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} continue
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "Metal4"} { lappend vias [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set pins 0
  foreach inst $macros {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ni {POWER GROUND}} continue
      set net [[$pin getNet] getName]
      foreach shape [$pin getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "Metal4"} continue
        incr pins
        set reached 0
        foreach via $vias {
          lassign $via via_net x0 y0 x1 y1
          if {$via_net eq $net && $x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          puts "FAIL supply: [$inst getName]/[[$pin getMTerm] getName] at ([link_um [$rect xMin]], [link_um [$rect yMin]]) has no grid via"
          incr failures
        }
      }
    }
  }
  puts "SRAM supply pins checked: $pins"
}

puts "ci_checks $mode: $failures failed"
exit [expr {$failures ? 1 : 0}]
