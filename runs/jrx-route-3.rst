Top routing 3: TopMetal1 tracks at a legal pitch
================================================

This run takes the tree and repair of ``jrx-cts-3`` (``build/jrx/6_2_cts.odb``, 16 mapper sources)
through global and detailed routing again, with the TopMetal1 tracks moved to twice the kit's
pitch. Everything else in ``flow/jrx/route.tcl`` is as in ``jrx-route-2``.

Cause
-----

The technology LEF gives TopMetal1 a width of 1.64 um, a spacing of 1.64 um and a pitch of
2.28 um::

    LAYER TopMetal1
      DIRECTION     VERTICAL ;
      PITCH         2.28 ;
      WIDTH         1.64 ;
      SPACING 1.64 ;

and the floorplan made its TopMetal1 tracks at that pitch (``make_tracks TopMetal1 -x_pitch 2.28
-y_pitch 2.28``, first tracks at 1.46, 3.74 and 6.02 um in the database). Two wires of minimum
width on neighbouring tracks are 0.64 um apart, so only every second track can ever be used. The
global router still counted every track (695,254 on TopMetal1), and the detailed router started
with spacing, width and short markers on TopMetal1, on TopVia1 and on the Metal5 below. On the
current placement its first pass ended with::

    Viol/Layer      Metal2 ... Metal5 To..a1 To..l1
    Metal Spacing     4595 ...    417      0    205
    Min Width            0 ...      0      0    151
    Short            12164 ...   3112    290    331

No marker file of those runs was kept, since the router wrote its markers every five iterations
only.

Fix
---

``flow/jrx/floorplan.tcl`` now makes the TopMetal1 tracks at 4.56 um from the same offset, which
keeps every second track of the old grid. Pitch 4.56 um clears the 3.28 um of width plus spacing.
No pin of the top is on TopMetal1, and placement and the tree do not read the TopMetal1 tracks, so
the run took a copy of ``6_2_cts.odb`` with its TopMetal1 grid rebuilt by the same
``make_tracks`` line in place of the rebuild from the floorplan. The detailed step now writes its
markers after every iteration.

Signal nets on TopMetal1
------------------------

With half the tracks, the global router gave TopMetal1 to 2 signal nets, against 30 before. Both
were rerouted by the incremental pass after repair: ``net7722`` is the output of a buffer that
``repair_design`` inserted (``wire7726``), and ``_07448_`` drives two fanout buffers. No setting of
this OpenROAD limits one net's layers (``set_routing_layers`` takes one signal and one clock range,
and a non-default rule carries no layer range). Two experiments showed where the climb comes from:

=====================================================  ============  ==================
global route                                           signal nets   antenna violations
                                                       on TopMetal1  after the stage
=====================================================  ============  ==================
flow as committed (repair incremental, diodes)         2             0
full route again after the diodes                      0             82 nets
full route after repair, then the diodes               1             0
=====================================================  ============  ==================

A full route keeps every signal on Metal2 to Metal5, so the range itself is honoured, and each
incremental pass lifts a net or two. Routing once more after the diodes broke the antenna rule on
82 nets and read -0.202 ns of setup slack. Routing once more before them left one net, which the
antenna repair lifted in its own incremental pass. Neither was kept, and the two nets are open.

Results
-------

With the adjustments of ``jrx-route-2``, global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal5          510267         99049           19.41%             0 /  0 /  0
    TopMetal1       347627          2021            0.58%             0 /  0 /  0

Repair on the global routes reached +0.051 ns, but the slow corner read -0.103 ns at the end of
the stage (TNS -0.228 ns, three ``u_mapper.middle`` registers), against -0.049 ns in
``jrx-route-2``. That figure is taken after the repaired nets were routed again and the diodes
were added. Hold at the fast corner was +0.083 ns. All of these are estimates on global routes.

Detailed routing ran on 4 threads with the stage's settings (fill, then up to 30 iterations). The
TopMetal1 and TopVia1 markers were mostly gone from the first pass and all but six from the second::

    [INFO DRT-0199]   Number of violations = 30813.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
    Metal Spacing        0      0   4417      0    117      0    174      0    305      0     52
    Min Width            0      0      0      0      0      0      0      0      0      0     33
    Short                0     41  12399     77   4084      2    359     28   2408     33     46

    [INFO DRT-0199]   Number of violations = 19784.
    Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5 To..l1
    Metal Spacing     4632      0    110    123      0     35      6
    Short            11950      1   1918    404      1    604      0

The six left on TopMetal1 are clock leaf nets of the east region beside a VDD strap at x = 4,069
um. The rest do not come from the tracks. Of the 14,908 markers in the file of the second pass,
12,938 lie in the east region (x above 3,644 um, y below 1,074 um), where the mapper is placed,
11,361 of them on Metal2. Most Metal5 markers (224 of 324) lie in the south strip between x = 2,000 and 3,600
um, where every lane bus runs east on Metal3 and Metal5. Those are shorts between signal nets
where the global routes were allowed more tracks than the detailed router finds, since the strips
forced the light adjustments of ``jrx-route-1`` (0.3 on Metal2, 0.05 on Metal5) on the whole die.

The third pass ended with no marker above Metal5, and the east region still held 12,551 of the
14,907 markers in its file (the marker files list fewer entries than the log counts)::

    [INFO DRT-0199]   Number of violations = 18562.
    Viol/Layer      Metal2 Metal3 Metal4 Metal5
    Metal Spacing     4609    116    125     57
    Short            11071   1720    434    430

===============================  ==========  ============  =========  =========  ========
run                              TopMetal1   signal nets   setup      hold       overflow
                                 pitch (um)  on TopMetal1  slow (ns)  fast (ns)
===============================  ==========  ============  =========  =========  ========
``jrx-route-2`` (global route)   2.28        30            -0.049     0.082      0
this run (global route)          4.56        2             -0.103     0.083      0
===============================  ==========  ============  =========  =========  ========

==========================================  =========  =========  =========  =========  =========
detailed route, violations                  pass 1     pass 2     pass 3     pass 4     pass 6
==========================================  =========  =========  =========  =========  =========
``jrx-route-1``, earlier netlist, 2.28 um   33,021     20,020     19,085     2,253      1,097
current placement, 2.28 um                  33,096     stopped    n/a        n/a        n/a
this run, 4.56 um                           30,813     19,784     18,562     n/a        n/a
==========================================  =========  =========  =========  =========  =========

==========================================  ============  ============  ============
first pass, markers on                      Metal5        TopVia1       TopMetal1
==========================================  ============  ============  ============
current placement, 2.28 um                  3,529         294           687
this run, 4.56 um                           2,713         34            131
==========================================  ============  ============  ============

The last table counts spacing, width and short markers, without the ones marked for recheck.

The next step is a heavier Metal2 adjustment over the east region and a heavier Metal5 adjustment
over the strip, by region, judged at global route and then by the markers of the first two
passes.

Not done: a converged detailed route, and so fill, GDS and sign-off of the routed top. The run was
stopped in its fourth pass at the end of the time set for it, so no routed database was written.
The two signal nets on TopMetal1 are still open. The partition's floorplan
(``flow/jrx_link/floorplan.tcl``) makes its TopMetal1 tracks at 2.28 um too, which does not matter
while its signals stay on Metal4 and below.
