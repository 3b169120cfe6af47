clean-6: two clean runs of one commit at two paths
==================================================

Two clean clones of ``3772830``, at ``/var/cache/jrx-d1`` and ``/work/jrx-d2``, each with its own
``build`` folder, ran ``make signoff SIGNOFF_FLAGS=--record`` side by side with nothing held or
continued (05:47 to 09:36). The commit carries the repeatability fix of record repeat-1, the
partition ECO's electrical repair, the partition abstracts' antenna figures, the new partition
model, the tap trim's own parasitics and the trunk guide report.

Repeatability
-------------

``build/stage_md5.txt`` of both runs is the same file: every one of the 24 stage databases has the
same md5 and the same md5 of its DEF and guides at both levels, from synthesis to the top's first
ECO round where both stopped. The sign-off logs of the two runs print the same figures.

===============================  ==========  ==========
database                          md5         DEF+guides
===============================  ==========  ==========
jrx_link/5_2_place               28f1f015    df6f4ee9
jrx_link/6_cts                   b5074395    a8c6b69e
jrx_link/7_1_grt                 c5ceafd1    231f6195
jrx_link/7_2_route               5edab593    1b4d91b0
jrx_link/8_final                 8b008c95    fb52f10b
jrx/5_place                      97aa48bc    b736b5d4
jrx/6_1_tree                     fc0861e5    99fb598b
jrx/7_1_groute                   25854608    fb892646
jrx/7_2_route                    c67852e5    ace1e4c9
jrx/7_3_eco_routed               aa0c0734    938dafd9
===============================  ==========  ==========

The partition flow
------------------

The partition's estimate: tree stage +0.043 ns setup and -0.039 ns hold at fast, global route
-0.002 and +0.023 ns. Sign-off's extraction of the detailed route read -0.042 ns of setup (-0.216 ns
on ``jrx_link-clean-5``). Both ECO rounds found no net over a slew, capacitance or fanout limit on the
extraction and left none; they ended with 0 markers and 0 antenna nets.

Sign-off of ``jrx_link-clean-6a`` and ``6b``: **SIGNOFF FAIL**, on two items, identically in both.

- ``slack``: setup +0.068 ns, but hold at fast -0.036 ns in ``func`` (``u_read_a/lane_data[17]`` to
  ``lane_a_data[17]``, 10 of 98 outputs) and -0.097 ns in ``shift`` (to ``scan_out[2]``, 12 of 98).
  The flow SDC gave the outputs 0.25 pF for hold too, so the flow saw them slower than sign-off,
  which keeps 10 fF.
- ``clocks``: slew 238 ps at typ at ``u_read_a/multiframe_end[1]$_DFF_PN0_/CLK`` (limit 150 ps). The
  tree builder hung the register on ``clknet_4_12_0_link_clk_regs``, a branch net from a buffer at
  y = 287 um in the south band to leaf buffers at 597 and 726 um in the north.

Power 46.51 mW, IR drop 0.097%, DRC, LVS, antenna and routing pass.

The top
-------

The top's tree stage read an all-register skew of 518 ps at slow (341 ps on ``jrx-clean-5``), and its
global route ended at -0.039 ns. Flat over sign-off's extraction of the detailed route, the top's own
register window ran from 3.818 to 4.849 ns at slow: 39 registers of ``u_strip2`` arrived about 0.6 ns
late, behind ``branch_band_2_net``. That net joins ``branch_band_2`` at (992.6, 7.6) um and
``pad_band_1`` at (1520.2, 15.1) um along the south edge, and its guides ran up TopMetal1 to
y = 857 um, east and back, so its wire took 0.536 ns (0.031 ns on ``jrx-clean-5``). The tap trim's
best combination left the all-register skew at 1.084 ns. ``reports/trunk_guides.txt`` lists nine trunk
nets with runs below Metal5 after the first global route, ``trunk_north_1_net`` 576 um, and six at
the stage's end.

The first ECO round's check session stopped on 6 markers, all on ``net3795``, a signal routed on
TopMetal1 over a partition and shorting its obstruction and the VSS strap; the ECO's own route had
reported that net on TopMetal1 with 123 markers. Both runs stopped there, so the top has no final
database, sign-off or own checks. The ECO's tap trim ran without STA-1651.

Changes after the runs
----------------------

- ``set_load -max 0.25`` and ``-min 0.010`` on the partition's outputs in the flow SDC.
- After the tree builder, a register on a net that also drives tree buffers gets a sg13g2_buf_4
  beside it (six nets on the placement of ``36130de``, trial t3b).

Neither has been through a clean run. The band detour and the ECO's TopMetal1 net are open.
