# Top-level finish: supplies, final database and DEF, then timing on extracted parasitics

set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set_propagated_clock [all_clocks]

global_connect
check_placement
check_antennas -report_file $reports/antenna_final.rpt

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# The platform's RC script gives every via a tenth of the kit's resistance. Extraction takes the
# kit's cut figures, as sign-off does.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
# One extraction corner annotates neither timing corner of this session, which left the figures
# here without wires (setup 3 ns better and hold 0.2 ns worse than sign-off's). Each corner reads
# the written SPEF instead, with the rules' capacitance scaled as sign-off scales it for maximum
# and minimum RC.
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set path [file rootname $spef]_$corner.spef
  set file [open $path w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef -corner $corner $path
}
unset text
set figures [open $reports/final_figures.txt w]
foreach corner {slow fast} {
  foreach side {max min} {
    set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0] slack]]
    puts $figures [format "%s %s %.3f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
  }
}
puts $figures [format "tns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $figures
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/final_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/final_hold_fast.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
