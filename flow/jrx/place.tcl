# Top-level placement: global placement, scan stitching, repair, detailed placement

source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]

# the platform's cells that repair must not use
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# the top's signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Strip registers go beside the partition pins that they capture, in four rows along the pin
# edge, and stay there through global placement. The placer would otherwise pull the west
# partitions' registers halfway to the mapper.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc partition_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return $iterm }
    if {[regexp {^sg13g2_(inv|buf)_} [$master getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} { return [partition_driver [$input getNet]] }
      }
    }
  }
  return ""
}
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set pin [partition_driver [[$inst findITerm D] getNet]]
  if {$pin eq ""} continue
  lassign [$pin getAvgXY] found x y
  set outline [[$pin getInst] getBBox]
  set tier [expr {[llength $held] % 4}]
  if {[[$pin getInst] getOrient] eq "R0"} {
    $inst setLocation $x [expr {[$outline yMax] + $halo + $tier * $row_height}]
  } else {
    $inst setLocation [expr {[$outline xMax] + $halo + $tier * 20 * $dbu}] $y
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "strip registers held beside their partition pins: [llength $held]"

# The bands of rows in front of the partitions' PHY edges are kept for the port buffers, so they
# are blocked while the logic is placed.
set partitions [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set core [$block getCoreArea]
set south_top [expr {[tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]] - $halo}]
set west_right [expr {[tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]] - $halo}]
set south_right [expr {[tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] xMax }]] + $halo}]
set bands [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] $south_right $south_top] \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] $west_right [$core yMax]]]

# global placement
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $held { $inst setPlacementStatus PLACED }
foreach band $bands { odb::dbBlockage_destroy $band }

# scan chains by location
source [file dirname [info script]]/stitch.tcl

# A buffer at every port that switches, then electrical repair. Both skip a net under case
# analysis, so test_mode is released for them and held again for timing repair. The partitions'
# input pins carry no slew limit, so wires across the die are cut into 1 mm pieces; unbuffered,
# one reached u_link3 from the east edge with a slew of 7.6 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# setup repair with ideal clocks; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
detailed_placement
check_placement -verbose
global_connect
write_db $::env(STAGE_OUTPUT)

# every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
