# A clock-path slew limit that no tree on this kit meets, appended to each mode's SDC
set_max_transition -clock_path 0.05 [get_clocks link_clk]
