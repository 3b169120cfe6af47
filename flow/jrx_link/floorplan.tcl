# jrx_link floorplan

source [file join [file dirname [file normalize [info script]]] common.tcl]
link_load 1_synth

# cell count as synthesized
set block [ord::get_db_block]
proc link_count_cells {} {
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  }
  return [list $cells $buffers]
}
lassign [link_count_cells] cells buffers
puts "synthesized cells: $cells with buffers, [expr {$cells - $buffers}] without"

# outline and rows
set margin $link_core_margin
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $link_die_width $link_die_height] \
  -core_area [list $margin $margin [expr {$link_die_width - $margin}] [expr {$link_die_height - $margin}]]

# Tracks on the cells' grid: 0.48 um across, 0.42 um up, from Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer

# ABC's buffers go, and tie cells get one load each.
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers
lassign [link_count_cells] cells buffers
puts "cells after buffer removal: $cells"

# SRAM rows
# The two rows stand back to back across the middle, lane b's below with its pins facing
# south and lane a's above, mirrored, with its pins facing north, $link_sram_stack_gap um apart
# (see settings.tcl). Lane b's row starts on a row boundary that lies on the global router's
# 7.2 um grid, so that the cells with lane b's pins are not all SRAM, lowered by the gap; lane
# a's row stands on that boundary's row and ends 2 um below the next Metal1 rail, so that the
# grid's via stacks on that rail, where it crosses the TopMetal1 straps, leave room for the
# Metal2 wires to lane a's pins. The row nearest the middle that meets both is taken.
set core [$block getCoreArea]
set core_bottom [link_um [$core yMin]]
set sram_height 136.97
set row_height 3.78
set rows_below [expr {round(($link_die_height / 2 - $sram_height - $core_bottom) / $row_height)}]
for {set step 0} {$step < 40} {incr step} {
  set candidate [expr {$rows_below + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
  set bottom [expr {$core_bottom + $candidate * $row_height}]
  if {abs($bottom / 7.2 - round($bottom / 7.2)) < 1e-6} break
}
if {abs($bottom / 7.2 - round($bottom / 7.2)) >= 1e-6} {
  error "no row near the middle lies on the global router's grid"
}
set stack_bottom [expr {$bottom - $link_sram_stack_gap}]
set stack_top [expr {$bottom + 2 * $sram_height}]
set wide_width 702.83
set narrow_width 419.95
set row_width [expr {$wide_width + $link_sram_gap + $narrow_width}]
set row_left [expr {0.48 * round(($link_die_width - $row_width) / 2 / 0.48)}]
set narrow_left [expr {0.48 * floor(($row_left + $wide_width + $link_sram_gap) / 0.48)}]
foreach lane {b a} y [list $stack_bottom [expr {$bottom + $sram_height}]] {
  set orientation $link_lane_orientation($lane)
  place_macro -macro_name [[link_sram $lane $link_wide_sram] getName] \
    -location [list $row_left $y] -orientation $orientation -exact
  place_macro -macro_name [[link_sram $lane $link_narrow_sram] getName] \
    -location [list $narrow_left $y] -orientation $orientation -exact
}

# No rows under the SRAMs: the grid's Metal1 rails and their via stacks would run into them.
cut_rows -halo_width_x 0 -halo_width_y 0

# No signal wire in the gap between the two rows: obstructions on the signal layers close it.
foreach left [list $row_left $narrow_left] width [list $wide_width $narrow_width] {
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [link_dbu $left] [link_dbu [expr {$stack_bottom + $sram_height}]] \
      [link_dbu [expr {$left + $width}]] [link_dbu [expr {$bottom + $sram_height}]]
  }
}

# keep-outs
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [link_dbu $link_sram_halo]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts "[$inst getName]: [$inst getOrient] at ([link_um [$box xMin]], [link_um [$box yMin]])"
}

# Three corridors cross the SRAM stack: at the west end for lane a's PHY bits, at the east end
# for lane b's outputs, and between the two SRAM columns for the register traffic between the
# lanes and the shared logic. Soft blockages keep the placer's cells out and let repair
# buffers in.
set row_right [expr {$narrow_left + $narrow_width}]
foreach {left right} [list $margin [expr {$row_left - $link_sram_halo}] \
    [expr {$row_left + $wide_width + $link_sram_halo}] [expr {$narrow_left - $link_sram_halo}] \
    [expr {$row_right + $link_sram_halo}] [expr {$link_die_width - $margin}]] {
  set corridor [odb::dbBlockage_create $block [link_dbu $left] [link_dbu $stack_bottom] \
    [link_dbu $right] [link_dbu $stack_top]]
  $corridor setSoft
}

# Lane fences: lane b's logic fills the band south of the SRAM stack, lane a's and the shared
# logic the band north of it. Repair adds cells later, which join the fence they land in.
set core_top [link_um [$core yMax]]
set fences [dict create \
  south [list $core_bottom [expr {$stack_bottom - $link_sram_halo}]] \
  north [list [expr {$stack_top + $link_sram_halo}] $core_top]]
dict for {band span} $fences {
  set region [odb::dbRegion_create $block $band]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [link_dbu [lindex $span 0]] [$core xMax] [link_dbu [lindex $span 1]]
  odb::dbGroup_create $region $band
}
link_join_fences name

# pins
link_pin_constraints
place_pin -pin_name link_clk -layer $link_pin_layer_vertical \
  -location [list [expr {$link_die_width / 2}] $link_die_height] -pin_size {0.42 2.0} -force_to_die_boundary
place_pins -hor_layers $link_pin_layer_horizontal -ver_layers $link_pin_layer_vertical \
  -corner_avoidance 20 -min_distance 2

# projected utilization once every flop is a scan flop
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^sg13g2_dfrbp(q?)_(\d)$} $name {sg13g2_sdfrbp\1_\2} scan]} {
    set master [[ord::get_db] findMaster $scan]
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "projected utilization: %.1f%% (%.0f um2 of %.0f um2)" \
  [expr {100 * $area / $core_area}] [expr {$area / 1e6}] [expr {$core_area / 1e6}]]

link_save 2_floorplan
