# Antioquia-JRX lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned partition size (about 15,000 cells), doubled as a ceiling
cells = 30000

# 3% per rail over both levels, shared equally with the top
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal4, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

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

# outline fixed at RTL freeze: 1,411.2 x 823.2 um for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1161700
