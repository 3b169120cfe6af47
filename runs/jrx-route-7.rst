Top routing 7: the pipelined read path, fitted wire RC, the rebuilt tree and the new routing stage
=================================================================================================

The top is rebuilt from synthesis with the read-path change after the freeze (S1), the wire RC
fitted to sign-off's extraction (run ``rc-correlation-1``), the tree script that reads only the
partition's final views and balances its clusters against the partitions' register window, and
the routing stage that places diodes at the partition's edge before global routing and fails on
any marker, open or antenna net. The tree was built on the views of ``jrx_link-route-4``, since the
partition's own rebuild on the new RTL (``jrx_link-route-5``) was still routing.

Trials
------

Five trials decided the flow. Each stalled in the detailed router, and each time the markers sat at
the partitions' edges, on nets that had to go round a partition:

=====  ==============================================================  ===============================
Trial  Flow                                                            Detailed route
=====  ==============================================================  ===============================
7a     strip registers held in a region in the strips, trunks routed   about 300 markers after 22
       first and held on Metal5, global route going on past 10         passes, shorts with the
       overflowing edges in the strip over ``u_link1``                 partitions' obstructions
7b     strip registers placed as before, no trunk stage                about 560 after 12 passes
7c     as 7b, with cells stranded in the PHY-edge bands moved back     stopped at the tree stage:
       after every repair                                              setup -4.166 ns after repair
7d     as 7b, stranded cells moved back only at placement              about 700 after 9 passes
7e     as 7d, with a fresh global route after the last incremental     about 730 after 8 passes
       pass
=====  ==============================================================  ===============================

In every stalled trial the shorts were on Metal5 and TopMetal1 at the partitions' south and north
edges (x 2,900 and 1,800 um), on nets between two ``wire`` repeaters, one in the strip and one in
the band of rows in front of the PHY edge, 870 um further south::

    net4188  wire5867/A (3092.2, 16.8)  wire4192/X (2912.2, 878.7)
    net3793  wire6004/A (1847.6, 871.1)  wire3797/X (1550.4, 16.9)

The tree stage's ``repair_design -max_wire_length 800`` put those repeaters on the straight line
between their pins, across the partition, and legalization dropped them into the band. The global
router gave 36 to 48 of their nets TopMetal1 guides, the only layer open across a partition, and
the flow moved those guides to Metal4, where the partition blocks every track. Holding the strip
registers in the strips (7a) also overflowed global routing in the strip over ``u_link1``.

Fix
---

- ``flow/jrx/cts.tcl``: electrical repair without a length limit. Long nets get their repeaters at
  global route, on the routes themselves.
- ``flow/jrx/route.tcl``: one more fresh global route after the last incremental pass.
- ``flow/jrx/place.tcl``: cells that repair leaves in a PHY-edge band with no pin there go back
  beside their pins before legalization (39 of 359 cells at placement).
- Strip registers are placed as before, and the tree keeps its band cluster for those in the bands
  (finding 8 stays open). The trunk stage stays in the flow as an option (``TOP_ROUTE_INPUT``).

With these, no signal net has a TopMetal1 guide, and global route reads -0.064 ns setup and
+0.151 ns hold at the slow and fast corners on the fitted RC (run 7f).

Routing stage and ECO on the jrx-route-6 databases
--------------------------------------------------

The new routing stage and ECO were first run on the databases of ``jrx-route-6`` (old RTL, its
tree stage), in a build folder of their own, and judged with ``signoff run --only
parasitics,antenna,slack,electrical`` on each database:

=============================  ==================  ==================
Sign-off figure                jrx-route-6         after the new ECO
=============================  ==================  ==================
setup, slow                    -1.486 ns           +0.111 ns
hold, fast                     +0.057 ns           +0.152 ns
antenna nets                   110                 0
slew / capacitance pins        10 / 13             0 / 0
=============================  ==================  ==================

The global-route estimate there already matched sign-off on the strip nets (188 fF against 192 fF);
the electrical misses came from repair that ran before the hold buffers, the fresh route and the
diodes' reroutes, so the stage now repairs again after each of them. The ECO resized 20 cells,
swapped 6 pins, added no buffer and rerouted 62 nets in 319 s. The stricter antenna deck (the kit's
deck with diodes not counted where only a higher metal joins them, 580 s on one thread) found 5
gates over 200, all on Metal3 inside u_link2 and u_link1 (256.6, 243.3, 223.1, 203.9, 200.7),
against about 140 on the ``jrx-route-6`` GDS. These are trial figures on a database that predates
S1, not a sign-off run.

Run 7f
------

With the fix, the detailed route of every net reached 0 markers after eight passes (15,424,
4,326, 3,986, 73, 14, 13, 13, 0). The routes then broke the antenna rule on 101 nets, and the
first diode round's reroute, with two rip-ups of the nets left with markers (15 and 19 nets), stood
at 445, 74, 59 and 58 markers, on passes of ten minutes and more ("stubborn tiles"). The session
ended during that round, so run 7f has no routed database, no ECO, no GDS and no sign-off run. The
top's last signed-off database remains that of ``jrx-route-6``, which predates S1.

The diode rounds are the next thing to change: the routing stage adds them after the detailed
route, where each reroute of a crowded spot costs a long pass. Diodes on the guides before the
detailed route (margin 40) left 101 nets here, against 31 on the ``jrx-route-6`` placement.

Not run: the ECO, finish, GDS, ``signoff run``, ``make check-clock-tree``, ``make check-layers`` and
flat timing on this run.
