# Clock trunks routed on Metal5 and TopMetal1 ahead of the signals, then held as special wires

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Trunk nets: the clock port's net and every net that a buffer of the tree script drives (root,
# trunks, branches, pads and taps, the partition taps' nets to the partition clock pins included)
set clock_port [get_property [get_clocks link_clk] sources]
set trunks [list [[$block findBTerm [get_full_name $clock_port]] getNet]]
foreach inst [$block getInsts] {
  if {![regexp {^(clk_root|trunk_|branch_|tap_|pad_)} [$inst getName]]} continue
  lappend trunks [[$inst findITerm X] getNet]
}
puts "trunk nets: [llength $trunks]"

# The partition's abstract has no antenna figures. Each partition clock pin gets its diode here,
# since the trunk nets are closed to the routing stage's own diodes.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach net $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set buffer ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    lassign [$buffer getLocation] x y
    set cell [odb::dbInst_create $block $diode clock_diode_[$inst getName]]
    $cell setLocation [expr {$x - [$diode getWidth]}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
detailed_placement
global_connect
check_placement

# The routers take one layer range for every net, so every other net is marked special for this
# session. Both routers then leave it alone, while its pins still count as obstacles.
set masked {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $trunks} continue
  $net setSpecial
  lappend masked $net
}
set_routing_layers -signal Metal5-TopMetal1 -clock Metal5-TopMetal1
global_route -congestion_report_file $reports/trunk_congestion.rpt

# The detailed router may use Metal4 near the pins, where the global routes end. A partition's
# clock pin is on Metal4 under the partition's Metal5 obstruction, so its trunk steps out of the
# partition on Metal4 before it goes up, and pads that legalization packed side by side need
# Metal4 to reach each other.
set_routing_layers -signal Metal4-TopMetal1 -clock Metal4-TopMetal1
detailed_route -output_drc $reports/trunk_drc.rpt -droute_end_iter 20 -verbose 1
foreach net $masked { $net clearSpecial }
set file [open $reports/trunk_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
if {$markers} { error "the trunk route left $markers markers, see $reports/trunk_drc.rpt" }

# Each trunk keeps its routed wire, and a copy of it as special wires. The detailed router of the
# routing stage treats special wires as fixed, so the signals route round the trunks and leave
# them as they are. Their guides go, since the detailed router stops on a special net's guides
# that do not reach its pins in its own layer range (DRT-0218). The routing stage takes the copies
# off again after its detailed route.
source [file dirname [info script]]/../../scripts/layers_wires.tcl
set report [open $reports/trunk_route.rpt w]
set lengths {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "[$net getName] has no route" }
  set swire [odb::dbSWire_create $net ROUTED]
  set own {}
  foreach piece [wire_pieces $wire] {
    lassign $piece kind layer x0 y0 x1 y1
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $layer $x0 $y0 NONE
    } elseif {$kind eq "segment"} {
      set half [expr {[$layer getWidth] / 2}]
      odb::dbSBox_create $swire $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] NONE
      dict incr own [$layer getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      dict incr lengths [$layer getName] [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  $net setSpecial
  puts $report [format "%-40s %s" [$net getName] [dict map {layer length} $own { format %.1f [expr {$length / double($dbu)}] }]]
}
puts $report [format "%-40s %s" all [dict map {layer length} $lengths { format %.1f [expr {$length / double($dbu)}] }]]
close $report
puts "trunk wire by layer, um: [dict map {layer length} $lengths { format %.0f [expr {$length / double($dbu)}] }]"
write_db $::env(STAGE_OUTPUT)
