Clean checkout 5: both levels from synthesis at one commit, with the partition's balance stage
============================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ``6e37c15``, with a build folder
of its own, from 21:38 to 00:40. The commit adds two changes to the flow of release 1.2:

- the partition's tree stage balances the gated branches and the earliest registers after the tree
  builder (``flow/jrx_link/cts_balance.tcl``, record ``jrx_link-tree-1``);
- the top's global route stage repairs the last fresh routes before their diodes (record
  ``jrx-groute-1``).

Clean checkout 4 (record ``clean-4``), of ``5e6dea3``, ran beside it on the same machine. Nothing
was held, continued or rebuilt by hand: every database of this record comes from the one run.

Partition, ``jrx_link-clean-5``
--------------------------------

Synthesis to placement gave the database of clean checkout 4 (md5 of ``5_2_place.odb`` equal).

=======================================  ======================================================
stage                                    jrx_link-clean-5
=======================================  ======================================================
tree stage, balance                      buffer beside lane a's gate (312 um net), four
                                         sg13g2_buf_16 ahead of it, one ahead of lane b's gate,
                                         one sg13g2_buf_2 ahead of one early register
register window at slow, estimate        0.279 ns (0.410 ns without the balance)
tree stage, setup / hold                 +0.112 ns / +0.212 ns slow, +0.074 ns fast
global route, setup before / after       -0.704 / +0.014 ns, hold +0.080 ns at fast
repair
detailed route                           21:44 to 22:44, 1 marker left to the ECO; no open net
sign-off's extraction of the route       -0.216 ns
extraction after ECO round 1             +0.089 ns
sign-off                                 **SIGNOFF PASS**
setup / hold (extracted)                 +0.074 / +0.061 ns
power, IR drop                           46.41 mW, 0.097% (1.17 mV)
register window at slow, extraction      **0.313 ns** (2.478 to 2.791 ns; 0.569 and 0.578 ns on
                                         the partitions of releases 1.2 and 1.1)
=======================================  ======================================================

Sign-off's lines::

    figures: bench_sample_bits_per_cycle=256 synth_cells=15356 die_area_um2=1.1617e+06
      core_area_um2=1.1307e+06 cell_area_um2=3.4035e+05 wire_length_um=1.3452e+06 power_mw=46.41
      period_ns=7.272 setup_slack_ns=0.074253 hold_slack_ns=0.060756 timed_endpoints=15996 ...
    SIGNOFF PASS jrx_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, since the locked limits are not
found there; the release run compares them (record ``release-4``).

Top, ``jrx-clean-5``
---------------------

Built on that partition's final views, from synthesis at 23:34 to the final database at 00:14.

=======================================  ======================================================
stage                                    jrx-clean-5
=======================================  ======================================================
global route, worst setup slack          -1.197 ns on the first routes; -0.015 ns after the
(estimate)                               repairs; -0.294 ns on the last fresh routes;
                                         **-0.013 ns** at the stage's end (-1.938 ns on
                                         jrx-clean-3e, release 1.2, without the last repair)
partition-edge diodes                    818, then 141 and 149 for the repairs' new nets
detailed route                           0 markers, 1 antenna net left to the ECO; setup
                                         +0.073 ns on the flow's estimate
sign-off's extraction of the route       -0.099 ns setup, +0.066 ns hold (-0.558 ns on
                                         jrx-clean-3b, release 1.0)
ECO round 1                              all-register skew 0.409 ns at the input, trim expected
                                         0.323 ns; 0 markers, 0 antenna nets
extraction after round 1                 -0.120 ns setup; all-register skew 0.341 ns
ECO round 2                              0 markers, 0 antenna nets; trim expected 0.330 ns
sign-off                                 **SIGNOFF PASS**
setup / hold (extracted)                 +0.134 / +0.044 ns
power, IR drop                           228.13 mW, 0.82% (9.90 mV)
=======================================  ======================================================

Sign-off's lines::

    figures: bench_sample_bits_per_cycle=256 synth_cells=14409 die_area_um2=1.238e+07
      core_area_um2=1.2294e+07 cell_area_um2=3.4069e+05 wire_length_um=3.2455e+06 power_mw=228.13
      period_ns=7.272 setup_slack_ns=0.13405 hold_slack_ns=0.043546 timed_endpoints=12813
      exceptions=10 excepted_endpoints=3076 max_delays_ns=7.272
    SIGNOFF PASS jrx: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The global route now ends within 13 ps of setup on its estimate, and the ECO's rounds take the
extracted setup from -0.099 ns (and -0.120 ns after round 1) to +0.134 ns.

Own checks
----------

``make signoff-checks`` ran every own check and its broken-input twin; every twin was refused for
its input. Every check passed except the trunk layers:

- all-register skew **0.341 ns** at slow (``u_strip3.lane_a_data_q[4]`` at 3.768 ns to
  ``u_link1/u_lane_a/u_align/window_q[43]`` at 4.109 ns) and 0.302 ns at fast, limit 0.6 ns
  (0.593 ns on release 1.2, 0.604 ns on release 1.1);
- tap skew 35 ps at slow and 69 ps at fast, limit 150 ps; insertion 4.109 ns at slow, limit 5.1 ns;
- flat timing in func and shift at slow and fast, every ring hop and partition port: 0 failed;
- utilization 54.1%, channels, hold share (2.88% and 0.14%), TopMetal2 spacing, signal layers,
  scan shift (2,568 and 12,666 flip-flops on the chains), strobe, latency (7 cycles on every lane),
  unknown outputs after reset;
- **trunk layers: FAIL**, 9 pieces of 36 trunk nets off Metal5 and TopMetal1 (``trunk_east_3_net``
  26 um, ``clk_root_net`` 160, 116 and 46 um, ``trunk_east_2_net`` 42 um, ``trunk_east_7_net``
  60 um, ``trunk_north_1_net`` 158 and 401 um on Metal4, ``tap_u_link2_net`` 140 um on Metal2);
- clock slew: n/a, since no SDC sets a clock-path transition.

``make signoff`` therefore ended with ``signoff: failed: signoff-checks``; the trunk layers are in
``signoff/pending`` after three attempts.

The commands of ``make top-antenna-strict`` ran by hand on the top's GDS, with the report outside the
build folder::

    antenna_strict: 40 items, 30 above 220, worst 271.4

The items above 220 are three gates, each reported at two points on five layers: 271.4 at
(501.17, 523.83) um, 249.8 at (450.17, 528.49) um and 228.1 at (461.39, 536.89) um. All three lie
inside ``u_link2``'s 256x16 SRAMs (placed R270 at (30.24, 29.82) um; in the partition's own
coordinates the points fall in ``u_marks_a/u_ram`` and ``u_marks_b/u_ram``), whose kit view gives
their inputs a gate area and no diode, as the two gates of releases 1.0 and 1.1 did. The scan input gate at (845.71, 426.03) um, 1,572.9 on
release 1.2's GDS, is no longer among them.
