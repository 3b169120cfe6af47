Clean checkout 2: the partition's route left an open net, and the top's grid failed
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ``0f75f81`` with a build folder of
its own, started at 03:27. The commit runs the partition's ECO in two rounds and holds nets across
the SRAM stack during its repair (review row R12); ``make signoff`` now runs every level even when one
before it fails. An earlier start at ``cb3546e`` was stopped after seven minutes, in the partition's
global route, to take those changes.

Partition
---------

===================================  ==============================================================
stage                                figure
===================================  ==============================================================
synthesis to placement               identical databases (md5) to jrx_link-clean-1 and the working
                                     build
tree                                 7,861 cells mirrored; database identical to the stopped start
                                     at ``cb3546e``, different from jrx_link-clean-1 (7,862) and
                                     from the working build (7,861, another md5)
global route, setup before / after   -1.719 / +0.076 ns, hold +0.083 ns at fast (estimate)
repair
detailed route                       03:34 to 04:55 (1 h 21 min), then two diode rounds (17 and 4
                                     nets) to 06:19; 7 markers left to the ECO
sign-off's extraction for the ECO    FAIL: net8988 has partial parasitics at every corner
===================================  ==============================================================

Sign-off's lines (``--only parasitics`` on ``7_2_route``)::

    FAIL  parasitics   0 of 3 items passed, 32 s
            fail slow_1p08V_125C: 1 of 19491 loaded nets have no or partial parasitics (unrouted or open?): net8988

The net runs from ``fanout8993`` in the north band to eight loads, two of them in the south band
across the SRAM stack. An extraction in OpenROAD with the kit's RCX rules, read back into timing,
gives the same: ``report_parasitic_annotation`` lists ``fanout8993/X`` as the one partially
annotated driver, with ``u_regs/_859_/A`` unreached. None of the seven markers names the net, and
the routing stage's own check finds only nets with no wire at all, so the open went on to the ECO's
input, where sign-off's extraction stopped it.

Top
---

With the partition failed, ``make`` went on to the top as it now does. Its synthesis read the
partition's views from the placed database, and its grid stage stopped::

    [WARNING PDN-0232] The grid "partitions - u_link3" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

The floorplan had put u_link3 at 1,479.66 um, 13.44 um off u_link2's supply pattern, where the
working build has 1,466.22 um. The partition's abstract carries a short VDD pin on TopMetal1 over
its SRAM stack (298 to 579 um of its 823 um), which the floorplan and grid stages counted as a strap
of the pattern. The working build's synthesis database held an older abstract without that pin
(18 VDD shapes on TopMetal1, against 19); its later stages read the current one. No run had built
the top's floorplan from a synthesis that read the current abstract.

The own checks ran on what existed: ``check-xprop`` passed on the RTL and the synthesized netlists,
and ``check-scan`` failed on the top, since the top had no database past synthesis (16 of 20 chains
found on the scan stage's netlist).

Fixes
-----

- ``flow/jrx/floorplan.tcl`` and ``flow/jrx/pdn.tcl``: only supply pins across the partition's
  whole width set the pattern (commit ``4b17288``). From the clean clone's top synthesis, u_link3
  goes to 1,466.22 um, 0.000 um off, and the grid stage passes (scratch folder build/topF).
- ``flow/jrx_link/opens.tcl``: after the detailed route and after each ECO round, an extraction
  with the kit's RCX rules in a session of its own lists nets with partial parasitics; their wires
  are taken off and routed again, up to three times, and the stage fails on any left. On this run's
  ``7_2_route`` it lists net8988 and nothing else; on the second ECO round of
  ``jrx_link-clean-1r`` it lists none.

Continuation of the partition (``jrx_link-clean-2c``): SIGNOFF PASS
-------------------------------------------------------------------

The clean clone's partition build folder was copied to a scratch folder (build/linkC2), and the
partition continued from its routed database with the fixes, stage by stage by hand and by
``make LINK_BUILD=...``. This is not a clean run: the open-net search and route ran on the routed
database by hand, the first ECO round ran with the ECO script of ``e13e439`` and the second with that
of ``b036115`` (repair by sizing and pin swaps only, see below).

=============================================  =============================================
step                                           figure
=============================================  =============================================
open-net search on ``7_2_route``               net8988 (flow/jrx_link/opens.tcl)
its route (20 passes, 25 min)                  1 net routed again, markers 7 to 2; the
                                               session saved and ended with exit status 1,
                                               no error in its log
open-net search again                          none
sign-off's extraction, setup / hold at fast    -0.057 / -0.001 ns
ECO round 1                                    270 nets across the stack held (862 cells);
                                               1 fanout buffer, 1 resize, 1 buffer, 1 pin
                                               swap, 6 hold buffers; estimate +0.106 /
                                               +0.064 ns; 108 nets routed again, 0 markers
sign-off's extraction of round 1               +0.052 / +0.062 ns
ECO round 2 (first try)                        stopped: RSZ-0074 in the setup repair
ECO round 2                                    275 nets held (872 cells); 1 resize, 1 pin
                                               swap; estimate +0.080 ns; 4 nets routed
                                               again, 0 markers, 0 antenna nets, no open net
sign-off                                       SIGNOFF PASS: setup +0.100 ns, hold +0.062 ns,
                                               46.33 mW, IR drop 0.098%
=============================================  =============================================

The first try of round 2, with the repair's full move list, stopped in its setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs/_867_/Y' and net 'u_regs/_421_' at grid (781200, 241200): found route to 1 pins, expected 3

A buffering move builds its tree from the global routes. Trials in sessions that stop after the
repair gave the same error after an incremental and after a full global route, and with the
estimator set to placement after either. With ``-sequence "sizeup,swap"``, as the top's ECO uses,
round 2 repaired with one resize and one pin swap, and round 1 on this run's routed database reached
+0.127 ns with two resizes and one swap (against +0.106 ns with buffering). Commit ``b036115`` makes
that the flow.

Sign-off's lines (``signoff run -j 4`` on build/linkC2)::

    PASS  slack        42 of 42 items passed, 204 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  drc          3 of 3 items passed, 1057 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS jrx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are setup_slack_ns=0.10007, hold_slack_ns=0.061967, power_mw=46.328 and
cell_area_um2=3.4066e+05. The picture is ``runs/jrx_link-clean-2c.png``.
