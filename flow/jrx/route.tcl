# Top-level routing: partition-edge antennas and global route (ROUTE_STEP global), fill and detailed route (detail)

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set_propagated_clock [all_clocks]

# Signals stay on Metal2 to Metal5. Clock nets that drive buffers (the trunks, branches and the upper
# levels of the leaf trees) are held to Metal4 to TopMetal1, while the last level reaches its
# registers on the signal layers. With Metal5 and TopMetal1 alone, TopMetal1 was their only upright
# layer, and between the supply straps it overflowed by 102 edges among the mapper's gated subtrees
# and the pad chains at the first global route (record jrx-groute-2).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-TopMetal1

if {$::env(ROUTE_STEP) eq "global"} {
  # Guide extent of the clock trunks (the clock nets from link_clk to the partitions' clock pins) by
  # layer, after each global-route step, in reports/trunk_guides.txt. A trunk must stay on Metal5
  # and TopMetal1, and a step that reroutes one with another range can move it off.
  proc trunk_guides {step} {
    global block reports
    set dbu [$block getDbUnitsPerMicron]
    set order {}
    set waiting [list [[$block findBTerm link_clk] getNet]]
    array set below {}
    while {[llength $waiting]} {
      set net [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      if {[info exists below($net)]} continue
      set below($net) {}
      lappend order $net
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$pin getInst] getMaster] getName]]} continue
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below($net) [$output getNet]
            lappend waiting [$output getNet]
          }
        }
      }
    }
    array set trunk {}
    foreach net [lreverse $order] {
      foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} { set trunk($net) 1 }
      }
      foreach next $below($net) {
        if {[info exists trunk($next)]} { set trunk($net) 1 }
      }
    }
    set totals [dict create]
    set off {}
    foreach net [lsort [array names trunk]] {
      set low 0.0
      foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        set extent [expr {max([$box dx], [$box dy]) / double($dbu)}]
        set sum [expr {[dict exists $totals $layer] ? [dict get $totals $layer] : 0.0}]
        dict set totals $layer [expr {$sum + $extent}]
        # one global cell is a pin's access, a longer guide a run on that layer
        if {$layer ni {Metal5 TopMetal1} && max([$box dx], [$box dy]) > 2 * min([$box dx], [$box dy])} {
          set low [expr {$low + $extent}]
        }
      }
      if {$low > 0} { lappend off [format "%s %.0f" [$net getName] $low] }
    }
    set file [open $reports/trunk_guides.txt a]
    puts $file [format "%s: %d trunk nets, guides %s; %d nets with runs below Metal5 (um): %s" $step \
      [array size trunk] [join [lmap layer [lsort [dict keys $totals]] { format "%s %.0f um" $layer [dict get $totals $layer] }] ", "] \
      [llength $off] [join [lsort $off] ", "]]
    close $file
  }
  file delete $reports/trunk_guides.txt

  # The partition's abstract has no antenna figures, so a diode goes beside each of its inputs and
  # beside each gate that one of its outputs drives.
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set rows [lmap row [$block getRows] { $row getBBox }]
  proc row_point {x y} {
    set best {}
    foreach box $::rows {
      set px [expr {min(max($x, [$box xMin]), [$box xMax] - 2 * $::dbu)}]
      set py [expr {min(max($y, [$box yMin]), [$box yMax] - [$::diode getHeight])}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
    }
    return [lrange $best 1 2]
  }
  set count 0
  proc add_diode {net x y} {
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {[$other getMaster] ne $::diode} continue
      lassign [$other getLocation] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) <= 20 * $::dbu} return
    }
    set inst [odb::dbInst_create $::block $::diode partition_diode_[incr ::count]]
    $inst setLocation {*}[row_point $x $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
  proc partition_diodes {} {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq "INPUT"} {
          lassign [$iterm getAvgXY] found x y
          add_diode $net $x $y
        } elseif {[$iterm getIoType] eq "OUTPUT"} {
          foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load getIoType] ne "INPUT" || [$master isBlock] || $master eq $::diode} continue
            lassign [[$load getInst] getLocation] x y
            add_diode $net $x $y
          }
        }
      }
    }
  }
  # A repeater that the repair put on the straight line from a strip register to the mapper lands
  # in the rows in front of the PHY edge, on the far side of a partition from its driver, and its
  # input net can then only run straight over the partition (seven nets with TopMetal1 guides in
  # run jrx-route-8, which stalled the detailed router at 83 shorts). Such a buffer moves along its
  # row to just outside the partition's nearer end, so that the net turns round the corner.
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "jrx_link"} { lappend partitions [$inst getBBox] }
  }
  set moved_repeaters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "SIGNAL"} continue
    set driver {}
    foreach pin [[$input getNet] getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    foreach box $partitions {
      if {$x < [$box xMin] || $x > [$box xMax] || $driver_x < [$box xMin] || $driver_x > [$box xMax]} continue
      if {!(min($y, $driver_y) < [$box yMin] && max($y, $driver_y) > [$box yMax])} continue
      set loads {}
      foreach pin [[[$inst findITerm X] getNet] getITerms] {
        if {[$pin isInputSignal]} { lappend loads [lindex [[$pin getInst] getLocation] 0] }
      }
      set target [expr {[llength $loads] ? [tcl::mathop::+ {*}$loads] / [llength $loads] : $x}]
      set left [expr {[$box xMin] - 10 * $dbu - [$master getWidth]}]
      set right [expr {[$box xMax] + 10 * $dbu}]
      set new_x [expr {abs($target - $left) < abs($target - $right) ? $left : $right}]
      $inst setLocation $new_x $y
      lappend moved_repeaters [$inst getName]
      break
    }
  }
  puts "repeaters moved round a partition: [llength $moved_repeaters] $moved_repeaters"

  partition_diodes
  puts "partition-edge diodes: $count"
  global_connect
  detailed_placement
  check_placement

  # Upright layers are derated over the whole die, since Metal2 takes the pin access under every
  # cell. At 0.65 on Metal2 the lane buses, which turn south where the strip meets the east region,
  # overflowed there. The horizontal layers keep light derates, since every lane bus runs east along
  # the south strip on Metal3 and Metal5, and the strip overflowed with 0.3 and 0.2 there. Metal5
  # has none: with 0.05 the strip over u_link1's clock taps stood one track over on Metal3 and
  # Metal5 in six cells of one column at x = 1,606 um (record jrx-groute-2). The east
  # region, where the mapper's pins crowd Metal2 and Metal3, gets heavier ones on those layers, but
  # only 150 um past its mouth, where a derate had left the buses too few tracks to turn. Its box
  # keeps 20 um from the notch and the outline: the router subtracts a region's derate from every
  # cell in it, and a cell of no capacity then wraps round to 65,533 tracks (GRT-0113), which is
  # what a region derate on Metal2 did.
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.15
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.0
  set_global_routing_layer_adjustment TopMetal1 0.15
  set upright {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} { lappend upright [$inst getBBox] }
  }
  set points [[$block getDieAreaPolygon] getPoints]
  set levels {}
  for {set i 0} {$i < [$points size]} {incr i} { lappend levels [[$points get $i] getY] }
  set leg_top [expr {[lindex [lsort -integer -unique $levels] 1] / double($dbu)}]
  set east_left [expr {[tcl::mathfunc::max {*}[lmap box $upright { $box xMax }]] / double($dbu)}]
  set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set east [list [expr {$east_left + 150.0}] 20.0 [expr {$die_right - 20.0}] [expr {$leg_top - 20.0}]]
  set_global_routing_region_adjustment $east -layer Metal3 -adjustment 0.4
  set_global_routing_region_adjustment $east -layer Metal5 -adjustment 0.15
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
  trunk_guides first

  # Repair on the global routes, with the partition margins of the tree stage. Nets that cross the
  # L route half as long again as their placement suggests (a strip register's output 1.2 mm from
  # its load and 370 fF routed), so the margins allow for the detours of the final route. Repair
  # leaves a net under case analysis alone, so test_mode is freed while it runs.
  set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == jrx_link" *] -filter "name == link_clk"]
  set_clock_uncertainty -setup 0.295 $partition_pins
  set_clock_uncertainty -hold 0.125 $partition_pins
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
  # Hold repair may not break setup here: allowed to, it put 1.25 ns of delay cells on PHY inputs
  # into u_link1, which then missed setup by 1.07 ns on sign-off's extraction (jrx-route-5).
  # The extra margin goes to the partitions' inputs alone, as clock uncertainty at their clock
  # pins. In jrx-route-5 the scan inputs into u_link0 read +0.070 ns here and -0.135 ns once
  # extracted, on partition views whose fast corner was written in a session with the slow one
  # loaded. A margin of 0.2 ns on every endpoint put 998 hold buffers on the scan inputs of the
  # mapper's registers (1,243 endpoints, the worst at +0.087 ns before the repair), in the
  # mapper's own rows, and setup fell from +0.052 to -1.229 ns by the stage's end (jrx-route-9);
  # the ECO's sign-off extraction of that route read hold +0.114 ns at fast.
  set_clock_uncertainty -hold 0.275 $partition_pins
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
  set_clock_uncertainty -hold 0.125 $partition_pins
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
  trunk_guides repair

  # The incremental passes route some nets with the clock range's top layer. Twelve signal nets
  # got TopMetal1 guides so, four of them straight across a partition, where no signal layer is
  # free, and the detailed router left 116 shorts there. A fresh route of every net gives no
  # signal a TopMetal1 guide.
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_final.rpt
  trunk_guides fresh

  # The fresh route takes other paths than the repair saw, so the electrical repair runs again on
  # it. The routes of jrx-route-6 had 22 slew and 29 capacitance pins over its margins.
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical_before.rpt
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports test_mode]
  # Setup is repaired again on the fresh routes, without the margin of the first pass.
  report_worst_slack -max -digits 3
  repair_timing -setup -repair_tns 100 -max_passes 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_electrical.rpt
  trunk_guides electrical

  # Diodes on the final guides, with room for the detailed routes, which run longer on the upper
  # layers than their guides. Diodes only: a jumper would lift a signal to TopMetal1, which the
  # signals must not use.
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40 -diode_only
  check_antennas -report_file $reports/antenna_global.rpt
  trunk_guides diodes
  global_connect

  # The diodes' reroutes can take long detours (a net of 700 um came out at 860 fF), so the
  # electrical repair runs once more. Nets that the repairs gave the partition's edge get their
  # diodes here: a repeater that the first repair put on phy_b[7] of u_link1 and u_link2 had left
  # those two inputs without one.
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports test_mode]
  set count_before $count
  partition_diodes
  puts "partition-edge diodes for new nets: [expr {$count - $count_before}]"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_antenna.rpt
  trunk_guides antenna_repair
  global_connect

  # The incremental passes gave 48 signal nets TopMetal1 guides, most of them repeater nets that
  # must go round a partition (run jrx-route-7). Moved to Metal4 they ran straight across it, and
  # the detailed router stayed at 700 shorts with the partitions' obstructions. A fresh route of
  # every net sends them round through the channels.
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_last.rpt
  trunk_guides last

  # The fresh route takes its own paths, so the diodes placed on the earlier guides no longer
  # cover every net: it left 90 nets over the ratio, and 101 more after the detailed route, whose
  # diode round then stalled at 58 markers (run jrx-route-7, trial 7f). Diodes go on the final
  # guides too, so that the detailed route starts with every net under the ratio and its margin.
  # The repair reroutes its nets incrementally, and the incremental route can take the clock
  # range's top layer for signals too, so the clock range is held to Metal5 while it runs.
  # The fresh route takes its own paths, and nothing repaired them: on the tree database of
  # jrx-clean-3e the stage ended 1.938 ns short of setup on its estimate, where the repair before
  # the fresh route had left -0.021 ns. u_link2's scan_out[0] had been routed with 0.81 pF at a
  # slew of 5.1 ns, and the configuration read path stood at -0.577 ns (record jrx-groute-1). So
  # the electrical and setup repair run once more, on the last routes, ahead of their diodes; in
  # that trial the stage then ended at -0.041 ns.
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 30
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
  set count_before $count
  partition_diodes
  puts "partition-edge diodes after the last repair: [expr {$count - $count_before}]"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_last_repair.rpt
  trunk_guides last_repair
  global_connect

  check_antennas -report_file $reports/antenna_global_last.rpt
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40 -diode_only
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-TopMetal1
  trunk_guides last_diodes
  global_connect
  estimate_parasitics -global_routing
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
  check_antennas -report_file $reports/antenna_global_final.rpt

  # Signal nets that still have TopMetal1 guides are routed again with both ranges held to Metal5.
  # In run jrx-route-8 this left seven repeater nets on TopMetal1, since their repeaters sat on the
  # far side of a partition. Those repeaters are now moved before the global route (above), and
  # the reroute stays as a guard.
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach guide [$net getGuides] {
      set via [$guide getViaLayer]
      if {[[$guide getLayer] getName] eq "TopMetal1" || ($via ne "NULL" && [$via getName] eq "TopMetal1")} {
        lappend high $net
        break
      }
    }
  }
  puts "signal nets with TopMetal1 guides routed again below it: [llength $high] [lmap net $high { $net getName }]"
  if {[llength $high]} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -start_incremental
    # A repair buffer over a partition is legalized into the nearest rows, which can be the
    # PHY-edge band on the partition's far side from its pins: on the second round's views of
    # clean-9, wire5845 (driver and loads north of u_link1) and wire6112 (driver north of u_link1,
    # load on u_link2's east side) stood in the band south of u_link1, their input nets kept
    # TopMetal1 guides straight over it through the reroute below, and the detailed router held 23
    # shorts on them with the partition's obstructions and the supply straps. The band's strays on
    # these nets go back beside their pins first, and their nets are routed again with them.
    # Returning every stray after each repair instead took the stage's end from -0.018 to -3.272 ns
    # on its estimate, as the repairs put new buffers into the band each time.
    foreach net [return_band_strays $high] {
      if {$net ni $high} { lappend high $net }
    }
    detailed_placement
    foreach net $high {
      foreach pin [$net getITerms] {
        $pin disconnect
        $pin connect $net
      }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_high.rpt
    trunk_guides high
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-TopMetal1
    check_antennas -report_file $reports/antenna_global_high.rpt
  }

  # Any signal guide on TopMetal1 that remains moves to Metal4, the upright layer below. The
  # detailed router mostly keeps to the guides, but takes one layer range for every net.
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set lowered {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set moved 0
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set via [$guide getViaLayer]
      if {$layer ne "TopMetal1" && ($via eq "NULL" || [$via getName] ne "TopMetal1")} continue
      set box [$guide getBox]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $metal4 [expr {$layer eq "TopMetal1" ? $metal4 : $metal5}] $box $congested
      set moved 1
    }
    if {$moved} { lappend lowered [$net getName] }
  }
  puts "signal nets with TopMetal1 guides moved to Metal4: [llength $lowered] [lrange $lowered 0 9]"
  trunk_guides end
  write_db $::env(STAGE_OUTPUT)

  estimate_parasitics -global_routing
} else {
  # Detailed route in runs of five iterations (0 to 4). Nets that still hold markers lose their
  # wires and are routed again, twice at most. At one crowded spot in the east region the router's
  # later passes ("stubborn tiles") took ten to twenty minutes each for nine markers.
  proc route_clean {options report} {
    for {set attempt 0} {1} {incr attempt} {
      # The router repeats itself on a net routed again from the same guides, so the last attempt
      # runs the later passes too. They cleared a Metal5 spacing marker beside a strap that three
      # attempts of five passes had left (run jrx-route-8, trial H).
      detailed_route {*}$options -output_drc $report -droute_end_iter [expr {$attempt < 2 ? 4 : 20}]
      set file [open $report]
      set text [read $file]
      close $file
      if {![regexp -line {^violation type:} $text] || $attempt == 2} return
      set nets [dict create]
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set nets $name $net
      }
      puts "detailed route: [dict size $nets] nets with markers routed again"
      dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # The detailed router takes one layer range for every net, and follows the global routes, which
  # keep signals to Metal5 and the clock nets that drive buffers to Metal4 to TopMetal1.
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

  # Fill goes in before detailed routing, without decap cells, which break Metal1 spacing on this kit.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  set route_options [list -drc_report_iter_step 1 -verbose 1]
  detailed_route {*}$route_options -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -droute_end_iter 30

  # The detailed routes break the antenna rule on some nets that the guides did not, so diodes go
  # on those and the router mends its own wires around them. A net that its diode did not mend in
  # the round before also loses its wires: a scan input's Metal2 stayed at a ratio of 281 through
  # two more diodes.
  set previous {}
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $reports/antenna_detail_$round.rpt]} break
    set file [open $reports/antenna_detail_$round.rpt]
    set names [lmap {match name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] { set name }]
    close $file
    foreach name $names {
      if {$name ni $previous} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set previous $names
    remove_fillers
    # A diode that the legalizer puts away from its gate joins the net above the violating layer
    # and mends nothing: three Metal2 nets kept their ratio through two rounds so (run jrx-route-8,
    # trial H). From the second round on, the repair may also bridge the wire with a jumper.
    if {$round == 1} {
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
    } else {
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    route_clean $route_options $reports/route_drc.rpt
  }
  # The trunks were held as special wires through the signal route. They go back to plain nets with
  # their routed wires, so that extraction, the antenna check and the ECO see them like any other.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
  }
  set antenna_nets [check_antennas -report_file $reports/antenna_detail.rpt]

  # An unrouted net stops the stage. Markers and antenna nets that the rounds left go on to the ECO
  # stage, whose own routing and diode rounds fail on any that remain.
  set file [open $reports/route_drc.rpt]
  set text [read $file]
  close $file
  set markers [regexp -all -line {^violation type:} $text]
  set marker_nets [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] { set name }]]
  set file [open $reports/route_marker_nets.txt w]
  puts $file [join [lsearch -all -inline -not -regexp $marker_nets {^(VDD|VSS)$}] \n]
  close $file
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "detailed route: $markers markers, [llength $unrouted] unrouted nets $unrouted, $antenna_nets antenna nets"
  if {[llength $unrouted]} {
    write_db [file rootname $::env(STAGE_OUTPUT)]_failed.odb
    error "detailed route left [llength $unrouted] unrouted nets"
  }
  if {$markers || $antenna_nets} {
    puts "WARNING: $markers markers and $antenna_nets antenna nets left for the ECO stage"
  }
  write_db $::env(STAGE_OUTPUT)
  estimate_parasitics -placement
}

# timing at this stage
set figures [open $reports/route_$::env(ROUTE_STEP)_figures.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
    puts $figures [format "%s %s %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
close $figures
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
