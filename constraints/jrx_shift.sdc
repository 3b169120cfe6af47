# Antioquia-JRX top level, scan shift at 25 MHz

# link clock, driven by the tester
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every register shifts, and every reset pin follows rst_n through the test bypass.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {sync_n[*]}]

# budgets count from the mean clock arrival at the top's own registers
source /opt/signoff/sdc.tcl
# The flat run over both levels defines flat_top_reference, which leaves the partitions'
# registers out of the mean, as they are out of it here, where the partitions are macros.
if {[info commands flat_top_reference] ne ""} {
  set outside [flat_top_reference link_clk]
} else {
  set outside [at_mean_arrival link_clk]
}

# scan chains
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset and functional ports, with the functional budgets
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$outside -max 2.9 [get_ports {phy_lane*}]
set_input_delay {*}$outside -min 0.0 [get_ports {phy_lane*}]
set_input_delay {*}$outside -max 3.3 [get_ports {sysref cfg_in_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sysref cfg_in_*}]
set_output_delay {*}$outside -max 3.3 [get_ports {cfg_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_out_*}]
set_output_delay {*}$outside -max 3.6 [get_ports {smp_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_*}]
set_output_delay {*}$outside -max 4.0 [get_ports {sync_n[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sync_n[*]}]
# While the chains shift, every register loads its scan input and the tester holds rst_n high,
# so the functional ports carry nothing that is sampled. They are timed in functional mode.
set_false_path -from [get_ports {rst_n phy_lane* sysref cfg_in_*}]
set_false_path -to [get_ports {cfg_out_* smp_* sync_n[*]}]
