Top routing 10 (trial): global-route hold margin on the partition inputs only
=============================================================================

A trial of the top's routing and ECO stages of commit ``de4a3b2`` in a scratch build folder
(``build/topX``), from the tree and repair stages of run ``jrx-route-9`` (the same tree, on the final
views of ``jrx_link-route-7``, attempt K), with ``TOP_FINAL_VIEWS`` and ``TOP_LINK_GDS`` set to those
views. It is not a run of the current partition, and not a release: its sign-off judges a top whose
partition views are those of ``jrx_link-route-7``.

Change
------

Global route repaired hold with a 0.2 ns margin on every endpoint. In ``jrx-route-9`` that found 1,243
endpoints (the worst at +0.087 ns), nearly all scan inputs of the mapper's registers, and put 998 hold
buffers in the mapper's rows; setup fell from +0.052 ns after the setup repair to -1.229 ns at the
stage's end. The margin is now 0.05 ns, and the partitions' inputs get 0.15 ns more as hold
uncertainty at their clock pins while the repair runs, since it was a partition input whose hold
fell between global route and extraction (``jrx-route-5``). Setup is also repaired again on the fresh
routes that follow the first repair.

Figures
-------

=========================================  ===============================  ==========================
                                           jrx-route-9                      this trial
=========================================  ===============================  ==========================
hold buffers at global route               998                              0 (no endpoint under margin)
setup after the second repair (ns)         (no second repair)               +0.023
setup / hold at the stage's end (ns)       -1.229 / +0.195                  -0.082 / +0.089
detailed route, markers by pass            15,020 3,858 3,826 39 0          15,073 4,097 3,692 58 0
diode rounds                               two, 0 markers                   two (30 and 7 diodes), 0 markers
sign-off extraction before the ECO (ns)    -1.379 / +0.114                  +0.035 / +0.071
ECO                                        6 markers, stopped               3 cells sized, 6 nets rerouted, 0 markers
ECO's estimate after (ns)                                                   +0.108 / +0.071
=========================================  ===============================  ==========================

Sign-off of the trial's final database and GDS (``signoff run signoff/jrx.toml -D layout=build/topX/jrx
--out build/signoff/jrxX -j 6``), verdict lines as printed::

    PASS  antenna      1 of 1 items passed, 41 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       10 of 10 items passed, 172 s
    PASS  lvs          10 of 10 items passed, 383 s
    PASS  gatesim      24 of 24 items passed, 403 s
    PASS  ir           2 of 2 items passed, 444 s
    PASS  drc          3 of 3 items passed, 830 s
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       11 of 16 items passed, 0 s
    figures: ... cell_area_um2=3.3946e+05 wire_length_um=3.2503e+06 power_mw=229.11 period_ns=7.272
      setup_slack_ns=0.10826 hold_slack_ns=0.012951 ...
    SIGNOFF FAIL jrx (not signed off): 29 passed; failed: record; open: levels; not applicable: frozen, rebuilt, faults

``record`` compares with the figures recorded for ``jrx-route-6``; ``levels`` reads the partition's
run. ``make check-layers`` on the trial's final database::

    ok   layers/signal 0 of 18760 signal nets above Metal5
    FAIL layers/trunk 9 pieces of 35 trunk nets longer than 25 um off Metal5 and TopMetal1: ...
      trunk_north_1_net 394 um on Metal4, ...

The trunk pieces on Metal4 stay open (signoff/pending, ``jrx_clock_trunk_layers``). The flow change
is kept; the top is rebuilt on the next partition views.
