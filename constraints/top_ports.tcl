# Slew at the top's input ports, in ns per corner. The chip drives them with sg13g2_buf_4
# (specification, Port budgets): from its unloaded edge to its edge into 0.3 pF of chip net.
set top_port_slew {slow 0.49 typ 0.31 fast 0.20}
set top_port_slew_min {slow 0.025 typ 0.018 fast 0.010}
# sg13g2_buf_4's edge into the link_clk net, 0.054 ns at slow and 0.024 ns at fast on jrx-clean-5
set top_clock_slew {slow 0.06 typ 0.04 fast 0.03}
