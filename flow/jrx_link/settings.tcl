# jrx_link floorplan and flow settings, read by every stage and by scripts/check_floorplan.tcl

# outline
# The width holds the SRAM row (702.83 + gap + 419.95 um) and two end corridors of about 107 um,
# which with the middle one give the 476 nets that cross the stack about half of the upright
# tracks on Metal2 and Metal4. The height puts 52% of the core under cells and SRAMs: 227,900 um2
# of cells as synthesized without ABC's buffers, 36,400 um2 more for scan flops, 5% for repair,
# and 307,574 um2 of SRAMs. Both sides are multiples of 3.36 um, so that pins stay on the
# routing grid in R0 and R270.
set link_die_width 1411.2
set link_die_height 823.2
set link_core_margin 6.72

# utilization of cells and macros over the core, as placed
set link_utilization_target 52.0
set link_utilization_tolerance 3.0

# SRAMs
set link_wide_sram RM_IHPSG13_2P_256x32_c2_bm_bist
set link_narrow_sram RM_IHPSG13_2P_256x16_c2_bm_bist
set link_sram_gap 40.0
set link_sram_halo 10.0
# Lane a's row stands this far above lane b's. The kit's SRAM layouts carry NWell up to their
# upper edge and Metal2 to 0.03 um of it. Sign-off reads the two rows' NWell as regions of
# different nets, whose PWell between them must be 1.8 um wide at least (NW.b1); that also
# clears NW.b (0.62 um) and M2.b (0.21 um). The gap is below a row's height, so that no row is
# left in it, and puts lane b's pin edge 1.89 um above the Metal1 rail below it, about as far
# as lane a's pin edge lies from the rail above it (2 um).
set link_sram_stack_gap 1.89

# A cell belongs to the lane that ends the first name of its instance path (u_data_a, phy_word_a[3]).
set link_lane_pattern(a) {^[^/]*_a(/|\\\[)}
set link_lane_pattern(b) {^[^/]*_b(/|\\\[)}

# Cells for the south band: lane b's, and the configuration registers. With the registers in the
# north band, their gated-clock trees and lane a's partial read word packed the mouth of the middle
# corridor to full rows, and detailed routing stalled there at 600 markers (run jrx_link-route-6,
# first attempt). The north band holds 56% of its area in cells, the south band 38%.
set link_south_pattern {^([^/]*_b(/|\\\[)|u_regs/)}

# Lane a's row is mirrored so that its pins face north, lane b's faces south.
set link_lane_orientation(a) MX
set link_lane_orientation(b) R0

# routing
set link_min_routing_layer Metal2
set link_max_routing_layer Metal4

# pins
set link_pin_layer_vertical Metal4
set link_pin_layer_horizontal Metal3

# scan
set link_scan_chains 4

# Synchronizer stages, which must not end a scan chain.
set link_synchronizer_pattern {(^|/)u_reset[^/]*/}

# placement
set link_place_density 0.62

# repair on global routes
# Sign-off's extraction read up to 40% more slew and 27% more capacitance than the flow's
# estimate on nets through the corridors, so repair on the routes keeps a margin on both.
set link_slew_margin 25
set link_cap_margin 25
