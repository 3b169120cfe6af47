jrx-clean-3d: dummy loads on the taps (third attempt at the all-register skew)
==============================================================================

The checkout of ``jrx-clean-3c`` was brought to ``a38fd18``, and ``make signoff SIGNOFF_FLAGS=--record``
ran there from start to end:

- the partition's sign-off, on ``jrx_link-clean-3b``'s final database, whose inputs have not changed
  since ``f5b5621``;
- the top from its first ECO round, on ``jrx-clean-3b``'s routed database;
- the top's sign-off;
- every check of the project and its broken-input twin.

The round-1 trim was the same as in ``jrx-clean-3c``, since its input and its plans were the same.

What changed
------------

After the tap plans, the trim times dummy loads on each tap buffer's input net, from sg13g2_inv_1 to
sg13g2_inv_8 and from sg13g2_buf_4 to sg13g2_buf_16. It keeps the loads that lower the predicted
all-register skew. A load moves a tap by a few picoseconds behind a weak driver (+0.011 ns for an
sg13g2_inv_1 behind ``u_link3``'s sg13g2_buf_1 in round 2). Behind an sg13g2_buf_16 it moves the tap
within the noise of the timing (-0.003 to +0.006 ns).

Figures
-------

::

    round 1: ECO trim: expected all-register skew 0.591 ns slow, 0.369 ns fast; tap spread 0.025 ns slow, 0.065 ns fast
             ECO trim: expected all-register skew with loads 0.586 ns slow, 0.369 ns fast
             ECO trim: kept sg13g2_inv_2 trim_load_u_link1_29 as a load on the tap of u_link1
             ECO trim: kept sg13g2_buf_4 trim_load_u_link2_30 as a load on the tap of u_link2
    round 2: ECO trim: taps u_link0 1.523/0.709, u_link1 1.531/0.674, u_link2 1.517/0.649, u_link3 1.480/0.636; spread 0.051 ns slow, 0.073 ns fast
             ECO trim: register windows of the input database, all-register skew 0.634 ns slow, 0.375 ns fast
             ECO trim: expected all-register skew 0.599 ns slow, 0.375 ns fast; tap spread 0.015 ns slow, 0.060 ns fast
             ECO trim: kept pad_u_link1_7 sized from sg13g2_buf_2 to sg13g2_buf_4
             ECO trim: kept trim_u_link3_79 sized from sg13g2_buf_4 to sg13g2_buf_1
             ECO trim: expected all-register skew with loads 0.596 ns slow, 0.375 ns fast
             ECO trim: kept sg13g2_inv_2 trim_load_u_link2_29 as a load on the tap of u_link2
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets   (both rounds)

    SIGNOFF PASS jrx_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures (jrx): power_mw=227.84 setup_slack_ns=0.062053 hold_slack_ns=0.020016

    top               2394 pins, arrival 3.762 to 4.105 ns
    u_link0           2568 pins, arrival 3.778 to 4.357 ns
    u_link1           2568 pins, arrival 3.766 to 4.344 ns
    u_link2           2568 pins, arrival 3.788 to 4.366 ns
    u_link3           2568 pins, arrival 3.784 to 4.362 ns
    ok   insertion/slow                 4.366 ns at u_link2/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK, limit 5.1
    FAIL flop_skew/slow                 0.604 ns over 12666 flops, u_strip3.lane_a_data_q[4]$_DFF_PN0_/CLK at 3.762 to u_link2/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK at 4.366, limit 0.6
    ok   tap_skew/slow                  0.019 ns, limit 0.150
    ok   flop_skew/fast                 0.375 ns over 12666 flops
    ok   tap_skew/fast                  0.059 ns, limit 0.150
    FAIL layers/trunk 8 pieces of 39 trunk nets longer than 25 um off Metal5 and TopMetal1

Every other check passed: X propagation, scan (20 and 4 chains), strobe, latency (7 cycles on every
lane), hold share, utilization, channels, TopMetal2 spacing, flat timing (setup +0.062 ns func/slow,
hold +0.020 ns shift/fast). Every broken-input twin refused its input. The clock-slew check reports
n/a as before, since no SDC sets a clock-path transition. ``make signoff`` ended with ``signoff:
failed: signoff-checks`` on the two misses above.

Reading
-------

The partitions' windows now lie within 10 ps of each other at their late ends (4.344 to 4.366 ns).
The earliest register is now the top's own, ``u_strip3`` at 3.762 ns. The skew is that register to
``u_link2``'s latest. In the trim's prediction ``u_link2`` ended at 4.358 ns, but it came out at
4.366 ns.

The load kept on ``u_link2`` had read -0.003 ns. Timing on the extraction sees the new cell's pin but
not the wire to it, so a load behind a strong driver is timed within noise. The routes of the
second round's changes then add their own few picoseconds. So the three attempts moved the skew from
0.609 to 0.604 and 0.604 ns. The limit of 0.6 ns leaves 22 ps beside the partition's own window of
0.578 ns, and that margin is below what the trim can predict. The window's cause is in the
partition's tree (record ``jrx-clean-3c``): lane a's clock gate drives a 306 um net to its tree's
root.

The tree stage's database of ``jrx_link-clean-3b`` (``6_cts``) was read once more for this record, on
its placement estimate with both corners loaded (a script in a scratch folder, not in the flow).
There the window is 0.410 ns: lane a's registers arrive 2.562 to 2.946 ns after the partition's clock
pin, lane b's 2.548 to 2.886 ns. Lane a's gate already drives 0.131 pF at that stage and slews over
0.821 ns. So the tree balances the gated branch behind an edge that slow. The routes and the
extraction then widen the window to 0.578 ns in the top's context, most of it in lane a. A short net
from each clock gate to a strong buffer would take that edge out of the branch. That is the next step
for this target, and it is a change to the partition's tree stage.
