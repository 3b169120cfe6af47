# Antioquia-JRX top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned top-level size (about 14,000 cells), doubled as a ceiling
cells = 28000

# 3% per rail over both levels, shared equally with the partition
[limits]
ir_drop_pct = 1.5

# signals to Metal5 and clock trunks on Metal5 and TopMetal1
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# link clock
[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

# scan shift
[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# PHY lanes
[[timing.port]]
name = "phy_lane*"
modes = ["func"]
input_ns = [0.0, 2.9]

# SYSREF
[[timing.port]]
name = "sysref"
modes = ["func"]
input_ns = [0.0, 3.3]

# configuration packets
[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# configuration responses
[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [0.0, 3.3]

# samples, control bits and valid
[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# SYNC~ leaves the chip
[[timing.port]]
name = "sync_n*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 50

# sustained throughput of the workload run
[[goal]]
figure = "bench_sample_bits_per_cycle"
min = 256

# outline fixed at RTL freeze: the L inside a 4,265.6 x 2,902.4 um box, counted as the box
[[goal]]
figure = "die_area_um2"
max = 12380478
