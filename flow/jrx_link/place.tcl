# jrx_link repair and detailed placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
link_load 5_1_global

# a buffer at every port that switches
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Electrical repair, then legal positions. The Liberty slew limit of 2.5 ns lets a weak flop
# drive a corridor's length of wire, so long wires are buffered every 800 um as well.
repair_design -max_wire_length 800
link_join_fences location
detailed_placement

# Hold at both corners, on local paths that the placement estimate serves: the SRAM write
# ports need about 1 ns at the slow corner, every output leaves at least 0.5 ns after the
# clock, and each scan flop feeds the next.
repair_timing -hold -hold_margin 0.05
link_join_fences location
detailed_placement

# Nets between the bands detour through the corridors, which the placement estimate does not
# see, so setup is repaired on global routes. The corridors need nearly all of Metal2 and
# Metal4: the adjustments stay at the platform's 0.05. The bulk of the hold repair stays
# ahead of this step, since on incremental routes it stalled for over 20 minutes in two runs.
set_global_routing_layer_adjustment $link_min_routing_layer-$link_max_routing_layer 0.05
set_routing_layers -signal $link_min_routing_layer-$link_max_routing_layer \
  -clock $link_min_routing_layer-$link_max_routing_layer
global_route -allow_congestion -congestion_report_file $link_build/reports/5_2_congestion.rpt
estimate_parasitics -global_routing
repair_design -max_wire_length 800 -slew_margin $link_slew_margin -cap_margin $link_cap_margin
# Setup repair may not remove buffers here, since the hold buffers are among them.
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap,buffer,clone,split"

# The few hold misses that rebuffering leaves are mended on the routes.
repair_timing -hold -hold_margin 0.05
# No optimize_mirroring, as in the tree stage, so that the stage repeats.
link_join_fences location
detailed_placement
check_placement -verbose

# A fresh route, since the incremental one underflowed an edge's usage under the stack (GRT-0228)
# once cells had moved across it in legalization.
global_route -allow_congestion -congestion_report_file $link_build/reports/5_2_congestion.rpt
estimate_parasitics -global_routing

link_report 5_2_place
link_save 5_2_place
