# Trial of record clean-10: the capacitance of every signal net across the partition's SRAM stack
# on sign-off's extraction of a routed database (GRCAP_SPEF, slow corner) against the estimate from
# a fresh global route with the ECO's adjustments. Writes name, extracted and estimated pF to
# GRCAP_OUT and the estimate's slew and capacitance violators to GRCAP_OUT.violators.
# Run from the project folder:
#   GRCAP_STAGE=7_2_route_first GRCAP_SPEF=... GRCAP_OUT=... openroad -no_init -exit -threads 4 runs/trials/clean-10/grcap.tcl
source [file join [file dirname [file normalize [info script]]] .. .. .. flow jrx_link common.tcl]
set ::clock_tree_built 1
set stage $::env(GRCAP_STAGE)
set spef $::env(GRCAP_SPEF)
link_load $stage
set_propagated_clock [all_clocks]
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer -clock $link_min_routing_layer-$link_max_routing_layer
set block [ord::get_db_block]
set stack_bottom Inf
set stack_top -Inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set stack_bottom [expr {min($stack_bottom, [link_um [$box yMin]] - $link_sram_halo)}]
  set stack_top [expr {max($stack_top, [link_um [$box yMax]] + $link_sram_halo)}]
}
set cross {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set below 0; set above 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} continue
    set y [link_um [lindex [$inst getLocation] 1]]
    if {$y < $stack_bottom} { set below 1 } elseif {$y > $stack_top} { set above 1 }
  }
  if {$below && $above} { lappend cross [$net getName] }
}
puts "cross-stack signal nets: [llength $cross]"
proc total_cap {name} {
  sta::redirect_string_begin
  report_net -corner slow -digits 4 [get_full_name [get_nets $name]]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+(\S+)} $text -> c]} { error "no total for $name: $text" }
  return [lindex [split $c -] end]
}
read_spef -corner slow $spef
set ext [dict create]
foreach name $cross { dict set ext $name [total_cap $name] }
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment $link_min_routing_layer-$link_max_routing_layer 0.05
set core [$block getCoreArea]
set left [link_um [$core xMin]]
set right [link_um [$core xMax]]
foreach {bottom top} [list [link_um [$core yMin]] $stack_bottom $stack_top [link_um [$core yMax]]] {
  set_global_routing_region_adjustment [list $left $bottom $right $top] -layer Metal2 -adjustment 0.65
}
global_route -allow_congestion
estimate_parasitics -global_routing
set out [open $::env(GRCAP_OUT) w]
foreach name $cross {
  puts $out [format "%s %.4f %.4f" $name [dict get $ext $name] [total_cap $name]]
}
close $out
report_check_types -max_capacitance -max_slew -violators > $::env(GRCAP_OUT).violators
puts "done"
