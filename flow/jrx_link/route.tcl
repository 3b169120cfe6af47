# jrx_link routing: global route with repair (LINK_ROUTE_STEP=global), then detailed route (detail)

source [file join [file dirname [file normalize [info script]]] common.tcl]
set step $::env(LINK_ROUTE_STEP)
set ::clock_tree_built 1
set diode sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

if {$step eq "global"} {
  link_load 6_cts
  set_propagated_clock [all_clocks]

  # Every cell is placed by now, so the lane fences are dissolved. Diodes must sit beside
  # their pins, the SRAM pins in the keep-outs among them, and an exclusive fence sends a
  # cell that joins none to the far side of the stack, where the legalizer gives up.
  set block [ord::get_db_block]
  foreach band {south north} {
    odb::dbGroup_destroy [$block findGroup $band]
    odb::dbRegion_destroy [$block findRegion $band]
  }

  # Diodes beside every SRAM input and every input port, ahead of the router. The SRAM's view
  # gives its inputs a gate area and no wire, but its own wire inside takes up to 41% of the
  # antenna limit, so a net that check_antennas passes can break the rule in the GDS (two address
  # nets of u_data_a's SRAM at 265 and 270 against 200, measured on the GDS of the layout of
  # 1963b1c). The partition's input ports lead to gates inside it from the top's wires, which the
  # partition's own check does not see. An input tied by a tie cell gets none: its net is the tie
  # cell's. Each diode goes to the row next to its pin, outside the SRAM's keep-out, and is
  # legalized with the rest.
  set diode_master [[ord::get_db] findMaster $diode]
  set row_boxes [lmap row [$block getRows] { $row getBBox }]
  proc link_row_point {x y} {
    upvar row_boxes row_boxes diode_master diode_master
    set best {}
    foreach box $row_boxes {
      set px [expr {min(max($x, [$box xMin]), [$box xMax] - [$diode_master getWidth])}]
      set py [$box yMin]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    return [lrange $best 1 2]
  }
  set diodes 0
  proc link_add_diode {net x y} {
    upvar block block diode_master diode_master diodes diodes row_boxes row_boxes
    set inst [odb::dbInst_create $block $diode_master input_diode_[incr diodes]]
    $inst setLocation {*}[link_row_point $x $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
  set halo [link_dbu $link_sram_halo]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set tied 0
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "no pin shape for [$inst getName]/[[$iterm getMTerm] getName]" }
      # the pins lie on the edge that faces the logic
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - $halo - [$diode_master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      link_add_diode $net $x $y
    }
  }
  set sram_diodes $diodes
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$port getFirstPinLocation] found x y
    if {!$found} { error "no pin for port [$port getName]" }
    link_add_diode $net $x $y
  }
  puts "input diodes: $sram_diodes beside SRAM inputs, [expr {$diodes - $sram_diodes}] beside input ports"
  detailed_placement
  global_connect
  check_placement -verbose

  # Signals and the clock stay on Metal2 to Metal4. Every net between the bands (476 of them)
  # crosses the SRAM stack in one of three corridors, where Metal2 and Metal4 give about 680
  # upright tracks in all, so those layers keep the platform's 0.05 there. In the bands above
  # and below the stack Metal2 is derated by 0.65, since the detailed router was stuck at 8,000
  # shorts on Metal2 when the global router left Metal2 at four times the demand of Metal4.
  set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
    -clock $link_min_routing_layer-$link_max_routing_layer
  set_global_routing_layer_adjustment $link_min_routing_layer-$link_max_routing_layer 0.05
  set stack_bottom Inf
  set stack_top -Inf
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set stack_bottom [expr {min($stack_bottom, [link_um [$box yMin]] - $link_sram_halo)}]
    set stack_top [expr {max($stack_top, [link_um [$box yMax]] + $link_sram_halo)}]
  }
  set core [$block getCoreArea]
  set left [link_um [$core xMin]]
  set right [link_um [$core xMax]]
  foreach {bottom top} [list [link_um [$core yMin]] $stack_bottom $stack_top [link_um [$core yMax]]] {
    set_global_routing_region_adjustment [list $left $bottom $right $top] -layer Metal2 -adjustment 0.65
  }
  # The tree's delay chains (delaynet_*, two pins between two of its buffers) go without the
  # tree's non-default rule, with which the antenna repair's reroute of such a net can stop with
  # GRT-0183 (heap underflow in the 3D maze route).
  set plain 0
  foreach net [$block getNets] {
    if {[string match delaynet_* [$net getName]] && [$net getNonDefaultRule] ne "NULL" && [llength [$net getITerms]] == 2} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "delay chain nets without the tree's non-default rule: $plain"
  pin_access
  # The router is let go on past a few overflowing edges, should there be any, and the report lists
  # them for the detailed router.
  global_route -congestion_report_file $link_build/reports/7_1_congestion.rpt -verbose -allow_congestion

  # Diodes go in first, so that the repair below times their nets as they will be routed. A fresh
  # route for the diodes after the repair took other paths than the repair had timed, and setup went
  # from +0.058 to -0.768 ns (run jrx_link-route-6, first attempt).
  repair_antennas $diode -iterations 5 -ratio_margin 20 -allow_congestion
  check_placement -verbose
  estimate_parasitics -global_routing
  link_report 7_1_grt_before_repair

  # repair on the routed wires
  global_route -start_incremental
  repair_design -slew_margin $link_slew_margin -cap_margin $link_cap_margin
  repair_timing -setup -repair_tns 100 -setup_margin 0.05
  repair_timing -hold -hold_margin 0.08
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $link_build/reports/7_1_congestion_repair.rpt

  # Nets that the repair rerouted or split get their diodes on the kept routes.
  if {[check_antennas -report_file $link_build/reports/7_1_antenna_repair.rpt]} {
    repair_antennas $diode -iterations 3 -ratio_margin 20 -allow_congestion
    check_placement -verbose
  }
  estimate_parasitics -global_routing

  link_report 7_1_grt
  link_save 7_1_grt
  exit
}

link_load 7_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
  -clock $link_min_routing_layer-$link_max_routing_layer

# Fill cells are placed ahead of the router, which then sees their pins. Decap cells are left
# out, since they break the kit's Metal1 spacing (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

source [file join [file dirname [file normalize [info script]]] route_clean.tcl]

# Ten passes in each session. The ECO takes the wires off every net and routes the partition
# again, so this route serves only sign-off's extraction, which the ECO's repair reads, and the
# marker spots whose cells the ECO moves. In clean-10 the first session stood at 245 markers after
# 5 passes (40 minutes), 66 after 10 (51 minutes) and 19 after 30 (2 hours 34 minutes, eight
# threads); its first antenna round brought them back to 61 by its fifth pass.
set link_route_passes 10
link_route_clean $link_build/reports/7_2_route_drc.rpt $link_route_passes {}
link_save 7_2_route_first

# antennas that the routed wires still break
set rounds 0
while {[check_antennas -report_file $link_build/reports/7_2_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $diode -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_placement
  filler_placement $fill_cells
  global_connect
  link_route_clean $link_build/reports/7_2_route_drc_$rounds.rpt $link_route_passes {}
  incr rounds
}

# Markers that are left go to the ECO in reports/7_2_route_markers.rpt, which it reads; the ECO fails
# on any marker that it leaves. Unrouted nets fail the stage here.
set file [open $link_build/reports/7_2_route_drc[expr {$rounds ? "_[expr {$rounds - 1}]" : ""}].rpt]
set text [read $file]
close $file
set file [open $link_build/reports/7_2_route_markers.rpt w]
puts -nonewline $file $text
close $file
set markers [regexp -all -line {^violation type:} $text]
puts "detailed route: $markers markers left for the ECO"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts "unrouted: [$net getName]"
  incr unrouted
}
if {$unrouted} {
  link_save 7_2_route_failed
  error "detailed route left $unrouted nets unrouted"
}

link_save 7_2_route
