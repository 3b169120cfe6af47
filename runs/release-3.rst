Release 3: release 1.2 on clone a's layout
==========================================

Release 1.2 is commit ``28000c7``. Its databases come from clone a of clean checkout 3 (record
``clean-3``):

- the partition ``jrx_link-clean-3a``, built by ``make signoff`` from a clean checkout of ``f5b5621``;
- the top ``jrx-clean-3e``, continued from its routed database by ``make signoff`` at ``5e09aac``
  (record ``jrx-clean-3e``), then ``signoff run --record`` at both levels.

Among the files that build a stage, only the top's ECO script, its make rule and the window script
have changed since ``f5b5621``, so every other stage is that commit's. Commit ``28000c7`` adds only records, pictures and
the sign-off figures. Release 1.2 replaces release 1.1 (record ``release-2``). On clone b's layout,
release 1.1 missed the all-register skew by 4 ps. On this layout the same flow meets it.

Release bars
------------

A clean checkout of ``28000c7`` beside the project's folder, with its build folder linked to that of
``jrx-clean-3e``, ran the release bars at both levels, side by side::

    signoff run signoff/jrx_link.toml --release --out build/signoff/jrx_link.release
    signoff run signoff/jrx.toml --release --out build/signoff/jrx.release

Both compared the locked limits, and the ``record`` check compared every figure with
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 276 s
    PASS  drc          3 of 3 items passed, 293 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=15356 die_area_um2=1.1617e+06
      core_area_um2=1.1307e+06 cell_area_um2=3.4074e+05 wire_length_um=1.3583e+06 power_mw=46.351
      period_ns=7.272 setup_slack_ns=0.13377 hold_slack_ns=0.059882 timed_endpoints=15996
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 363 s
    PASS  drc          3 of 3 items passed, 364 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=14409 die_area_um2=1.238e+07
      core_area_um2=1.2294e+07 cell_area_um2=3.4e+05 wire_length_um=3.2492e+06 power_mw=227.9
      period_ns=7.272 setup_slack_ns=0.053888 hold_slack_ns=0.065727 timed_endpoints=12813
      exceptions=10 excepted_endpoints=3076 max_delays_ns=7.272
    SIGNOFF PASS jrx: 31 passed; not applicable: frozen, rebuilt, faults

IR drop from the release runs' reports: 0.82% (9.89 mV) at the top and 0.098% (1.18 mV) in the
partition.

Own checks
----------

``make signoff`` at ``5e09aac`` (record ``jrx-clean-3e``) ran every own check and its broken-input
twin. Every twin refused its input, and every check passed except the trunk layers (11 pieces),
which are in ``signoff/pending`` after three attempts. All-register skew was 0.593 ns at slow,
tap skew 33 and 57 ps, and insertion 4.349 ns. Flat timing passed with setup +0.054 ns and hold
+0.060 ns.

The commands of ``make top-antenna-strict`` ran by hand on the top's GDS, with the report outside the
build folder::

    antenna_strict: 60 items, 44 above 220, worst 1572.9

The items above 220 are five gates:

- 1,572.9 at (845.71, 426.03) um;
- 767.0 at (841.72, 411.63) um;
- 249.4, 241.8 and 228.3, at (450.17, 523.83), (501.17, 523.83) and (941.42, 323.65) um.

Releases 1.0 and 1.1 had one gate, 1,564.2 at (845.71, 414.03) um, at the same spot as the worst
here.

Hand-off views and the model comparison
---------------------------------------

In the release checkout, ``make handoff`` wrote 22 views, 243.8 MB, into ``build/handoff``. They come
from ``jrx-clean-3e`` and ``jrx_link-clean-3a``, and ``jrx.gds`` has md5
``246e60ffde11b6b40da673e5129d4526``. The sessions that wrote the top's models timed ``func``:

- setup 0.054, 2.213 and 2.582 ns at slow, typical and fast;
- hold 0.261, 0.143 and 0.070 ns.

``make compare-model-flat`` on these databases, model minus flat::

    largest setup func/slow: +0.607 ns at u_link3/phy_b[20] (model 1.063, flat 0.456)
    largest hold func/slow: +0.287 ns at u_link2/phy_a[11] (model 0.747, flat 0.461)
    largest setup shift/slow: +0.510 ns at u_link2/scan_in[2] (model 20.167, flat 19.657)
    largest hold shift/slow: +0.214 ns at u_link3/scan_in[1] (model 2.671, flat 2.457)
    largest setup func/fast: +0.178 ns at u_link1/rel_enable (model 6.225, flat 6.047)
    largest hold func/fast: +0.115 ns at u_link2/phy_b[24] (model 0.640, flat 0.525)
    largest setup shift/fast: +0.178 ns at u_link1/rel_enable (model 38.953, flat 38.775)
    largest hold shift/fast: +0.090 ns at u_link3/lane_b_data[14] (model 1.207, flat 1.117)
