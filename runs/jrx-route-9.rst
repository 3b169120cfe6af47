Top routing 9: the tree on the partition's final views of jrx_link-route-7
==========================================================================

The top is rebuilt from its placed database (``build/jrx/5_place.odb`` of run ``jrx-route-8``) by
``make top-gds``, with the tree on the final views of ``jrx_link-route-7`` (attempt K, one ECO
round), flow of commit ``efbe7b6`` with the ECO of ``3827aed``.

Tree
----

The partition's register window in its views is now 2.025 to 2.417 ns at slow and 0.914 to 1.193 ns
at fast after its clock pin (3.476 to 4.194 ns from the root, 0.707 ns wide, in ``jrx-route-8``),
since the partition's clock buffers no longer go to the far band (review item R5). The tree's report
(``make top-tree``, placement estimate)::

    ok   slow: tap skew 34 ps, limit 150
    ok   slow: all-register skew 426 ps over 2394 top registers and 4 partitions, limit 600
    ok   slow: insertion 3.858 ns, limit 5.1
    ok   fast: tap skew 44 ps, limit 150
    ok   fast: all-register skew 352 ps over 2394 top registers and 4 partitions, limit 600
    ok   fast: insertion 1.820 ns, limit 5.1

On the partition's tree-stage views of the same run the estimate was 433 and 328 ps over all
registers (``jrx-route-8``: 741 and 528 ps).

Routing
-------

=========================================  ====================================================
global route overflow                      0
repeaters moved round a partition          36
signal nets with TopMetal1 guides          0
setup at global route (ns)                 -0.624 after the repair, -1.229 at the stage's end
hold at global route (ns)                  +0.195 (fast)
detailed route, markers by pass            15,020 3,858 3,826 39 0
diode rounds                               1,234 71 49 0; 33 9 4 0; 0 markers, 0 antenna nets
=========================================  ====================================================

Global route timing fell from -0.624 to -1.229 ns between the repair and the stage's end. In
between, the hold repair found 1,243 endpoints under its margin and inserted 998 hold buffers (the
tree stage had read hold +0.074 ns at fast with no margin), and the routes were made again after the
diodes and the stray cells went back; the detailed route started with that miss. The worst path at global route on the tree-stage trial was the top's configuration
read of the mapper table (``u_mapper.g_entry[22].value[2]`` to ``u_cfg.resp_data[2]``, -0.708 ns),
through seven ``buf_1`` fanout buffers, with its launch clock 0.37 ns after its capture clock.

ECO
---

Sign-off's extraction of the routed database read setup -1.379 ns on 13 endpoints (worst
``u_mapper.middle[28]``) and hold +0.114 ns at fast. Sizing and pin swaps (18 and 8) met the repair's
own estimate (+0.005 ns). The rerouted nets (62) left 6 markers at (3795, 845), Metal2 spacing and
shorts of ``net1598``, a net that the router took to TopMetal1, against ``net2456``. The ECO's new
move of the cells at its markers (commit ``3827aed``) moved ``fanout1598`` and then three cells, and
the markers stayed through every later pass; the stage stopped::

    ECO: 6 markers, 0 unrouted nets , 0 antenna nets, signal nets on TopMetal1: net1598
    Error: eco.tcl, 384 ECO left 6 markers, 0 unrouted nets and 0 antenna nets

In the trial on the tree-stage views the same ECO left 5 Metal3 shorts among three nets in the east
region at (3760, 866) through four reroutes, with the cells at them moved.

Not run on this database: the final stage, GDS, sign-off, ``make check-clock-tree``, check-layers and
the flat timing.
