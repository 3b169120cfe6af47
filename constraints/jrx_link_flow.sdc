# jrx_link, implementation constraints

source [file join [file dirname [file normalize [info script]]] jrx_link_func.sdc]

# The flow leaves both test controls free, so that the shift paths get hold repair along
# with the mission paths. The sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

# Both test controls change only between patterns, so they get most of the cycle.
set_input_delay {*}$outside -max 1.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# test_mode is static in every mode and only selects between the mission and test paths, so
# no path from it is timed.
set_false_path -from [get_ports test_mode]

# With test_mode free, rst_n also reaches every register's reset through the test-mode bypass.
# That path runs only in test mode, at the 25 MHz shift clock, so it gets five cycles for
# recovery here. In mission mode rst_n feeds just the retiming register.
set_multicycle_path -setup 5 -from [get_ports rst_n]
set_multicycle_path -hold 4 -from [get_ports rst_n]

# The scan outputs keep the shift mode's hold budget here, so that the flow's hold repair covers
# it. Mission mode asks less of them.
set_output_delay {*}$outside -min -0.5 [get_ports {scan_out[*]}]

# The top loads the ring and scan outputs with up to 0.24 pF of wire (run jrx-clean-5), and every
# partition pin is to switch within the bound of partition_pins.tcl there, so the flow sizes the
# output drivers for that load. Hold keeps the mode's own 10 fF, which sign-off times: with the
# heavier load for hold as well, the stronger drivers left 10 of 98 outputs short of hold at fast
# in sign-off (-0.036 ns func, -0.097 ns shift, run jrx_link-clean-6a).
source [file join [file dirname [file normalize [info script]]] partition_pins.tcl]
set_load -max 0.25 [all_outputs]
set_load -min 0.010 [all_outputs]
set_max_transition [dict get $partition_pin_slew slow] [all_outputs]
