# Top-level repair after the clock tree: setup and hold at both corners, func and shift paths together

# The SDC counts port budgets from the registers' mean arrival once the tree is built.
set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1

# The partition's view puts its registers at one insertion, while its own tree spreads them by the
# 5% derate on both edges. We add that 5% of the partition's insertion to the uncertainty of its
# clock pins (75 ps at the slow corner), so that repair covers it on every path across the edge.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == jrx_link" *] -filter "name == link_clk"]
set_clock_uncertainty -setup 0.295 $partition_pins
set_clock_uncertainty -hold 0.125 $partition_pins

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Electrical repair of what the tree moved, then setup, then hold. Repair leaves a net under case
# analysis alone, so test_mode, which runs to every region and partition, is freed while it runs.
# Repeaters on length alone are left to the routing stage: placed on the straight line between
# their pins, those of nets that go round a partition landed in the PHY-edge bands, and the
# detailed route stalled at 700 shorts on their routes across the partitions (run jrx-route-7).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 20
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -allow_setup_violations
detailed_placement
check_placement
global_connect
write_db $::env(STAGE_OUTPUT)

# timing after repair, one line a corner and check
estimate_parasitics -placement
set figures [open $reports/cts_figures.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
    puts $figures [format "%s %s %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
puts $figures [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $figures
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/cts_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 3 > $reports/cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
