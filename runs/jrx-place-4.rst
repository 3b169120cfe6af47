Top placement 4: the partition's refreshed placed-stage views
=============================================================

The partition was placed again and wrote new views with the same outline (1,300.32 x 893.76 um).
The top was rebuilt from synthesis on them with the scripts of run 3 unchanged. Timing is at
slow_1p08V_125C (setup) and fast_1p32V_m40C (hold) with ideal clocks, so the figures are
estimates.

==========================  ===============  ============  ================
views                       func WNS / TNS   shift WNS     hold (fast)
==========================  ===============  ============  ================
run 3                       0.003 / 0.000    20.341        0.092
refreshed                   0.022 / 0.000    20.330        0.091
==========================  ===============  ============  ================

The worst functional path runs from the lane mask to the release controller's reference gaps
(``u_top_regs.lane_mask[3]`` to ``u_release.gap_ref[1]``, 15 stages, 10 of them logic, 2,024 um of
wire). The electrical report is empty and every placed cell reaches both supply nets. Global
placement again went back to its snapshot, at an overflow of 0.221 (``GPL-0999``); legalization
moved cells 10.4 um on average and 754 um at most, the most being repeaters that repair put
inside the notch. Nothing was routed, and the clock tree, hold repair and IR drop were not run on
this database.
