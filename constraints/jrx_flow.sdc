# Antioquia-JRX top level, constraints for placement and repair
# Functional timing at 137.5 MHz with scan_en left free, so that shift paths get hold repair too.
# Sign-off holds scan_en by case analysis in each mode.

# link clock
create_clock -name link_clk -period 7.272 [get_ports link_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test_mode is set once for each mode. Held low here, the reset bypass adds no path at this clock.
# No mode times the bypass, because shift mode false-paths rst_n and the tester holds rst_n high
# whenever test_mode is high.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {sync_n[*]}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival link_clk]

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

# test controls and chains, with short budgets at this clock and full hold checks
set_input_delay {*}$outside -max 1.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# scan_en settles cycles ahead of the first shift edge and sign-off holds it by case analysis,
# so its own paths keep only their hold checks here.
set_false_path -setup -from [get_ports scan_en]
set_input_delay {*}$outside -max 0.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 0.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
