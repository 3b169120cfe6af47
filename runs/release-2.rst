Release 2: release 1.1 on the databases of the closure's final flow
===================================================================

Release 1.1 is commit ``a249ad1``. It follows the end of the closure work on the all-register skew.
That target now has three attempts, and all three are recorded (``jrx-clean-3b``, ``jrx-clean-3c``,
``jrx-clean-3d``). The release takes its databases from the checkout of clone b of clean checkout 3
(record ``clean-3``), continued at ``a38fd18``:

- the partition ``jrx_link-clean-3b``, built by ``make signoff`` from a clean checkout of ``f5b5621``.
  Its inputs have not changed since.
- the top ``jrx-clean-3d``, built by ``make signoff SIGNOFF_FLAGS=--record`` in that checkout at
  ``a38fd18``. It was rebuilt from its first ECO round, on the routed database of
  ``jrx-clean-3b``.

Commit ``a249ad1`` adds only run records and the sign-off figures that ``--record`` wrote, so every
file that built a stage is that commit's.

Release bars
------------

A clean checkout of ``a249ad1`` beside the project's folder, with its build folder linked to that of
``jrx-clean-3d``, ran the release bars at both levels, side by side::

    signoff run signoff/jrx_link.toml --release --out build/signoff/jrx_link.release
    signoff run signoff/jrx.toml --release --out build/signoff/jrx.release

Both compared the locked limits. The ``record`` check compared every figure with
``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          11 of 11 items passed, 327 s
    PASS  drc          3 of 3 items passed, 339 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=15356 die_area_um2=1.1617e+06
      core_area_um2=1.1307e+06 cell_area_um2=3.4051e+05 wire_length_um=1.3543e+06 power_mw=46.351
      period_ns=7.272 setup_slack_ns=0.12688 hold_slack_ns=0.057235 timed_endpoints=15996
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 400 s
    PASS  lvs          10 of 10 items passed, 407 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=14409 die_area_um2=1.238e+07
      core_area_um2=1.2294e+07 cell_area_um2=3.3991e+05 wire_length_um=3.2396e+06 power_mw=227.84
      period_ns=7.272 setup_slack_ns=0.062053 hold_slack_ns=0.020016 timed_endpoints=12813
      exceptions=10 excepted_endpoints=3076 max_delays_ns=7.272
    SIGNOFF PASS jrx: 31 passed; not applicable: frozen, rebuilt, faults

IR drop, from the release runs' reports: 0.82% (9.88 mV) at the top and 0.080% (0.958 mV) in the
partition.

Own checks
----------

``make signoff`` in that checkout (record ``jrx-clean-3d``) ran every own check and its broken-input
twin. Every twin refused its input. Every check passed except two, which are in ``signoff/pending``
and the README:

- the all-register skew, 0.604 ns at slow against 0.6 ns;
- the trunk layers, 8 pieces.

Tap skew is 19 ps at slow and 59 ps at fast, insertion 4.366 ns. Flat timing passes in both modes at
both corners, setup +0.062 ns (func/slow) and hold +0.020 ns (shift/fast).

The commands of ``make top-antenna-strict`` ran by hand on the top's GDS, with the report outside
the build folder::

    antenna_strict: 28 items, 8 above 220, worst 1564.2

The result is the same as on release 1.0's GDS: one gate at (845.71, 414.03) um, counted on four
layers at two points, with the SRAM gates of ``u_link2`` at 208.5 and 201.4.

Hand-off views and the model comparison
---------------------------------------

In the release checkout, ``make handoff`` wrote the 22 views, 243.5 MB, into ``build/handoff``. The
top's files come from ``build/jrx/8_final.odb`` with md5 ``9792ef11f804641f3626c649e55b3eba``, and
``jrx.gds`` has md5 ``bde5c920dd8b8836f249eb402f19d4d2``. The partition's GDS, LEF, netlist and Liberty
have the md5 of ``handoff-release-1``, since the partition is the same. Its SPEF and SDC files differ
only in the date line of their header: the partition's sign-off ran again in ``jrx-clean-3d`` and
``write_sdc`` ran again here. The sessions that wrote the top's models
timed ``func`` at setup 0.062, 2.181 and 2.615 ns and hold 0.276, 0.156 and 0.079 ns at slow, typical
and fast.

``make compare-model-flat`` on these databases, model minus flat::

    largest setup func/slow: +0.637 ns at u_link3/phy_b[1] (model 1.013, flat 0.376)
    largest hold func/slow: +0.278 ns at u_link2/phy_a[11] (model 0.721, flat 0.443)
    largest setup shift/slow: +0.537 ns at u_link2/scan_in[1] (model 20.236, flat 19.699)
    largest hold shift/slow: -0.235 ns at u_link2/scan_in[1] (model 2.587, flat 2.822)
    largest setup func/fast: +0.228 ns at u_link0/ring_in_data[7] (model 5.785, flat 5.557)
    largest hold func/fast: +0.111 ns at u_link2/phy_b[24] (model 0.805, flat 0.693)
    largest setup shift/fast: +0.321 ns at u_link2/scan_in[1] (model 22.096, flat 21.775)
    largest hold shift/fast: -0.160 ns at u_link2/scan_in[1] (model 1.234, flat 1.394)

The differences match release 1.0's to the picosecond at every listed pin. The flat slacks moved by
at most 14 ps, as the ECO changed the taps.
