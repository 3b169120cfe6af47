Top routing 12: the top on the final views of jrx_link-route-10, with the tap trim
===================================================================================

``make top-gds`` from the top's placed database (``build/jrx/5_place.odb``) on the final views of
``jrx_link-route-10``, then ``signoff run signoff/jrx.toml --out build/signoff/jrx --record -j 8``,
``make checks-layout``, ``make top-antenna-strict`` and ``make compare-model-flat``. The tree, global
and detailed route ran with the flow of commit ``0d59370``; the ECO ended with the flow of
``3fd4126`` (two rounds, tap trim by combination), and the figures below are from that run.

Tree and routing
----------------

The tree stage on the new views gave the same figures as in ``jrx-route-11``, since the partition's
tree did not change: taps 35 ps apart at slow and 44 ps at fast, all-register skew 514 and 370 ps,
insertion 3.934 ns on its placement estimate. Global route ended at +0.024 ns setup and +0.074 ns
hold at fast with no overflow. The detailed route reached 0 markers and left one antenna net to
the ECO.

Sign-off's extraction of the routed database then read -0.773 ns on one mapper endpoint
(``u_mapper.middle[28]``), where ``_18480_`` (sg13g2_a22oi_1) drives 131 fF to the first of three
sg13g2_buf_8 repeaters with a 1.74 ns edge.

ECO
---

Four attempts; the flow keeps the last.

1. The tap trim of ``0d59370`` made its nets before the incremental route began, so a pad that it
   tried and put back came with a new net that got no guide: the ECO stopped on one unrouted net
   (``pad_u_link2_8_net``). The trim now runs inside the incremental route (``e701a50``).
2. One round with a greedy trim: the spread of the partition clock pins at slow fell from 0.098 to
   0.056 ns by taking a pad off ``u_link1``'s tap. The repair read +0.084 ns on its estimate, but
   sign-off of that database failed on the same endpoint::

       FAIL  slack        35 of 36 items passed, 51 s
               fail setup/func/slow_1p08V_125C: -0.029746 ns (at least 0), u_mapper.g_entry[30].value[2]$_DFF_PN1_/Q to u_mapper.middle[28]$_DFF_PN0_/D; 1 of 5214 endpoints miss

   ``levels`` failed too, only because its pending row no longer matched. The flat all-flop skew
   of that database was 0.610 ns at slow, with 48 ps between the taps.
3. A second round on sign-off's extraction of the first was added to the flow (``ee01eda``). It
   was stopped after a few minutes: its greedy trim could not move, since one pad or buffer before
   a tap is worth about 0.1 ns and raising one of two early taps widens the spread.
4. The trim times each tap's moves alone and makes the best combination (``3fd4126``), and both
   rounds ran again from the routed database.

The rounds of the flow's run::

    round 1: ECO trim: taps u_link0 1.417/0.655, u_link1 1.475/0.646, u_link2 1.418/0.604, u_link3 1.377/0.578; spread 0.098 ns slow, 0.077 ns fast
             kept sg13g2_buf_8 before u_link0, pad_u_link1_7 to sg13g2_buf_1, sg13g2_buf_8 before u_link2, sg13g2_buf_4 before u_link3
             spread 0.016 ns slow, 0.054 ns fast; setup -0.773 to +0.119 ns (estimate), 7 cells added or resized, 17 nets routed again
    round 2: ECO trim: taps u_link0 1.518/0.698, u_link1 1.531/0.669, u_link2 1.503/0.641, u_link3 1.478/0.621; spread 0.054 ns slow, 0.078 ns fast
             kept trim_u_link2_14 to sg13g2_buf_4, trim_u_link3_15 to sg13g2_buf_1
             spread 0.015 ns slow, 0.059 ns fast; setup -0.035 to +0.119 ns (estimate), 1 cell sized, 1 pin swap, 11 nets routed again
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets

The trim raised the partition taps by about 0.1 ns. The top's registers arrive at 3.81 to 4.09 ns at
slow, inside the partitions' registers (3.77 to 4.35 ns after the trim), so the top's registers
stay in the middle.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 58 s
    PASS  ir           2 of 2 items passed, 482 s
    PASS  drc          3 of 3 items passed, 909 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=3.3881e+05 wire_length_um=3.2478e+06 power_mw=227.76 period_ns=7.272
      setup_slack_ns=0.083149 hold_slack_ns=0.015883 ...
    SIGNOFF PASS jrx: 30 passed; not applicable: frozen, rebuilt, faults, record

IR drop 0.82%. The worst setup path is the mapper endpoint above, now at +0.083 ns.

Own checks
----------

``make checks-layout`` on this run and ``jrx_link-route-10``, with every other check passing::

    ok   insertion/slow                 4.348 ns at u_link2/u_read_a/lane_err[1]$_DFF_PN1_/CLK, limit 5.1
    ok   flop_skew/slow                 0.581 ns over 12666 flops, u_link0/u_lane_b/u_align/symbols[12]$_DFF_PN0_/CLK at 3.767 to u_link2/u_read_a/lane_err[1]$_DFF_PN1_/CLK at 4.348, limit 0.6
    ok   tap_skew/slow                  0.020 ns, limit 0.150
    ok   insertion/fast                 1.988 ns at u_link0/u_read_a/lane_err[1]$_DFF_PN1_/CLK, limit 5.1
    ok   flop_skew/fast                 0.389 ns over 12666 flops, limit 0.6
    ok   tap_skew/fast                  0.061 ns, limit 0.150
    ok   hold_share/jrx_link 3.01% of the cell area, limit 10%
    ok   hold_share/jrx 0.10% of the cell area, limit 10%
    ok   setup/func/slow                WNS 0.083 ns, TNS 0.000 ns, from u_mapper.g_entry[30].value[2]$_DFF_PN1_/Q to u_mapper.middle[28]$_DFF_PN0_/D
    ok   hold/func/fast                 WNS 0.057 ns, TNS 0.000 ns, from u_link1/u_lane_b/u_descrambler/wr_marks[9]$_DFF_PN0_/Q to u_link1/u_marks_b/u_ram/A_DIN[9]
    ok   hold/shift/fast                WNS 0.016 ns, TNS 0.000 ns, from scan_in[18] to u_mapper.middle[496]$_DFF_PN0_/SCD
    ok   port/u_link0/phy/func/slow     hold 0.623 ns at u_link0/phy_a[35], setup 0.442 ns at u_link0/phy_b[20], 80 pins
    FAIL layers/trunk 11 pieces of 38 trunk nets longer than 25 um off Metal5 and TopMetal1: ... trunk_north_1_net 394 um on Metal4, ...

Flat setup and hold pass in ``func`` and ``shift`` at slow and fast, on every ring hop and every
partition port. The clock-slew check printed n/a, since no SDC sets a clock-path transition limit
(the partition's clock slew is judged by sign-off's ``clocks``).

``make checks-layout-bad`` and the function checks' ``-bad`` twins (``check-xprop-bad``,
``check-scan-bad``, ``check-strobe-bad``, ``check-latency-bad``) were rerun on these databases. Each
check refused its bad input, but ``check-layers-bad`` failed at first: the layers check names only
ten off-layer pieces in its verdict, and with eleven real ones the planted piece (``tap_u_link0_net``
100 um on Metal3) was the twelfth. The check now lists every piece in its log, where the twin looks
for it, and the twin passes.

Stricter antenna deck and model against flat
--------------------------------------------

``make top-antenna-strict`` on this GDS: 28 items on three gates, all inside ``u_link2``::

    antenna_strict: 28 items, 28 above 220, worst 1561.3

The worst (1,561) is ``hold10336`` (sg13g2_dlygate4sd3_1), whose input is the partition's
``scan_in[1]`` pin with no buffer between. The other two (257.5 and 237.8) are gates inside the
256x16 SRAMs of ``u_marks_a`` and ``u_marks_b``.

The two diodes on ``u_link2``'s ``scan_in[1]`` net (``net4707``) sit at (705.6, 11.3) and
(728.6, 7.6) um, 532 and 551 um from the pin at (853.1, 414.8). The pin faces the 40 um channel
between ``u_link2`` and ``u_link1``, which has no rows, so the diodes placed at the nearest row
point were legalized to the south edge. A query of the final database finds 130 of the 952
partition-edge diodes more than 50 um from every pin and gate of their net, up to 572 um. A trial
that put such diodes in the strip registers' region group (``build/topD``, from the global route
on, script not committed) left the same 130 far away, since the rows are missing, not held; it was
stopped in its ECO. The SRAM gates were not analysed. The same three stood on the GDS of ``jrx-route-11`` (worst 1,628).

``make compare-model-flat`` (model minus flat slack at each partition pin, largest per session)::

    largest setup func/slow: +0.624 ns at u_link0/phy_b[20] (model 1.066, flat 0.442)
    largest hold func/slow: +0.272 ns at u_link2/phy_a[35] (model 0.852, flat 0.581)
    largest setup shift/slow: +0.598 ns at u_link2/ring_in_data[5] (model 35.135, flat 34.537)
    largest hold shift/slow: +0.231 ns at u_link1/scan_in[1] (model 2.017, flat 1.786)
    largest setup func/fast: +0.188 ns at u_link0/ring_in_data[9] (model 5.978, flat 5.790)
    largest hold func/fast: +0.127 ns at u_link2/phy_b[24] (model 0.809, flat 0.681)

The partition's model is optimistic at every large difference. Its setup and hold constraints are
single values, written with undriven inputs, so they hold for sharp edges, while the top drives some
partition pins with slow ones (about 1.1 ns at slow on the worst PHY pin of the earlier databases,
behind an sg13g2_buf_1 on 0.16 to 0.18 pF). Flat timing passes, so the design meets its targets,
but the model alone overstates the setup slack at the partition pins by up to 0.62 ns at slow.
