# Slew at the jrx_link pins in the top, in ns per corner (specification, Timing budgets)
set partition_pin_slew {slow 1.00 typ 0.75 fast 0.50}
set partition_pin_slew_min {slow 0.05 typ 0.04 fast 0.03}
set partition_clock_slew {slow 0.15 typ 0.15 fast 0.15}
