# jrx_link, scan shift at 25 MHz

# link clock
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Every scan cell takes its scan input and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Every register's reset follows the rst_n pin through the bypass, so no scan cell drives a reset.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival link_clk]

# scan chains
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]

# The partition's scan outputs go straight to the top's scan_out ports. They carry the
# same 0.5 ns hold budget as the mission-mode outputs.
set_output_delay {*}$outside -min -0.5 [get_ports {scan_out[*]}]

# reset, straight from the pin in test mode
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# functional inputs, captured only between shifts
set_input_delay {*}$outside -max 10.0 [get_ports {phy_a[*] phy_b[*] rel_strobe rel_enable ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {phy_a[*] phy_b[*] rel_strobe rel_enable ring_in_valid ring_in_data[*]}]

# functional outputs
set_output_delay {*}$outside -max 10.0 [get_ports {lane_a_data[*] lane_a_err[*] lane_b_data[*] lane_b_err[*] lane_valid[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {stat_ready[*] stat_sync_req ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min -0.5 [get_ports {lane_a_data[*] lane_a_err[*] lane_b_data[*] lane_b_err[*] lane_valid[*]}]
set_output_delay {*}$outside -min -0.5 [get_ports {stat_ready[*] stat_sync_req ring_out_valid ring_out_data[*]}]
