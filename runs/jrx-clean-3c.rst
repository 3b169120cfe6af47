jrx-clean-3c: the tap trim aimed at the all-register skew (second attempt)
==========================================================================

A copy of clone b of clean checkout 3 (record ``clean-3``), with its build folder, was brought to
``0470966`` and then ``e4a8242``. The partition's inputs did not change, so make rebuilt only the top's
ECO and the stages after it, on the routed database of ``jrx-clean-3b``. In the copy, three files whose
content was that of ``a298e98`` kept the dates of the trial copies that had first run, since their content
was the same. ``make signoff SIGNOFF_FLAGS=--record`` then ran the partition's sign-off, the top from
its first ECO round's extraction, and the project's checks.

What changed
------------

The release had 0.609 ns of all-register skew at slow (limit 0.6 ns). In the top's context each
partition's registers spread over 0.578 ns at slow; ``u_link0`` runs from 3.788 to 4.367 ns. The top's
own registers lie within that window. The first trim balanced the taps alone, with one move per tap,
and left them 24 ps apart at the pins.

In this attempt each ECO round reads the register windows of its input database. It reads them over
both levels flat on sign-off's extraction (``flow/jrx/clock_window.tcl``; the partition's from its
sign-off). The round takes each partition's window as an offset from its clock pin's arrival, then
picks the combination of tap plans with the smallest predicted all-register skew at slow. A plan is a
pad move and a buffer before the tap, in sizes up to sg13g2_buf_16.

Figures
-------

In the first round, the windows of ``jrx-clean-3b``'s routed database gave 0.714 ns::

    ECO trim: taps u_link0 1.433/0.672, u_link1 1.503/0.663, u_link2 1.425/0.603, u_link3 1.376/0.592; spread 0.127 ns slow, 0.080 ns fast
    ECO trim: register windows of the input database, all-register skew 0.714 ns slow, 0.336 ns fast
    ECO trim: expected all-register skew 0.591 ns slow, 0.369 ns fast; tap spread 0.025 ns slow, 0.065 ns fast
    ECO trim: kept sg13g2_buf_16 trim_u_link0_77 put before the tap of u_link0
    ECO trim: kept pad_u_link2_8 sized from sg13g2_buf_2 to sg13g2_buf_16, sg13g2_buf_16 trim_u_link2_78 put before the tap of u_link2
    ECO trim: kept sg13g2_buf_4 trim_u_link3_79 put before the tap of u_link3

At ``0470966`` the first round stopped with ``ECO left 10 markers, 0 unrouted nets and 1 antenna nets``.
The marker moves had routed ``net2701`` (``_17646_/B`` in the mapper) again, and it broke the rule on
Metal4 at 335.75 against 200. ``jrx-clean-3b``'s same moves had routed that net within the rule. With
``e4a8242`` a net that the marker moves leave over the rule gets a diode round::

    ECO: 1 antenna nets after the marker moves, diodes round 1
    ECO: 10 markers, 0 unrouted nets , 0 antenna nets, signal nets on TopMetal1:

The first round's routes moved ``u_link3`` 43 ps early. The second round, on that round's extraction
and windows, found one change and predicted 0.599 ns::

    ECO trim: taps u_link0 1.523/0.709, u_link1 1.504/0.663, u_link2 1.513/0.647, u_link3 1.480/0.636; spread 0.043 ns slow, 0.073 ns fast
    ECO trim: register windows of the input database, all-register skew 0.627 ns slow, 0.375 ns fast
    ECO trim: expected all-register skew 0.599 ns slow, 0.375 ns fast; tap spread 0.025 ns slow, 0.062 ns fast
    ECO trim: kept trim_u_link3_79 sized from sg13g2_buf_4 to sg13g2_buf_1

At ``u_link1`` the plans had nothing between -0.004 and +0.057 ns.

Sign-off, and the project's checks that ran before the run was stopped::

    SIGNOFF PASS jrx_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures (jrx): power_mw=227.83 setup_slack_ns=0.062054 hold_slack_ns=0.020018

    u_link1           2568 pins, arrival 3.758 to 4.336 ns
    u_link3           2568 pins, arrival 3.784 to 4.362 ns
    top               2394 pins, arrival 3.762 to 4.105 ns
    FAIL flop_skew/slow                 0.604 ns over 12666 flops, u_link1/u_lane_b/u_align/symbols[12]$_DFF_PN0_/CLK at 3.758 to u_link3/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK at 4.362, limit 0.6
    ok   tap_skew/slow                  0.027 ns, limit 0.150
    ok   flop_skew/fast                 0.375 ns over 12666 flops
    ok   tap_skew/fast                  0.064 ns, limit 0.150
    FAIL layers/trunk 8 pieces of 39 trunk nets longer than 25 um off Metal5 and TopMetal1: ... trunk_east_7_net 33 um on Metal2, ... tap_u_link2_net 137 um on Metal2

So the all-register skew went from 0.609 to 0.604 ns, 4 ps over the prediction, and still misses its
limit. The trunk check found one piece more than the release, on the net of ``u_link0``'s new trim
buffer. The run was stopped during the flat timing check, so that the third attempt (record
``jrx-clean-3d``) could take the machine. Flat timing, scan, strobe, latency and the broken-input
twins were not run to their end on this database.

Cause of the 0.578 ns window
----------------------------

The partition's own clock tree sets the window that the taps must fit within. Reading the flat slow
path to its latest register in ``u_link0`` shows why.

- Lane a's clock gate (``u_gate_a/u_gate``, sg13g2_slgcp_1 at (663.8, 589.7) um) drives its gated
  clock ``clk_a`` to the root of lane a's register tree. That root, ``clkbuf_regs_2_link_clk``, stands
  at (658.1, 283.5) um, 306 um away, in the other band.
- On that 0.143 pF net the gate's output slews over 0.895 ns, and the gate takes 0.85 ns at slow.
- The lane a tree below it is 8 levels deep, against 7 for lane b.
- So lane a's registers arrive 3.93 to 4.37 ns after the clock and lane b's 3.79 to 3.91 ns.

Moving that root next to its gate is a change to the partition's tree stage. That would mean a new
partition run and a new top run, which were not made here.
