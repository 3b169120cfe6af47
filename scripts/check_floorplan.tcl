# Holds a jrx_link database and the flow's settings to the partition's floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl, with LINK_CHECK_DB set to the database and
# LINK_CHECK_SETTINGS, if given, to another settings file. A failed target exits with status 1.

set root [file normalize [file join [file dirname [info script]] ..]]
set settings $root/flow/jrx_link/settings.tcl
if {[info exists ::env(LINK_CHECK_SETTINGS)]} {
  set settings [file normalize $::env(LINK_CHECK_SETTINGS)]
}
source $settings
read_db $::env(LINK_CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

set failures 0
proc verdict {ok item detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

# targets
set utilization_target 52.0
set utilization_tolerance 3.0
set halo_minimum 10.0
set sram_gap_maximum 40.0
# The two SRAM rows stand apart by the kit's PWell width between NWell regions of different
# nets (NW.b1) at least, since the SRAMs' NWell reaches their upper edge, and by less than a
# row's height, so that no row lies between.
set sram_stack_gap_minimum 1.80
set sram_stack_gap_maximum 3.78
set top_signal_layer Metal4
set chains 4
set orientation(a) MX
set orientation(b) R0

# settings
verdict [expr {$link_max_routing_layer eq $top_signal_layer}] settings:layer \
  "MAX_ROUTING_LAYER $link_max_routing_layer, target $top_signal_layer"
verdict [expr {$link_utilization_target == $utilization_target && $link_utilization_tolerance <= $utilization_tolerance}] \
  settings:utilization "$link_utilization_target% within $link_utilization_tolerance, target $utilization_target% within $utilization_tolerance"
verdict [expr {$link_sram_halo >= $halo_minimum && $link_sram_gap <= $sram_gap_maximum}] settings:sram \
  "keep-out $link_sram_halo um, gap $link_sram_gap um"
verdict [expr {$link_scan_chains == $chains}] settings:scan "$link_scan_chains chains"
foreach lane {a b} {
  verdict [expr {$link_lane_orientation($lane) eq $orientation($lane)}] settings:orientation_$lane \
    "lane $lane row $link_lane_orientation($lane), target $orientation($lane)"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
verdict [expr {abs([$die dx] / $micron - $link_die_width) < 0.01 && abs([$die dy] / $micron - $link_die_height) < 0.01}] \
  outline "[expr {[$die dx] / $micron}] x [expr {[$die dy] / $micron}] um"
set area 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { lappend srams $inst } else { lappend cells $inst }
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of the core (cells and macros)" $utilization]

# SRAMs: count, lane, orientation, rows and keep-outs
verdict [expr {[llength $srams] == 4}] sram:count "[llength $srams] macros"
set halo [expr {$halo_minimum * $micron}]
foreach sram $srams {
  set name [$sram getName]
  set master [[$sram getMaster] getName]
  set lane ""
  foreach candidate {a b} {
    if {[regexp $link_lane_pattern($candidate) $name]} { set lane $candidate }
  }
  set box [$sram getBBox]
  lappend rows($lane) [list [$box yMin] [$box xMin] [$box xMax]]
  verdict [expr {$lane ne "" && [$sram getOrient] eq $orientation($lane)}] sram:orientation \
    "$name [$sram getOrient], lane [expr {$lane eq "" ? "unknown" : $lane}]"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
  verdict [expr {$inside && $grid && [$sram getPlacementStatus] in {FIRM LOCKED COVER}}] sram:placement \
    "$name [$sram getPlacementStatus], inside the core $inside, on grid $grid"
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach cell $cells {
    if {![$cell isPlaced]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} { incr intruders }
  }
  verdict [expr {$intruders == 0}] sram:keepout "$name: $intruders cells within $halo_minimum um"
}
foreach lane {a b} {
  if {![info exists rows($lane)]} continue
  set spans [lsort -integer -index 1 $rows($lane)]
  set level [lsort -unique [lmap span $spans { lindex $span 0 }]]
  set gap [expr {[llength $spans] == 2 ? ([lindex $spans 1 1] - [lindex $spans 0 2]) / $micron : -1}]
  verdict [expr {[llength $level] == 1 && $gap >= 0 && $gap <= $sram_gap_maximum}] sram:row_$lane \
    "lane $lane SRAMs [expr {[llength $level] == 1 && $gap >= 0 ? "side by side, $gap um apart" : "not in one row"}]"
}
if {[info exists rows(a)] && [info exists rows(b)]} {
  set bottom_a [lindex $rows(a) 0 0]
  set bottom_b [lindex $rows(b) 0 0]
  set height_b [expr {round(136.97 * $micron)}]
  set stack_gap [expr {($bottom_a - $bottom_b - $height_b) / $micron}]
  verdict [expr {$stack_gap >= $sram_stack_gap_minimum && $stack_gap < $sram_stack_gap_maximum}] sram:stack \
    "lane a's row stands $stack_gap um above lane b's, wanted $sram_stack_gap_minimum to below $sram_stack_gap_maximum um"
}

# pins: PHY words on the south edge, lane a's west of lane b's, all others on the north edge
set west_b inf
set east_a -inf
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pin [lindex [$port getBPins] 0]
  if {$pin eq ""} {
    verdict 0 pin:placed "$name has no pin"
    continue
  }
  set box [$pin getBBox]
  set side [expr {[$box yMin] == [$die yMin] ? "south" : ([$box yMax] == [$die yMax] ? "north" : "other")}]
  set want [expr {[regexp {^phy_[ab]\[} $name] ? "south" : "north"}]
  if {$side ne $want} { verdict 0 pin:side "$name on the $side edge, wanted $want" }
  lappend sides($side) $name
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match {phy_a\[*} $name]} { set east_a [expr {max($east_a, $x)}] }
  if {[string match {phy_b\[*} $name]} { set west_b [expr {min($west_b, $x)}] }
  if {$name eq "link_clk"} { set clock_x $x }
  foreach layer [$pin getBoxes] {
    set level [[$layer getTechLayer] getRoutingLevel]
    if {$level > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
      verdict 0 pin:layer "$name on [[$layer getTechLayer] getName]"
    }
  }
}
verdict [expr {$east_a < $west_b}] pin:phy "lane a's PHY pins end at [expr {$east_a / $micron}] um, lane b's start at [expr {$west_b / $micron}] um"
verdict [expr {[info exists clock_x] && abs($clock_x - ([$die xMin] + [$die xMax]) / 2) <= 5 * $micron}] pin:clock \
  "link_clk at [expr {[info exists clock_x] ? $clock_x / $micron : "nowhere"}] um"
verdict [expr {![info exists sides(other)]}] pin:sides \
  "[llength [lindex [array get sides south] 1]] pins south, [llength [lindex [array get sides north] 1]] north"

# signal routing above the top layer
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $top_level} { incr high; break }
  }
}
verdict [expr {$high == 0}] routing:layers "$high signal nets above $top_signal_layer"

# scan chains: each from its scan input port through the scan flops to its scan output port
set flops {}
foreach cell $cells {
  if {[$cell findITerm SCD] ne "NULL"} { lappend flops $cell }
}
set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} { incr stitched }
}
# The next scan flop or port on a net, through the buffers and delay cells that repair adds.
proc next_scan {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SCD"} { return [list [$pin getInst] ""] }
    }
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*} [$port getName]]} { return [list "" [$port getName]] }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return {"" ""}
}

set ports_present 1
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach kind {scan_in scan_out} {
    if {[$block findBTerm "$kind\[$chain\]"] eq "NULL"} { set ports_present 0 }
  }
}
verdict $ports_present scan:ports "scan_in and scan_out for $chains chains"
if {$stitched == 0} {
  verdict [expr {[llength $flops] > 0}] scan:cells "[llength $flops] scan flops, chains not stitched yet"
} else {
  set visited 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ending ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
      lassign [next_scan $net] next ending
      if {$next eq ""} break
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    set good [expr {$ending eq "scan_out\[$chain\]"}]
    if {$last ne "" && [regexp $link_synchronizer_pattern [$last getName]]} { set good 0 }
    verdict $good scan:chain_$chain "$length flops to [expr {$ending eq "" ? "no port" : $ending}]"
    incr visited $length
  }
  verdict [expr {$visited == [llength $flops] && $stitched == [llength $flops]}] scan:cells \
    "$visited of [llength $flops] scan flops on the chains"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
