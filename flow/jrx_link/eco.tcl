# jrx_link timing ECO on the routed database, against its own extracted parasitics

source [file join [file dirname [file normalize [info script]]] common.tcl]
set ::clock_tree_built 1
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set diode sg13g2_antennanp
link_load 7_2_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
  -clock $link_min_routing_layer-$link_max_routing_layer

# Sign-off's own extraction of the routed database, one file for each corner.
set parasitics $::env(LINK_ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
link_report 7_3_eco_before

# Every cell as routed, to find afterwards what the repair moved, resized or added.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair
# The routed register read path lost about 1 ns to its detours, mostly in weak fanout buffers
# and one small gate that drives a long wire.
remove_fillers
global_route -start_incremental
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
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -allow_congestion -congestion_report_file $link_build/reports/7_3_congestion.rpt

filler_placement $fill_cells
global_connect
detailed_route -output_drc $link_build/reports/7_3_eco_drc.rpt -verbose 1

# antennas that the new wires break
set rounds 0
while {[check_antennas -report_file $link_build/reports/7_3_antenna_$rounds.rpt] && $rounds < 3} {
  remove_fillers
  repair_antennas $diode -iterations 1 -ratio_margin 20
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $link_build/reports/7_3_eco_drc_$rounds.rpt -verbose 1
  incr rounds
}

link_save 7_3_eco
