Release 1: the release bars on the clean checkout's databases
=============================================================

Release 1.0 is commit ``e80e95a``. Its databases are those of clone b of clean checkout 3 (record
``clean-3``): the partition ``jrx_link-clean-3b``, built by ``make signoff`` from a clean checkout
of ``f5b5621``, and the top ``jrx-clean-3b``, built in the same checkout and continued from its
routed database at ``6771311`` and ``1924059`` after its ECO found two faults of the flow. Commit
``e80e95a`` adds only the run records and the sign-off figures that ``--record`` wrote, so every
file that built a stage is that commit's.

A second clean checkout of ``e80e95a`` beside the project's folder, with its build folder linked to
that of clone b, ran the release bars at both levels, side by side::

    signoff run signoff/jrx_link.toml --release --out build/signoff/jrx_link.release
    signoff run signoff/jrx.toml --release --out build/signoff/jrx.release

Both compared the locked limits, and the ``record`` check compared every figure with
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 352 s
    PASS  lvs          11 of 11 items passed, 367 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=15356 die_area_um2=1.1617e+06
      core_area_um2=1.1307e+06 cell_area_um2=3.4051e+05 wire_length_um=1.3543e+06 power_mw=46.351
      period_ns=7.272 setup_slack_ns=0.12688 hold_slack_ns=0.057235 timed_endpoints=15996
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 434 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=14409 die_area_um2=1.238e+07
      core_area_um2=1.2294e+07 cell_area_um2=3.398e+05 wire_length_um=3.2396e+06 power_mw=227.79
      period_ns=7.272 setup_slack_ns=0.06204 hold_slack_ns=0.020342 timed_endpoints=12813
      exceptions=10 excepted_endpoints=3076 max_delays_ns=7.272
    SIGNOFF PASS jrx: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

``make signoff-checks`` in clone b at ``1924059`` ran every own check and its broken-input twin.
Every check passed except two, and every broken-input twin refused its input, the flat-timing
twin last (``refused as expected: FAIL port/u_link1/release/func/slow ... setup -6.106 ns at
u_link1/rel_strobe``)::

    LATENCY PASS: 7 cycles on every lane
    SCAN PASS: 20 chains, 1990 shift cycles
    ok   insertion/slow                 4.367 ns at u_link0/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK, limit 5.1
    FAIL flop_skew/slow                 0.609 ns over 12666 flops, u_link1/u_lane_b/u_align/symbols[12]$_DFF_PN0_/CLK at 3.758 to u_link0/u_lane_a/u_align/window_q[43]$_DFF_PN0_/CLK at 4.367, limit 0.6
    ok   tap_skew/slow                  0.030 ns, limit 0.150
    ok   flop_skew/fast                 0.379 ns over 12666 flops, ..., limit 0.6
    ok   tap_skew/fast                  0.076 ns, limit 0.150
    ok   hold_share/jrx_link 3.04% of the cell area, limit 10%
    ok   hold_share/jrx 0.12% of the cell area, limit 10%
    ok   utilization 54.1%, target 52% within 3 points
    ok   layers/signal 0 of 18780 signal nets above Metal5
    FAIL layers/trunk 7 pieces of 39 trunk nets longer than 25 um off Metal5 and TopMetal1: clk_root_net 129 um on Metal4, ...
    ok   setup/func/slow                WNS 0.062 ns, TNS 0.000 ns, from u_top_regs.lane_mask[5]$_DFF_PN1_/Q to u_release.gap_ref[46]$_DFFE_PN0P_/D
    ok   hold/shift/fast                WNS 0.020 ns, TNS 0.000 ns, from scan_in[17] to u_mapper.middle[170]$_DFF_PN1_/SCD

The clock-slew check reports n/a, since no SDC sets a clock-path transition limit; sign-off's
``clocks`` check judges the clock slew instead. Both misses are in ``signoff/pending`` and the
README. The all-flop skew misses by 9 ps. This layout's partition spreads its own registers over
0.481 ns at slow, and the tap trim balances the partition clock pins, not their registers'
extremes.

The commands of ``make top-antenna-strict`` ran by hand on the top's GDS (10 minutes), since the
target would have been started beside the running checks in the same build folder::

    antenna_strict: 28 items, 8 above 220, worst 1564.2

The eight items are one gate, counted on four layers at two points, at (845.71, 414.03) um.

Not run on the release databases: ``make compare-model-flat`` and ``make handoff``. The hand-off
views in the build folder are those the flow wrote (partition views in
``build/jrx_link/views/final``, top GDS ``build/jrx/8_final.gds``).
