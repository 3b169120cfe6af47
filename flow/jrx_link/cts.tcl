# jrx_link clock tree, then timing repair against the port budgets on the built tree

source [file join [file dirname [file normalize [info script]]] common.tcl]
link_load 5_2_place

# tree
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most, and
# the root gets a buffer every 150 um. Strong buffers keep the SRAM clock slew low, since the
# SRAM write port's hold grows with it (0.85 ns at 8 ps, 1.38 ns at 0.6 ns on the address).
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 150 -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock buffers join no fence until they are given one.
link_join_fences location
detailed_placement

# The port budgets count from the mean register clock arrival, which exists only now, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $link_root/constraints/jrx_link_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_latency -scenes fast

# repair
# The hold margin covers the gap between the placement estimate and extraction at the fast
# corner. Every write-port and read-address pin of the SRAMs needs about 1 ns at the slow
# corner, which takes two delay cells a pin.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0.05
repair_timing -hold -hold_margin 0.08

link_join_fences location
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

link_report 6_cts
link_save 6_cts
