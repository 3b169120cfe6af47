Top routing 8: diodes on the final guides, leftovers to the ECO, trunks held
===========================================================================

Trial H repeats the routing stage of ``jrx-route-7`` (trial 7f) on the same placement and tree,
which were built on the partition views of ``jrx_link-route-4``, with two changes to the stage.
Trial T2 holds the clock trunks as special wires ahead of the signal route on that placement.

Trial H: diodes on the final guides
-----------------------------------

In 7f the routing stage placed its diodes on the guides of the repair's incremental route, and then
routed every net afresh, so that no signal kept a TopMetal1 guide. The fresh route took its own
paths, and the diodes no longer covered them::

    [INFO ANT-0002] Found 90 net violations.        (global route, after the fresh route)
    antenna_detail_1: 101 nets                      (after the detailed route)

The diode round after the detailed route then spent twenty minutes a pass in the router's
stubborn-tile passes at 58 markers, and the trial was stopped. The stage now repairs antennas on
the final guides as well (``flow/jrx/route.tcl``):

===========================================  ==========  =========
figure                                       7f          H
===========================================  ==========  =========
antenna nets after the last global route     90          3
antenna nets after the detailed route        101         19
diode rounds: antenna nets after round 1-3   stalled     3, 3, 2
markers at the end of the stage              stopped     2
setup / hold at global route (ns)            -0.064 /    +0.021 /
                                             +0.151      +0.151
===========================================  ==========  =========

Two findings from the rounds went into the stage and into the ECO:

- Three nets kept their ratio through two diode rounds (``net3405``, ``strip_a_data[28]``,
  ``net2361``). Their violations are on Metal2 and Metal5, and the legalizer put each diode where
  the router joined it above the violating layer. From the second round on the repair may use a
  jumper as well as a diode.
- One Metal5 spacing marker beside a VDD strap (``net3457``, a repeater net of 770 um to the
  mapper) stayed through three clean-up attempts of five passes each. Routed again with twenty
  passes in a separate session, the marker cleared in the fourth (stubborn-tile) pass::

      [INFO DRT-0195] Start 4th stubborn tiles iteration.
      [INFO DRT-0199]   Number of violations = 0.

  The last clean-up attempt now runs twenty passes.

Markers and antenna nets that the routing stage leaves now go on to the ECO stage, whose own
rounds fail on any that remain. The ECO on trial H's routed database read sign-off's extraction at
setup +0.062 ns and hold +0.140 ns before any repair (worst of 4 setup endpoints under its 0.1 ns
margin). That run was the older ECO script and was stopped in its third round with the same two
markers, before the change above.

Trial T2: trunks held on Metal5 and TopMetal1
---------------------------------------------

``make top-trunk`` routes the clock trunks on Metal5 and TopMetal1 and holds them as special wires
through the signal route. In trial 7a, with the strip registers held in regions, the strip over
``u_link1`` overflowed. On 7f's placement, which keeps them as placed:

==================================  =========================================
trunk wire by layer                 Metal4 883 um, Metal5 10,702, TopMetal1 4,294
global route overflow               0
antenna nets at global route        2
setup / hold at global route (ns)   -0.231 / +0.192
==================================  =========================================

The trunk stage stays optional (``TOP_ROUTE_INPUT=6_3_trunk``), and the next run builds both
variants from one tree.

Main run: the top on S2, through the ECO
-----------------------------------------

The top is placed again on the pins of the partition rebuilt with S2 (``jrx_link-route-6``). The
partition's detailed route had not finished, so the tree and every later stage use views written
from that partition's tree-stage database (``6_cts``, one corner per session), passed to make as
``TOP_FINAL_VIEWS``. Its pins are the final ones, since the partition places its pins at global
placement. The top's earlier placement had used the views of the pre-S1 partition, which make kept
because only missing views are rebuilt for the top, and the pins had moved.

.. image:: jrx-route-8.png

Tree estimate at placement, from ``make top-tree``::

    ok   slow: tap skew 34 ps, limit 150
    FAIL slow: all-register skew 741 ps over 2394 top registers and 4 partitions, limit 600
    ok   slow: insertion 4.217 ns, limit 5.1
    ok   fast: tap skew 45 ps, limit 150
    ok   fast: all-register skew 528 ps over 2394 top registers and 4 partitions, limit 600

The first global route gave seven repeater nets TopMetal1 guides straight over ``u_link0``, and the
detailed router stood at 83 shorts on the partition's edges after twelve passes. The repair at the
tree stage had put repeaters of strip-to-mapper nets on the straight line, and the legalizer had
dropped them in the rows south of the partition, on the far side from their drivers in the strip.
Two guards did not change those seven nets (the clock range held to Metal5 while the diodes go in,
and a reroute of TopMetal1 nets with both ranges held to Metal5, also with TopMetal1 derated by 0.8
and 0.95 in trials V80 and V95). Moving those buffers along their rows past the partition's end did:

========================================  ===============  ==================
figure                                    first route      repeaters moved
========================================  ===============  ==================
repeaters moved round a partition         0                36
signal nets with TopMetal1 guides         7                0
setup / hold at global route (ns)         -0.632 / +0.196  -0.025 / +0.195
detailed route, markers by pass           83 after 12      15,069 3,869 3,816
                                          (stopped)        46 3 3 0
antenna nets after the detailed route     --               24
diode rounds, markers left                --               9, and 1 antenna net
========================================  ===============  ==================

The ECO routed the nine marker nets again with its own changes. It read sign-off's extraction at
setup +0.027 ns and hold +0.142 ns, resized one cell, and ended with 0 markers, 0 unrouted nets and
0 antenna nets::

    ECO round 1: 1 antenna nets, signal nets on TopMetal1:
    ECO round 2: 0 antenna nets, signal nets on TopMetal1:
    ECO: 0 markers, 0 unrouted nets , 0 antenna nets, signal nets on TopMetal1:

Sign-off on the final database, every check but drc and lvs, whose GDS needs the partition's final
layout (``signoff run signoff/jrx.toml --only ...``, flow at commit ``cc298e0``):

=====================  =============================================  =====================
check                  jrx-route-6 (before S1)                        jrx-route-8
=====================  =============================================  =====================
slack                  setup -1.486 ns                                setup +0.175 ns,
                                                                      hold +0.123 ns (fast)
electrical             10 slew, 13 capacitance pins                   pass
antenna                110 nets                                       pass
clocks, routing, grid  pass                                           pass
power, ir              pass                                           pass (224.4 mW,
                                                                      0.82% drop)
=====================  =============================================  =====================

The slack check reads the partition through its Liberty views, here those of its tree stage, not
of its final database. The run does not stand for the top's sign-off, which needs the partition's
final views, GDS and its own passing run.

``make check-layers`` on the final database::

    FAIL layers/trunk 13 pieces of 35 trunk nets longer than 25 um off Metal5 and TopMetal1:
    trunk_east_3_net 65 um on Metal4, ..., clk_root_net 173 um on Metal4, ...,
    trunk_north_1_net 277 um on Metal2, ...

Not run on this database: drc, lvs, ``make check-clock-tree`` and the flat timing, which all need the
partition's final database.

Variant T: trunks held, on the same tree
----------------------------------------

The main run's tree database went through the trunk stage and the same routing stage, by hand with
the stage scripts (``build/jrxT``):

==========================================  ==================================
trunk wire by layer                         Metal4 1,181 um, Metal5 11,704,
                                            TopMetal1 4,182
repeaters moved round a partition           36
signal nets with TopMetal1 guides           1 (``u_strip2.lane_b_data[19]``),
                                            moved to Metal4
setup / hold at global route (ns)           +0.033 / +0.192
detailed route, markers by pass             15,120 3,791 3,743 83 2 2 0
antenna nets after the detailed route       24
==========================================  ==================================

OpenROAD then crashed in the first diode round, in the detailed router's data preparation right
after the fill cells went in (``Signal 11 received``, then ``corrupted size vs. prev_size``), and
the session hung until it was stopped. The stage saves no database before its diode rounds, so the
variant has no routed database, and the trunk layers stay open with the main run's figure.
