Top routing 11: the top on the final views of jrx_link-route-8
==============================================================

``make top-gds`` from the top's placed database (``build/jrx/5_place.odb``) on the final views of
``jrx_link-route-8``, flow of commit ``0b20e92`` (the global-route hold margin of ``de4a3b2`` and
the ECO of ``0b20e92``), then ``signoff run signoff/jrx.toml --out build/signoff/jrx --record -j 8``
and ``make checks-layout``.

Tree
----

The tree stage's report (``make top-tree``, placement estimate)::

    slow: partition clock pins 1.419 1.444 1.438 1.409 ns
    ok   slow: tap skew 35 ps, limit 150
    ok   slow: all-register skew 514 ps over 2394 top registers and 4 partitions, limit 600
    ok   slow: insertion 3.934 ns, limit 5.1
    fast: partition clock pins 0.583 0.593 0.621 0.628 ns
    ok   fast: tap skew 44 ps, limit 150
    ok   fast: all-register skew 370 ps over 2394 top registers and 4 partitions, limit 600
    ok   fast: insertion 1.849 ns, limit 5.1

Routing
-------

=========================================  ============================================
global route                               0 overflow; setup -0.717 before the repair, +0.042 after;
                                           no hold buffer needed; +0.005 / +0.084 (fast hold) at the end
detailed route, markers by pass            15,248 3,951 3,728 122 10 0; diode rounds 1,050 58 48 0,
                                           97 8 2 0, 51 3 0
left to the ECO                            0 markers, 3 antenna nets
sign-off extraction before the ECO (ns)    setup +0.042, hold +0.087; 1 capacitance pin (0.32 pF
                                           against 0.30 at ``u_strip0.lane_b_data_q[23]``)
=========================================  ============================================

ECO
---

Four attempts, the last in the flow:

1. The ECO of ``de4a3b2``: its electrical repair also buffered 11 nets that break the fanout limit
   only by their diodes (17 buffers), its estimate fell to -0.275 ns before sizing, and some new
   nets were routed on TopMetal1 straight over a partition: 25 markers, among them shorts against
   the partition's obstruction and VSS along 810 um of ``net5318``. Stopped by hand.
2. Such nets held from the repair (12), 2 cells changed: 0 markers, but 2 nets kept their Metal2
   antenna ratio (236 and 610 against 200) through three diode rounds. The router had run 830 and
   680 um of Metal2 up to the gate.
3. Moving those nets' long Metal2 guides to Metal4: the routes came out the same.
4. Gates behind buffers (``wire3775`` sized to sg13g2_buf_16, a new sg13g2_buf_8 before
   ``u_strip3.lane_b_data_q[9]/SCD``): 0 antenna nets, and 2 Metal1 minimum-area markers at the
   sized buffer's old pin, which the ECO session's router kept through the marker moves. A fresh
   session read the same database with 0 markers. With the check in its own session, sign-off of
   that database (trial in ``build/topS``) failed routing and LVS on one open, the net into the
   new buffer; the flow now leaves the antenna buffers' nets to the check's route. Sign-off of the
   trial then passed routing and LVS.

The flow's run (``7_3_eco.log``, ``7_3_eco_check.log``)::

    ECO: 12 nets over the fanout limit by their diodes alone held from the repair
    ECO: 2 cells added or resized
    ECO round 2: wire3775 sized from sg13g2_buf_8 to sg13g2_buf_16 for the antenna rule
    ECO round 2: sg13g2_buf_8 antenna_buffer_2_0 inserted before u_strip3.lane_b_data_q\[9\]$_DFF_PN0_/SCD
    ECO: nets of the antenna buffers left to the check's route: antenna_buffer_net_2_05428 net3772 net4379
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets

The ECO's estimate after its changes: setup +0.140 ns, hold +0.087 ns at fast.

Sign-off
--------

``signoff run signoff/jrx.toml --out build/signoff/jrx --record -j 8`` on the final database and GDS::

    PASS  antenna      1 of 1 items passed, 21 s
    PASS  parasitics   3 of 3 items passed, 44 s
    PASS  slack        36 of 36 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 47 s
    PASS  clocks       10 of 10 items passed, 89 s
    PASS  routing      6 of 6 items passed, 182 s
    PASS  gatesim      24 of 24 items passed, 281 s
    PASS  ir           2 of 2 items passed, 375 s
    PASS  lvs          10 of 10 items passed, 376 s
    PASS  mutants      2 of 2 items passed, 615 s
    PASS  drc          3 of 3 items passed, 756 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail jrx_link: build/signoff/jrx_link/report.json says FAIL [open: ...]
    figures: ... cell_area_um2=3.3943e+05 wire_length_um=3.2544e+06 power_mw=229.03 period_ns=7.272
      setup_slack_ns=0.10448 hold_slack_ns=0.040024 ...
    SIGNOFF OPEN jrx (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

IR drop 0.83% (9.9 mV). The only open item is the partition's own run (``jrx_link-route-8``, one
setup miss of 38 ps).

Own checks
----------

``make checks-layout`` on this run and ``jrx_link-route-8``, verdict lines::

    ok   insertion/slow                 4.262 ns at u_link1/u_read_a/lane_err[1]$_DFF_PN1_/CLK, limit 5.1
    FAIL flop_skew/slow                 0.664 ns over 12666 flops, ... limit 0.6
    ok   tap_skew/slow                  0.126 ns, limit 0.150
    ok   insertion/fast                 1.950 ns at u_link0/u_read_a/lane_err[1]$_DFF_PN1_/CLK, limit 5.1
    ok   flop_skew/fast                 0.409 ns over 12666 flops, ... limit 0.6
    ok   tap_skew/fast                  0.100 ns, limit 0.150
    ok   hold_share/jrx_link 2.99% of the cell area, limit 10%
    ok   hold_share/jrx 0.10% of the cell area, limit 10%
    ok   utilization 54.1%, target 52% within 3 points
    ok   tm2_spacing/jrx 0 places closer than 5 um over 50 um
    ok   layers/signal 0 of 18750 signal nets above Metal5
    FAIL layers/trunk 9 pieces of 35 trunk nets longer than 25 um off Metal5 and TopMetal1: ...
    n/a  clock_slew: no SDC in /work/main/constraints sets set_max_transition -clock_path
    FAIL setup/func/slow                WNS -0.277 ns, TNS -1.361 ns, from phy_lane2[24] to u_link1/phy_word_a[24]$_DFF_PN0_/D
    FAIL port/u_link0/phy/func/slow     hold 0.938 ns at u_link0/phy_a[35], setup -0.179 ns at u_link0/phy_a[24], 80 pins
    FAIL port/u_link1/phy/func/slow     hold 0.876 ns at u_link1/phy_a[35], setup -0.277 ns at u_link1/phy_a[24], 80 pins
    FAIL port/u_link2/phy/func/slow     hold 0.916 ns at u_link2/phy_a[35], setup -0.098 ns at u_link2/phy_a[24], 80 pins
    FAIL port/u_link3/phy/func/slow     hold 0.995 ns at u_link3/phy_a[35], setup -0.193 ns at u_link3/phy_a[16], 80 pins
    ok   hold/shift/fast                WNS 0.040 ns, TNS 0.000 ns, from scan_in[17] to u_mapper.smp_data[109]$_DFF_PN0_/SCD

Every ring hop and every other partition port passes in func and shift at slow and fast, and hold
passes everywhere. The ``-bad`` twins were not rerun on these databases.
