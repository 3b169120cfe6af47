# jrx_link, mission mode at 137.5 MHz

# link clock
create_clock -name link_clk -period 7.272 [get_ports link_clk]
set_clock_uncertainty -setup 0.22 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Scan shift is off in mission mode, so every scan multiplexer and clock gate test enable is held at its functional input.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is off in mission mode, so the region reset comes from the retiming register.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The abstract views are written with ::link_views_undriven set, because write_timing_model
# would add the clock port's driver to every arc of the model.
if {![info exists ::link_views_undriven] || !$::link_views_undriven} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival link_clk]

# PHY words
set_input_delay {*}$outside -max 4.0 [get_ports {phy_a[*] phy_b[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {phy_a[*] phy_b[*]}]

# release strobe and enable
set_input_delay {*}$outside -max 4.5 [get_ports {rel_strobe rel_enable}]
set_input_delay {*}$outside -min 0.0 [get_ports {rel_strobe rel_enable}]

# configuration ring
set_input_delay {*}$outside -max 4.9 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports {ring_out_valid ring_out_data[*]}]

# lane outputs and status
set_output_delay {*}$outside -max 3.0 [get_ports {lane_a_data[*] lane_a_err[*] lane_b_data[*] lane_b_err[*] lane_valid[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {stat_ready[*] stat_sync_req}]

# Every registered output leaves at least 0.5 ns after the mean clock arrival. That is the
# top's hold budget for a ring hop or a lane output across the partition edge.
set_output_delay {*}$outside -min -0.5 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside -min -0.5 [get_ports {lane_a_data[*] lane_a_err[*] lane_b_data[*] lane_b_err[*] lane_valid[*]}]
set_output_delay {*}$outside -min -0.5 [get_ports {stat_ready[*] stat_sync_req}]

# reset, from the top's synchronizer
set_input_delay {*}$outside -max 5.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
