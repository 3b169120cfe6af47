# jrx_link timing ECO on the routed database, against its own extracted parasitics

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set diode sg13g2_antennanp
set input [expr {[info exists ::env(LINK_ECO_INPUT)] ? $::env(LINK_ECO_INPUT) : "7_2_route"}]
set output [expr {[info exists ::env(LINK_ECO_OUTPUT)] ? $::env(LINK_ECO_OUTPUT) : "7_3_eco"}]
link_load $input
set_propagated_clock [all_clocks]
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
  -clock $link_min_routing_layer-$link_max_routing_layer
set block [ord::get_db_block]

# Sign-off's own extraction of the routed database, one file for each corner. New and changed
# nets are estimated from their placement: without a source every buffering move failed
# (RSZ-0075), and with the global routes as the source repair_design stopped (RSZ-0074).
set parasitics $::env(LINK_ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
est::set_parasitics_src placement
link_report ${output}_before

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

# repair
# The routed register read path lost about 1 ns to its detours, mostly in weak fanout buffers
# and one small gate that drives a long wire. The repair runs outside an incremental route, whose
# congestion had made the detailed router refuse the antenna round's guides (DRT-0352).
remove_fillers
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move: the rest are locked while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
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
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# A fresh global route of every net, with the routing stage's adjustments, gives the rerouted nets
# their guides. The untouched nets keep their wires, which count as usage, so a few global cells
# can end over capacity.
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
global_route -allow_congestion -congestion_report_file $link_build/reports/${output}_congestion.rpt

filler_placement $fill_cells
global_connect
detailed_route -output_drc $link_build/reports/${output}_drc.rpt -verbose 1

# antennas that the new wires break
set rounds 0
while {[check_antennas -report_file $link_build/reports/${output}_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $diode -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $link_build/reports/${output}_drc_$rounds.rpt -verbose 1
  incr rounds
}

link_save $output
