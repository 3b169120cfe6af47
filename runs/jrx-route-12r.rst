Top routing 12r: the top flow on another partition result (trial)
=================================================================

A trial of the top's flow on partition views other than those it was closed on. ``make BUILD=build/topR2
TOP_FINAL_VIEWS=... top-gds`` ran from the placed database of ``jrx-route-12`` (copied) on the final
views of the partition trial ``jrx_link-clean-1r``, whose tree and routes differ from
``jrx_link-route-10``. The top's flow is that of ``3fd4126``, unchanged at ``0f75f81``. Sign-off ran
with ``--only parasitics,slack,electrical,clocks,routing,antenna``, since the top's sign-off
configuration names the working partition's GDS, which does not belong to these views; DRC, LVS and
the rest were not run.

=============================================  ======================================
stage                                          figure
=============================================  ======================================
tree estimate, slow / fast                     taps 34 / 44 ps, all-register skew
                                               494 / 285 ps, insertion 3.920 / 1.764 ns
global route, setup: after routing, after     -0.554, +0.005, -1.247 ns (estimate;
the repair, at the stage's end                 jrx-route-12: -0.714, +0.027, -0.697)
detailed route                                 0 markers, 1 antenna net to the ECO
extraction of the detailed route, setup        -1.137 ns
ECO round 1: tap spread slow, before / after   0.113 / 0.027 ns
extraction of round 1, setup                   +0.010 ns
ECO round 2: tap spread slow, before / after   0.071 / 0.024 ns
ECO round 2 estimate, setup                    +0.178 ns
each round's check route                       0 markers, 0 unrouted, 0 antenna nets
sign-off setup / hold                          +0.178 / +0.026 ns
=============================================  ======================================

Sign-off's lines::

    PASS  antenna      1 of 1 items passed, 21 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  electrical   19 of 19 items passed, 84 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  routing      6 of 6 items passed, 84 s
    PASS  clocks       10 of 10 items passed, 141 s
    SIGNOFF PARTIAL jrx (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, drc, lvs, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The top's two ECO rounds took the routed top from -1.137 ns to sign-off's +0.178 ns on these views.
As in ``jrx-route-12``, the global route stage ends well below zero: after its timing repair it
read +0.005 ns, and the fanout repair and partition-edge diodes that follow (15 buffers, 143 and
more diodes) took it to -1.247 ns on the flow's estimate. Detailed routing therefore starts with
timing not met, and the ECO is the closure step, not a touch-up.
