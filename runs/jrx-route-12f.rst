Top routing 12f: the top from a clean synthesis on the continued clean partition (trial)
========================================================================================

A trial of the top's flow with the grid fix (``4b17288``) from the clean clone's top synthesis of
``jrx_link-clean-2`` (scratch folder build/topF): floorplan, scan, grid and placement on that
synthesis, then ``make BUILD=build/topF TOP_FINAL_VIEWS=... top-gds`` on the final views of the
continued partition ``jrx_link-clean-2c``. The top's flow is otherwise that of ``3fd4126``. Sign-off
ran with ``--only parasitics,slack,electrical,clocks,routing,antenna``, since the top's sign-off
configuration names the working partition's GDS, which does not belong to these views; DRC, LVS
and the rest were not run.

=============================================  ======================================
stage                                          figure
=============================================  ======================================
floorplan                                      u_link3 at 1,466.22 um, 0.000 um off the
                                               supply pattern; grid stage passes
tree estimate, slow / fast                     taps 35 / 35 ps, all-register skew
                                               502 / 351 ps, insertion 3.927 / 1.829 ns
global route, setup: after routing, after     -1.277, -0.086 (after the repair of
the repair, at the stage's end                 design), -0.035 ns (estimate)
ECO round 1: tap spread slow, before / after   0.103 / 0.009 ns
extraction of round 1, setup                   +0.040 ns
ECO round 2: tap spread slow, before / after   0.035 / 0.009 ns
each round's check route                       0 markers, 0 unrouted, 0 antenna nets
sign-off setup / hold                          +0.150 / +0.019 ns
=============================================  ======================================

Sign-off's lines::

    PASS  antenna      1 of 1 items passed, 19 s
    PASS  electrical   19 of 19 items passed, 41 s
    PASS  parasitics   3 of 3 items passed, 41 s
    PASS  slack        36 of 36 items passed, 42 s
    PASS  routing      6 of 6 items passed, 81 s
    PASS  clocks       10 of 10 items passed, 89 s
    SIGNOFF PARTIAL jrx (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, power, ir, drc, lvs, corners, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
