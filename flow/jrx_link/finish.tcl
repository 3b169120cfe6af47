# jrx_link final checks, DEF, parasitics and timing of the routed partition

source [file join [file dirname [file normalize [info script]]] common.tcl]
set source [expr {[info exists ::env(LINK_FINAL_SOURCE)] ? $::env(LINK_FINAL_SOURCE) : "7_3_eco"}]
set ::clock_tree_built 1
link_load $source
set_propagated_clock [all_clocks]

# layout checks
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_antennas -report_file $link_build/reports/8_antenna.rpt
report_wire_length -summary -detailed_route

# The database and the DEF are written ahead of extraction, which drops the router's patches.
link_save 8_final
write_def $link_build/8_final.def

# parasitics, with the kit's extraction rules
extract_parasitics -ext_model_file $link_platform/IHP_rcx_patterns.rules
write_spef $link_build/8_final.spef

# The extraction is read back, which annotates every corner, before the report.
read_spef $link_build/8_final.spef

link_report 8_final

# clock tree at each corner: insertion, skew, and the SRAM clock pins against the registers
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
