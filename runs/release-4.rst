Release 4: release 1.3 from one clean run
==========================================

Release 1.3 is commit ``9507e5e``. Its databases come from one ``make signoff`` in a clean checkout of
``6e37c15`` (record ``clean-5``): the partition ``jrx_link-clean-5`` and the top ``jrx-clean-5``, with
nothing held, continued or rebuilt by hand. Commit ``9507e5e`` adds only that run's records, pictures
and sign-off figures to ``6e37c15``, so a clean checkout of it builds the same flow. Release 1.3
replaces release 1.2 (record ``release-3``).

Release bars
------------

A clean checkout of ``9507e5e`` beside the project's folder, with its build folder linked to that of
``clean-5``, ran the release bars at both levels, side by side::

    signoff run signoff/jrx_link.toml --release --out build/signoff/jrx_link.release
    signoff run signoff/jrx.toml --release --out build/signoff/jrx.release

Both compared the locked limits, and the ``record`` check compared every figure with
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 294 s
    PASS  drc          3 of 3 items passed, 299 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=15356 die_area_um2=1.1617e+06
      core_area_um2=1.1307e+06 cell_area_um2=3.4035e+05 wire_length_um=1.3452e+06 power_mw=46.41
      period_ns=7.272 setup_slack_ns=0.074253 hold_slack_ns=0.060756 timed_endpoints=15996
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          10 of 10 items passed, 364 s
    PASS  drc          3 of 3 items passed, 367 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=14409 die_area_um2=1.238e+07
      core_area_um2=1.2294e+07 cell_area_um2=3.4069e+05 wire_length_um=3.2455e+06 power_mw=228.13
      period_ns=7.272 setup_slack_ns=0.13405 hold_slack_ns=0.043546 timed_endpoints=12813
      exceptions=10 excepted_endpoints=3076 max_delays_ns=7.272
    SIGNOFF PASS jrx: 31 passed; not applicable: frozen, rebuilt, faults

IR drop from the release runs' reports: 0.82% (9.90 mV) at the top and 0.097% (1.17 mV) in the
partition.

Own checks
----------

``make signoff`` in the clean checkout (record ``clean-5``) ran every own check and its broken-input
twin. Every twin refused its input, and every check passed except the trunk layers (9 pieces), which
are in ``signoff/pending`` after three attempts. All-register skew was 0.341 ns at slow and 0.302 ns
at fast, tap skew 35 and 69 ps, and insertion 4.109 ns. Flat timing passed with setup +0.062 ns and
hold +0.044 ns. The stricter antenna deck finds three gates above 220 on the top's GDS, worst 271.4,
all inside ``u_link2``'s 256x16 SRAMs (record ``clean-5``).

Hand-off views and the model comparison
---------------------------------------

In the release checkout, ``make handoff`` wrote 22 views, 243.8 MB, into ``build/handoff``. They come
from ``jrx-clean-5`` and ``jrx_link-clean-5``, and ``jrx.gds`` has md5
``df7ed3f1dedcc65a39f0da91eaeb93a3``. The sessions that wrote the top's models timed ``func``:

- setup 0.134, 1.983 and 2.600 ns at slow, typical and fast;
- hold 0.248, 0.137 and 0.066 ns.

``make compare-model-flat`` on these databases, model minus flat::

    largest setup func/slow: +0.670 ns at u_link3/phy_b[0] (model 0.740, flat 0.070)
    largest hold func/slow: -0.284 ns at u_link1/phy_a[33] (model 1.670, flat 1.954)
    largest setup shift/slow: +0.557 ns at u_link2/scan_in[2] (model 19.972, flat 19.414)
    largest hold shift/slow: -0.241 ns at u_link2/ring_in_data[3] (model 3.306, flat 3.547)
    largest setup func/fast: +0.198 ns at u_link0/ring_in_data[4] (model 5.881, flat 5.683)
    largest hold func/fast: +0.127 ns at u_link2/phy_b[0] (model 1.001, flat 0.874)
    largest setup shift/fast: +0.198 ns at u_link0/ring_in_data[4] (model 38.609, flat 38.411)
    largest hold shift/fast: +0.092 ns at u_link3/ring_in_data[8] (model 1.545, flat 1.452)

Every table has 0 pin sides untimed. The model overstates setup slack at the partition pins by up to
0.670 ns at slow (0.607 ns on release 1.2) and hold slack by up to 0.127 ns at fast; at slow its
largest hold difference is pessimistic. The causes that run ``jrx_link-model-1`` found are
unchanged in the flow; why the setup figure grew by 63 ps on this layout was not traced.
