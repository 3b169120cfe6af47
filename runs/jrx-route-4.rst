Top routing 4: clock tree, global and detailed route on the new outline
=======================================================================

This run takes the placement of ``jrx-place-6`` through the clock tree, repair, global and
detailed routing and the finish stage (``make top-gds TOP_LINK_VIEWS=build/linkviews/place
TOP_SOURCE_VIEWS=build/linkviews/place``). The partition's views are from placement, with its
tree insertion stated as 2.1 ns slow, 1.4 ns typical and 1.0 ns fast: the mean register arrival of
the partition's own tree at its tree stage on the new outline (placement parasitics), in place of
the plan's 1.5 ns.

.. image:: jrx-route-4.png

Clock tree
----------

``flow/jrx/clock_tree.tcl`` is unchanged. With the later partition insertion the cluster taps
move later, and the tree still meets its figures (placement parasitics)::

    slow: insertion max 3.275 ns (limit 5.1), partition tap skew 28 ps (limit 150), all-register skew 216 ps (limit 600), partition insertion 2.100 ns
    fast: insertion max 1.510 ns (limit 5.1), partition tap skew 38 ps (limit 150), all-register skew 172 ps (limit 600), partition insertion 1.000 ns

Repair after the tree added 190 hold buffers and ended at +0.052 ns of setup slack (slow) and
+0.051 ns of hold slack (fast).

Global route
------------

``flow/jrx/route.tcl`` now derates the upright layers over the whole die (Metal2 0.5, Metal4
0.15) and the horizontal layers lightly (Metal3 0.15, Metal5 0.05), with 0.4 on Metal3 and 0.15 on
Metal5 over the east region from 150 um past its mouth. Three settings failed first, each on a
trial global route of the tree's database:

- 0.3 and 0.2 on Metal3 and Metal5 over the south strip: 25,250 overflow after three rounds,
  routes pushed over the partitions and into the notch.
- A region derate on Metal2 raised that layer's resource from 285,824 to 4,743,929 tracks. The
  router subtracts the derate from every cell of the region, and cells of no capacity wrap round
  (``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65533``). The east box now keeps clear of the
  partitions, the notch and the outline, and the upright layers take whole-die derates.
- 0.65 on Metal2 with the east derate from the region's edge: 556 overflow after fifty rounds,
  at the mouth of the east region, where the lane buses turn south.

The incremental passes of repair can route a signal with the clock range's top layer. Any
TopMetal1 guide of a signal net now moves to Metal4 before the detailed router reads the guides;
this run had none to move::

    signal nets with TopMetal1 guides moved to Metal4: 0

Detailed route
--------------

The first detailed route, on the global routes above, converged in six passes:

=================  ======  =====  =====  =====  =====  =====
pass               0       1      2      3      4      5
=================  ======  =====  =====  =====  =====  =====
markers            16,127  3,573  3,184  122    3      0
east region                2,011  1,614  114    2      0
strip over u_link1         1,089  1,026  7      0      0
strip over u_link0         437    529    1      1      0
=================  ======  =====  =====  =====  =====  =====

(regions from the marker files written after each pass; pass 0 writes none). It left 39 nets
over the antenna rule's cumulative area ratio of 200 on Metal2, among them ``clk_root_net``, which
the global routes had not shown (one net there). The detailed step now gives such nets diodes in
the room of the fill and routes them again, up to three rounds.

Once extracted, that first route read +1.557 ns of setup slack at the slow corner and -0.135 ns of
hold slack at the fast corner, on two paths from ``scan_in[2]`` and ``scan_in[0]`` into
``u_link0`` (+0.070 ns on the global routes). Repair at global route now keeps 0.2 ns of hold
margin.

Second route
------------

With both changes the global route again ended without overflow (Metal3 at 43% of its derated
tracks, the highest), and six signal nets had TopMetal1 guides moved to Metal4. Hold repair with
the larger margin added 1,181 buffers. Timing on the global routes::

    slow setup -0.431    slow hold 0.480    fast setup 2.504    fast hold 0.174

The worst setup path is the register file's read (``u_top_regs.read_address[1]`` to
``u_top_regs.resp_data[2]``), whose sources are spread over the corner block. The global-route
estimate reads about 2 ns worse than extraction here, as on the first route.

The detailed route converged in five passes, and three rounds of diodes followed:

=====================================  ==================================  ==============
step                                   markers after each pass             antenna nets
=====================================  ==================================  ==============
detailed route                         16,001  3,441  3,213  163  0        40
round 1 (48 diodes)                    1,855  129  72  8  8  0             7
round 2 (9 diodes)                     362  5  3  0                        2
round 3 (2 diodes)                     88  1  0                            1
=====================================  ==================================  ==============

The finish stage wrote ``8_final.odb`` and its DEF with no router marker and extracted the
parasitics (``IHP_rcx_patterns.rules``), and ``make top-gds`` streamed the GDS with the kit's cells,
both SRAMs and the partition's GDS from ``build/jrx_link/views/final``. The GDS rule now lets the
SRAM LEF's edge and tap cells stay empty, as the partition's rule does.

Results
-------

=====================================  =========  =========  =========  ========  =======  =======
run                                    setup      hold       hold       overflow  markers  cells
                                       slow (ns)  slow (ns)  fast (ns)
=====================================  =========  =========  =========  ========  =======  =======
``jrx-route-3``, global route          -0.103     n/a        0.083      0         18,562   n/a
first route, global route              -0.426     0.291      0.070      0         n/a      20,391
first route, extracted                 +1.557     -0.021     -0.135     0         0        20,391
second route, global route             -0.431     0.480      0.174      0         n/a      21,553
second route, extracted                +1.557     -0.021     -0.135     0         0        21,612
=====================================  =========  =========  =========  ========  =======  =======

The extracted figures come from the finish stage, with the flow constraints (``scan_en`` free), both
corners in one session and the partition's derived placement-stage views. The cell area is
357,611 um2 (80.9% of the L covered by partitions and cells).

Not done
--------

- Hold at the fast corner is still -0.135 ns once extracted, on the scan inputs into the
  partitions (``scan_in[2]`` to ``u_link0`` the worst, then ``scan_in[0]``, ``scan_in[1]``,
  ``scan_in[6]``, ``scan_in[10]`` and one of the top's own chains at -0.023 ns). The larger margin at
  global route did not reach them: the global-route estimate makes these long wires slower than
  extraction does, by as much as it makes setup worse. A hold repair on extracted parasitics after
  routing (an ECO round) is the next step.
- One net keeps an antenna violation after three rounds (``u_strip2.lane_b_data[10]``, from
  ``u_link2`` into its strip register).
- Two signal nets (``net2232``, ``net4906``, repeaters at the mouth of the east region) have
  TopMetal1 wires, though their guides were below it: the detailed router takes one layer range for
  every net, and there it left the guides.
- Neither ``make top-signoff`` nor the project's own layout checks ran on this database
  (``check-layers`` stopped on ``odb::dbWireDecoder_getRect`` with the wrong number of arguments).
- The partition's tree-stage views (``build/linkviews/tree``, 1.80 to 2.04 ns at the slow corner)
  were not used: the top is timed against placement-stage views with the stated insertion.
