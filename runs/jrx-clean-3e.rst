jrx-clean-3e: the final flow on clone a's layout
================================================

Clone a of clean checkout 3 (record ``clean-3``) built its partition, ``jrx_link-clean-3a``, from a
clean checkout of ``f5b5621``, and its top to the detailed route. There the top's ECO stopped three
times with DRT-0206: at ``f5b5621``, at ``1924059`` with a local change that was not landed, and at
``d8bc104``.

A copy of that checkout and its build folder was brought to ``d8bc104`` and then to ``5e09aac``. The
partition's inputs had not changed, so make rebuilt the top from its first ECO round, on clone a's
routed database (``7_2_route`` of ``f5b5621``). ``make signoff`` ran the partition's sign-off, the top
and every own check with its broken-input twin.

The DRT-0206 case
-----------------

At ``d8bc104`` the first ECO round's antenna round 2 had sized ``wire3804`` from sg13g2_buf_8 to
sg13g2_buf_16 for the antenna rule. Legalization moved it 16.1 um, and the router stopped::

    ECO round 2: wire3804 sized from sg13g2_buf_8 to sg13g2_buf_16 for the antenna rule
    Error: net3800 1 pin not visited #guides = 16
    INSTTERM: (INST/CELL/TERM/NET) wire3803 sg13g2_buf_8 A net3800
    [ERROR DRT-0206] checkConnectivity error.

With ``5e09aac``, a buffer that keeps an antenna ratio gets a sg13g2_buf_16 inserted before it and is
not sized. Only the new cell moves::

    ECO round 2: sg13g2_buf_16 antenna_buffer_2_0 inserted before wire3804/A (wire3804, sg13g2_buf_8)
    ECO: 0 markers, 0 unrouted nets , 0 antenna nets, signal nets on TopMetal1:
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets        (both rounds)

Tap trim
--------

Clone a's partition spreads its own registers over 0.573 ns at slow in the top's context (0.578 ns
in clone b). The top's registers sit at 3.786 to 4.060 ns::

    round 1: ECO trim: register windows of the input database, all-register skew 0.699 ns slow, 0.298 ns fast
             ECO trim: expected all-register skew 0.581 ns slow, 0.316 ns fast; tap spread 0.012 ns slow, 0.049 ns fast
             ECO trim: expected all-register skew with loads 0.576 ns slow, 0.316 ns fast
    round 2: ECO trim: expected all-register skew 0.581 ns slow, 0.318 ns fast; tap spread 0.016 ns slow, 0.049 ns fast
             ECO trim: expected all-register skew with loads 0.574 ns slow, 0.318 ns fast

Sign-off and checks
-------------------

::

    SIGNOFF PASS jrx_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
      setup_slack_ns=0.13377 hold_slack_ns=0.059882 power_mw=46.351, IR drop 0.098%
    SIGNOFF PASS jrx: 30 passed; not applicable: lock, frozen, rebuilt, faults
      setup_slack_ns=0.053888 hold_slack_ns=0.065727 power_mw=227.9, IR drop 0.82%

    top               2394 pins, arrival 3.786 to 4.056 ns
    u_link0           2568 pins, arrival 3.772 to 4.345 ns
    u_link1           2568 pins, arrival 3.775 to 4.349 ns
    u_link2           2568 pins, arrival 3.756 to 4.329 ns
    u_link3           2568 pins, arrival 3.758 to 4.331 ns
    ok   insertion/slow                 4.349 ns at u_link1/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK, limit 5.1
    ok   flop_skew/slow                 0.593 ns over 12666 flops, u_link2/u_regs_a/read_partial[1]$_DFF_PN0_/CLK at 3.756 to u_link1/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK at 4.349, limit 0.6
    ok   tap_skew/slow                  0.033 ns, limit 0.150
    ok   insertion/fast                 1.907 ns at u_link0/u_ring/ring_out_data[8]$_DFFE_PN0P_/CLK, limit 5.1
    ok   flop_skew/fast                 0.325 ns over 12666 flops, limit 0.6
    ok   tap_skew/fast                  0.057 ns, limit 0.150
    FAIL layers/trunk 11 pieces of 39 trunk nets longer than 25 um off Metal5 and TopMetal1
      (six on Metal4: clk_root_net 46, 160, 120 um, trunk_east_2_net 41 um, trunk_north_1_net 401, 161 um;
       two on Metal3: clk_root_net 75 um, trunk_north_1_net 574 um;
       three on Metal2: trunk_east_7_net 31 um, tap_u_link2_net 31, 104 um)
    ok   setup/func/slow                WNS 0.054 ns, from u_framing.multiframe_words[2]$_DFF_PN0_/Q to u_release.gap_ref[6]$_DFFE_PN0P_/D
    ok   hold/func/fast                 WNS 0.060 ns
    ok   hold/shift/fast                WNS 0.060 ns

Every other own check passed:

- X propagation on the RTL and both netlists;
- scan, 20 and 4 chains, 1,990 shift cycles;
- strobe and latency (7 cycles on every lane);
- hold share (3.07% and 0.11%);
- utilization 54.1%;
- channels (39.73, 39.84 and 25.20 um);
- TopMetal2 spacing;
- flat timing, on every ring hop and partition port.

Every broken-input twin refused its input. The clock-slew check reports n/a, as before.

``signoff run --record`` at both levels, with their own output folders, then wrote the sign-off figures
into ``runs/signoff.csv``: jrx_link setup 0.133769, hold 0.059882; jrx setup 0.053888, hold 0.065727,
227.896 mW.

So on clone a's layout the final flow meets the all-register skew, with 7 ps to spare. The trunk
layers miss with 11 pieces, against 8 on ``jrx-clean-3d``.
