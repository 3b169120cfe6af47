include = "signoff/jrx_link.limits.toml"
design = "designs/jrx_link.json"

# The database that is judged. The routed stage (-D stage=7_2_route) serves the extraction that
# the timing ECO reads, and another folder (-D layout=...) a trial run of the back end.
[vars]
layout = "build/jrx_link"
stage = "8_final"

[files]
synth = "$layout/1_synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/views/final/jrx_link.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# mission mode
[[mode]]
name = "func"
sdc = ["constraints/jrx_link_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/jrx_link_shift.sdc"]

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched by location after global placement"

# Port budgets, from the top's budgets against the mean register clock arrival. Every output
# leaves at least 0.5 ns after that arrival, the top's hold budget across the partition edge.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# PHY words
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 4.0]

# release strobe and enable
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 4.5]

# configuration ring, reset and scan inputs
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

# lane outputs, ring and status
[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [-0.5, 3.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [-0.5, 3.5]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [-0.5, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

# scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [-0.5, 10.0]

# coverage: code that no stimulus reaches
[[coverage.exclude]]
module = "jrx_lane_counter"
text = ["end else if (high_next_q[24]) begin"]
reason = "a counter saturates only after 2^32 errors, over 10^9 cycles at four errors a cycle, which no bench run reaches"

[[coverage.exclude]]
module = "jrx_lane_sync"
text = ["default: begin"]
reason = "every transition of the lane state goes to one of the six coded states, so the codes 6 and 7 never occur"
