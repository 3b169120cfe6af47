# jrx_link power grid

source [file join [file dirname [file normalize [info script]]] common.tcl]
link_load 3_scan

# supply connections
# The SRAMs' array supply is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the macros' upright Metal4 supply pins.
define_pdn_grid -macro -name sram -cells [list $link_wide_sram $link_narrow_sram] -voltage_domains CORE \
  -halo 0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

link_save 4_pdn
