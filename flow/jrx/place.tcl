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

# The strip over the upright partition farthest from the corner is kept for the lane buses, their
# strip registers and repeaters while the logic is placed. Left free, the placer drew mapper and
# release logic into it, where every lane bus runs east, and the detailed router found no room
# there. With it blocked, the mapper and decoder go to the east region and the release controller
# with its registers to the strip beside the corner.
set upright [lmap inst $partitions { if {[$inst getOrient] eq "R0"} { set inst } else continue }]
set last [lindex [lsort -integer -index 1 [lmap inst $upright { list $inst [[$inst getBBox] xMin] }]] end 0]
set strip_bottom [expr {[[$last getBBox] yMax] + $halo + 4 * $row_height}]
set points [[$block getDieAreaPolygon] getPoints]
set levels {}
for {set i 0} {$i < [$points size]} {incr i} { lappend levels [[$points get $i] getY] }
set leg_top [lindex [lsort -integer -unique $levels] 1]
lappend bands [odb::dbBlockage_create $block [[$last getBBox] xMin] $strip_bottom [expr {[[$last getBBox] xMax] + $halo}] $leg_top]

# Anchors, held through global placement like the strip registers. With the strip blocked and
# nothing held, the placer sent the decoder's registers west with the register file that they
# serve, 2 mm from the mapper's table and from their own pins (the table read then missed setup by
# 1.4 ns after the tree), and left registers with few connections far from their loads: the east
# region's reset retime register in the west strip, the SYNC~ registers in the east region.
# Holding the decoder alone swapped the corner logic and the mapper, so each group has anchors.
# The decoder's registers go in a block beside the configuration pins, by name, so that each
# register's bits stay together.
proc pin_center {pattern} {
  set ys {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lappend ys [lindex [$bterm getFirstPinLocation] 2]
  }
  return [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
proc hold {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus FIRM
  lappend ::anchors $inst
}
set anchors {}
set core_right [$core xMax]
set core_top [$core yMax]
set east_left [expr {[[$last getBBox] xMax] + $halo}]
set turned_right [tcl::mathfunc::max {*}[lmap inst $partitions { if {[$inst getOrient] ne "R0"} { [$inst getBBox] xMax } else continue }]]
set upright_top [[$last getBBox] yMax]
set strip_middle [expr {($upright_top + $leg_top) / 2}]
set west_middle [expr {($turned_right + $leg_top) / 2}]

set config_y [pin_center cfg_*]
set column_pitch [expr {round(15.0 * $dbu)}]
set box_right [expr {$core_right - $halo - $column_pitch}]
set box_bottom [expr {max([$core yMin], $config_y - round(100.0 * $dbu))}]
set per_column [expr {int(200.0 * $dbu / (2 * $row_height))}]
set decoder [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {![string match u_cfg.* [$inst getName]]} continue
  list [$inst getName] $inst
}]]
set index 0
foreach inst [lmap item $decoder { lindex $item 1 }] {
  hold $inst [expr {$box_right - ($index / $per_column) * $column_pitch}] \
    [expr {$box_bottom + ($index % $per_column) * 2 * $row_height}]
  incr index
}

# The release controller, its register file, framing, SYSREF and SYNC~ control go in a block in the
# strip beside the corner, by module and name, registers two rows apart, spread over the strip up
# to the east end of the nearest upright partition. Both legs are equally wide, so the notch's
# inner corner lies at (leg_top, leg_top).
set corner_modules {u_release u_top_regs u_framing u_sysref u_sync}
set corner_left [expr {$leg_top + 2 * $halo}]
set corner_right [expr {[tcl::mathfunc::min {*}[lmap inst $upright { [$inst getBBox] xMax }]] - 2 * $halo}]
set corner_bottom [expr {$upright_top + $halo + 4 * $row_height}]
set rows_per_column [expr {int(($leg_top - $halo - $corner_bottom) / (2 * $row_height))}]
set corner [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  if {[lindex [split [$inst getName] .] 0] ni $corner_modules} continue
  list [$inst getName] $inst
}]]
set columns [expr {([llength $corner] + $rows_per_column - 1) / $rows_per_column}]
set corner_pitch [expr {($corner_right - $corner_left) / $columns}]
set index 0
foreach inst [lmap item $corner { lindex $item 1 }] {
  hold $inst [expr {$corner_left + ($index / $rows_per_column) * $corner_pitch}] \
    [expr {$corner_bottom + ($index % $rows_per_column) * 2 * $row_height}]
  incr index
}

# The mapper's input registers are spread over the east region in rows by octet, octet 0 at the
# bottom, since output octets 0 to 15 take links 0 and 1 and their pins lie below those of octets
# 16 to 31. Their nine bits span the region's width, so that the lane buses fan out over it; held
# in one column along its west edge they overflowed the upright layers there. Synthesis numbers
# the flattened array from its last octet.
set octet_pitch [expr {($leg_top - $halo - [$core yMin]) / 32}]
set bit_pitch [expr {($core_right - $east_left - 2 * $halo) / 9}]
foreach inst [$block getInsts] {
  if {![regexp {^u_mapper\.in_octet\\?\[(\d+)} [$inst getName] -> index]} continue
  set octet [expr {31 - $index / 9}]
  hold $inst [expr {$east_left + $halo + ($index % 9) * $bit_pitch + ($octet % 2) * $bit_pitch / 2}] \
    [expr {[$core yMin] + $octet * $octet_pitch}]
}

# each region's reset retime register in the middle of its region, the SYNC~ registers under their pins
set retime_places [dict create \
  east [list [expr {($east_left + $core_right) / 2}] [expr {([$core yMin] + $leg_top) / 2}]] \
  corner [list $west_middle $strip_middle] \
  south [list [expr {($leg_top + $east_left) / 2}] $strip_middle] \
  west [list $west_middle [expr {($leg_top + $core_top) / 2}]] \
  north [list $west_middle [expr {$core_top - round(20.0 * $dbu)}]]]
dict for {region place} $retime_places {
  hold [$block findInst u_reset_$region/retimed\$_DFF_PN0_] {*}$place
}
foreach inst [$block getInsts] {
  if {![string match u_sync_out.sync_n* [$inst getName]]} continue
  regexp {\[(\d+)} [$inst getName] -> bit
  lassign [[$block findBTerm "sync_n\[$bit\]"] getFirstPinLocation] found x y
  hold $inst $x [expr {$core_top - round(10.0 * $dbu)}]
}
puts "anchors held: [llength $anchors]"

# Global placement. At the default step limit (max_phi_coef 1.05) the placer diverged near 400
# iterations with a fifth of the cell area still overlapping, and legalization then moved cells
# up to 1.4 mm, some into the bands. With the anchors above it diverged at 1.03 as well, and a limit
# of 1.01 converges in about 2,200 iterations.
# The stage fails where the placer stops short of its overflow target (its iteration limit, or a
# reversion after it diverged) or leaves a cell outside the L: in record jrx-place-7 a placement
# that had diverged went on to repair, which put 59,861 buffers on its wires.
utl::teeStringBegin
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -max_phi_coef 1.01
set placer_log [utl::teeStringEnd]
if {[regexp {GPL-(0998|0999|1010)} $placer_log code]} {
  error "global placement did not converge ($code)"
}
set outline_points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$outline_points size]} {incr i} { lappend corners [[$outline_points get $i] getX] [[$outline_points get $i] getY] }
# even-odd test of a cell's centre against the outline's edges
proc inside_outline {corners x y} {
  set inside 0
  set n [expr {[llength $corners] / 2}]
  for {set i 0; set j [expr {$n - 1}]} {$i < $n} {set j $i; incr i} {
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $corners [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / double($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}
set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![inside_outline $corners [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  error "global placement left [llength $outside] cells outside the outline: [lrange $outside 0 9]"
}

foreach inst [concat $held $anchors] { $inst setPlacementStatus PLACED }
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
return_band_strays
detailed_placement
# Cells that the global placement left in a channel between partitions, which has no rows, reach
# the bands only in the legalization, so the bands are cleared once more after it. In run clean-9
# the 36 strip registers of u_link2's lane b went from the channel to the band under it, 300 um from
# their partition pins and 860 um from their loads, with a clock tap of their own, and 148 cells
# in all stood in the bands after the legalization without a port or partition pin there. Their
# moves left long wires behind (the reset tree of u_reset_west drove them through sg13g2_buf_1
# fanout buffers at 2.7 ns of slew, -5.9 ns of recovery slack on the estimate), so the electrical
# and setup repair run again after them, and the bands are cleared of what the repair put there.
if {[return_band_strays]} {
  detailed_placement
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
  return_band_strays
  detailed_placement
}
check_placement -verbose
global_connect
write_db $::env(STAGE_OUTPUT)

# every placed cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
