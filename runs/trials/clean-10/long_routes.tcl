# Trial of record clean-10: link_drive_routed_long_nets of the partition ECO (flow/jrx_link/eco.tcl)
# on the global-route stage database, with every pin's capacitance limit lowered to 0.2 pF so that
# nets fail it. Run from the project folder:
#   openroad -no_init -exit -threads 4 runs/trials/clean-10/long_routes.tcl
set here [file dirname [file normalize [info script]]]
source [file join $here .. .. .. flow jrx_link common.tcl]
set ::clock_tree_built 1
set diode sg13g2_antennanp
link_load 7_1_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer -clock $link_min_routing_layer-$link_max_routing_layer
set block [ord::get_db_block]
set_global_routing_layer_adjustment $link_min_routing_layer-$link_max_routing_layer 0.05
global_route -allow_congestion

set file [open [file join $here .. .. .. flow jrx_link eco.tcl]]
set text [read $file]
close $file
if {![regexp {\nproc link_drive_routed_long_nets .*?\n\}\n} $text body]} { error "no link_drive_routed_long_nets in eco.tcl" }
eval $body

# with a limit lowered so that some nets fail it
set_max_capacitance 0.2 [current_design]
puts "added [link_drive_routed_long_nets $link_build/reports/long_routes_trial.rpt]"
estimate_parasitics -global_routing
report_check_types -max_capacitance -violators
check_placement -verbose
puts "done"
