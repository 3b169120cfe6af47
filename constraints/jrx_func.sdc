# Antioquia-JRX top level, functional mode at 137.5 MHz

# link clock
create_clock -name link_clk -period 7.272 [get_ports link_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is off and the resets come from the synchronizers in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PHY lanes
set_input_delay {*}$outside -max 2.9 [get_ports {phy_lane*}]
set_input_delay {*}$outside -min 0.0 [get_ports {phy_lane*}]

# SYSREF
set_input_delay {*}$outside -max 3.3 [get_ports sysref]
set_input_delay {*}$outside -min 0.0 [get_ports sysref]

# configuration packets and responses
set_input_delay {*}$outside -max 3.3 [get_ports {cfg_in_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_in_*}]
set_output_delay {*}$outside -max 3.3 [get_ports {cfg_out_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_out_*}]

# samples
set_output_delay {*}$outside -max 3.6 [get_ports {smp_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {smp_*}]

# SYNC~
set_output_delay {*}$outside -max 4.0 [get_ports {sync_n[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {sync_n[*]}]

# reset
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous and released through the two-stage synchronizer, so its paths get a
# one-period bound on their delay and no hold check.
set_max_delay -ignore_clock_latency 7.272 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan ports
set_input_delay {*}$outside -max 3.3 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# The chains carry data only in shift mode, where they are timed at 25 MHz. With scan_en held
# low nothing samples scan_in, and the tester ignores scan_out, so neither is timed here.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
