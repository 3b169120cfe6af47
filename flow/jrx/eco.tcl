# Top-level ECO round on a routed database: timing on sign-off's extraction, antennas, signal layers

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)/[file rootname [file tail $::env(STAGE_OUTPUT)]]
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set_propagated_clock [all_clocks]
set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1

# Sign-off's own extraction of the routed database, one file for each corner.
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
# New and changed nets are estimated from their placement. Without a source every buffering move
# failed (RSZ-0075).
est::set_parasitics_src placement

# partition margins of the tree stage
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == jrx_link" *] -filter "name == link_clk"]
set_clock_uncertainty -setup 0.295 $partition_pins
set_clock_uncertainty -hold 0.125 $partition_pins

proc write_figures {path} {
  set figures [open $path w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
      puts $figures [format "%s %s %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  puts $figures [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $figures
}
write_figures $reports/eco_before_figures.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/eco_before_hold_fast.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Signal nets with a piece on a given layer, from their routed wires
proc nets_on_layer {layer_name} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$step == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [$via getTopLayer]
      } else {
        continue
      }
      if {[$layer getName] eq $layer_name} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Nets that break the antenna rule, by the report of check_antennas
proc antenna_nets {report} {
  set found {}
  if {![check_antennas -report_file $report]} { return $found }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
      if {$net ne "NULL"} { lappend found $net }
    }
  }
  close $file
  return $found
}

# Nets to route again whatever the repair does: signal nets on TopMetal1 and nets over the antenna
# ratio, both judged on the routed wires.
set high [lmap net [nets_on_layer TopMetal1] { $net getName }]
set antennas [lmap net [antenna_nets $reports/eco_antenna_before.rpt] { $net getName }]
puts "ECO: signal nets on TopMetal1: $high, antenna nets: $antennas"

# Every cell and every net's pins as routed, to find afterwards what the repair moved, resized,
# added or removed.
proc net_pins {net} {
  return [lsort [lmap pin [$net getITerms] { list [[$pin getInst] getName] [[$pin getMTerm] getName] }]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair. It leaves a net under case analysis alone, so test_mode is freed for the electrical
# repair, whose margins leave room for the detours of the new routes (a net that only just met the
# capacitance limit here was over it once routed again). The repair runs outside an incremental
# route: with one, buffering stopped at a pin that had no route (GRT-0703), and the incremental
# passes gave signals TopMetal1 guides.
remove_fillers
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement

# Nets whose pins changed or moved lose their wires and are routed again, with those found above.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# A removed buffer leaves its loads on the net that drove it, and those pins have no wires yet.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets with changed pins"
foreach name [concat $high $antennas] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}

# Only the changed nets are routed again. The repair ran outside the incremental route, so each of
# them is marked for it by connecting its pins again. A fresh route of every net instead counted
# the kept wires as usage on top of their new guides, and the rerouted nets came out up to 920 fF
# long (-6.36 ns at sign-off after the first round).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -start_incremental
dict for {name net} $touched {
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $net
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# Any signal guide on TopMetal1 moves to Metal4, the upright layer below, as at the routing stage.
set metal4 [[ord::get_db_tech] findLayer Metal4]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set lowered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set via [$guide getViaLayer]
    if {$layer ne "TopMetal1" && ($via eq "NULL" || [$via getName] ne "TopMetal1")} continue
    set box [$guide getBox]
    set congested [$guide isCongested]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $metal4 [expr {$layer eq "TopMetal1" ? $metal4 : $metal5}] $box $congested
    incr lowered
  }
}
puts "ECO: TopMetal1 guides of signal nets moved to Metal4: $lowered"

# The detailed router takes one layer range for every net, so it gets the clock's range.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
filler_placement $fill_cells
global_connect
set route_options [list -output_drc $reports/eco_drc.rpt -droute_end_iter 30 -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_options

# Antennas that the new wires break, and signal nets that the router still took to TopMetal1:
# diodes for the first, and the second lose their wires and are routed again on their guides.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [antenna_nets $reports/eco_antenna_$round.rpt]
  set high [nets_on_layer TopMetal1]
  puts "ECO round $round: [llength $antennas] antenna nets, signal nets on TopMetal1: [lmap net $high { $net getName }]"
  if {![llength $antennas] && ![llength $high]} break
  remove_fillers
  if {[llength $antennas]} {
    repair_antennas $diode -iterations 1 -ratio_margin 20 -diode_only -allow_congestion
  }
  foreach net $high {
    odb::dbWire_destroy [$net getWire]
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/eco_antenna_after.rpt
puts "ECO: signal nets on TopMetal1 after routing: [lmap net [nets_on_layer TopMetal1] { $net getName }]"
write_db $::env(STAGE_OUTPUT)
