Top routing 5: ECO on sign-off's extraction, and the partition's final views
============================================================================

This run adds an ECO stage after the top's detailed route. We developed it on the routed database
of ``jrx-route-4`` (placement-stage partition views with a stated insertion) and then rebuilt the
top from its tree stage on the partition's final views, which carry the partition's own tree::

    make top-gds
    signoff run signoff/jrx.toml --out build/signoff/jrx

``TOP_SOURCE_VIEWS`` falls to ``build/jrx_link/views/final`` once its LEF is written, so the first
command needs no override. The floorplan and placement are those of ``jrx-place-6``.

.. image:: jrx-route-5.png

The picture is the ECO'd database of ``jrx-route-4`` (two rounds), the last one that reached the
end of the ECO before this record was written.

Cause
-----

The figures of ``jrx-route-4`` were wrong. The finish stage defined one extraction corner in a
session with two timing corners, and neither timing corner received the wires, so its setup of
+1.557 ns and fast hold of -0.135 ns were timed on nets with pin loads alone. Sign-off's own
extraction of the same database (``--only parasitics``), read into the flow's session, gave::

    slow setup -1.602    slow hold 0.309    fast setup 2.541    fast hold 0.055    tns -99.443

The hold misses on the scan inputs were not there, and setup missed on 150 endpoints instead, the
worst in the release controller (``u_release.gap_now_plus1[6]``). Sign-off also takes the kit's cut
resistances (20 ohm on Via1 to Via4, where the platform's RC script sets 2 ohm for the flow's
estimates) and scales the rules' capacitance by 1.12 at the slow corner and 0.88 at the fast one.

Three more faults showed on the way:

- Repair in a session that reads a SPEF gives every net it creates no wires (``EST-0027``), so the
  first ECO round estimated -0.051 ns and read -0.954 ns once routed and extracted. A fanout buffer
  that it added (``fanout6796``, sg13g2_buf_1) drove 218 fF at 1.37 ns of slew on the worst path,
  from the mapper's table (``u_mapper.g_entry[12].value[2]``) to ``u_cfg.resp_data[2]``.
- The partition's placement-stage abstract covers Metal1 to Metal5 from 6.72 to 1,404.48 um. Its
  routed abstract covers Metal1 to Metal4 from 1.295 to 1,410.385 um, since its own routes run past
  the core edge (237 route points in its DEF). The top was routed against the first, so sign-off's
  ``macros`` failed (``lef/jrx_link: 6 differences from the LEF that the layout was made with``),
  and top wires in the 5 um bands beside the partitions could meet partition wires.
- The two signal nets on TopMetal1 (``net2232``, ``net4906``) cross the mouth of the east region at
  x = 3,749 um, where the lane buses turn south. Routed again below TopMetal1, they left eight
  shorts there for three or more passes in two trials of three. One trial, on the old guides, was
  stopped at that point, and the one with new global routes reached 0 two passes later.

Fix
---

- ``flow/jrx/eco.tcl`` and ``mk/flow_top_backend.mk``: two ECO rounds, each on sign-off's extraction
  of the database before it. A round runs electrical repair (with 20% margins since the trials below), setup and hold repair,
  and routes again every net whose pins changed, the nets over the antenna ratio and the signal
  nets on TopMetal1. Those last ones have their driver pins connected again first, so that the
  incremental global route finds them a new path. Diodes follow for up to three rounds. The second
  round repairs what the first round's new wires show.
- ``flow/jrx/finish.tcl``: each corner reads the written SPEF, scaled as sign-off scales it, and
  extraction takes the kit's cut resistances.
- ``flow/jrx/clock_tree.tcl``: the tree views' abstract replaces the floorplan's in the database,
  so routing and sign-off see the routed partition's obstructions. That abstract leaves Metal5 open
  between the partition's straps, and the first rebuild with it ended its detailed route at 6
  markers after 30 passes, all over ``u_link0``: two signal nets (``net4668``, ``net4289``) on its
  TopMetal1 supply pins and on its Metal5 obstructions. A Metal5 blockage over each partition now
  keeps the top's signals off the partition's grid layers, as the placement-stage abstract did.
- ``mk/flow_top.mk``: existing partition views are no longer rebuilt as a side effect of a top run.
- Detailed routing and the ECO rounds take eight threads.

Results
-------

ECO on the ``jrx-route-4`` layout. Setup and fast hold are sign-off's figures (func mode) or, for
the second round, our own session on sign-off's extraction with the same constraints and views.

=====================================  =========  ========  =========  =========  =======  =======  ============
database                               setup      TNS       hold fast  hold fast  markers  antenna  signal nets
                                       slow (ns)  (ns)      func (ns)  shift (ns)          nets     on TopMetal1
=====================================  =========  ========  =========  =========  =======  =======  ============
``jrx-route-4``, finish stage          +1.557     0.000     -0.135     n/a        0        1        2
``jrx-route-4``, sign-off extraction   -1.602     -99.44    +0.055     n/a        0        1        2
ECO round 1                            -0.954     -7.95     +0.099     +0.072     0        0        0
ECO round 2                            -0.909     n/a       +0.059     +0.116     0        0        0
=====================================  =========  ========  =========  =========  =======  =======  ============

The second row is in the flow's constraints. Round 1 resized 197 cells, swapped pins on 40, added
18 buffers and routed 601 nets again; the detailed route went 4,620, 478, 370, 39, 8, 8, 0 and the
diode rounds 8, 1, 0 antenna nets. Round 2 resized 29 cells, added one buffer and routed 107 nets
(1,342, 106, 83, 4, 4, 0). The round-2 database has 21,643 cells (358,945 um2, 80.9% of the L with
the partitions).

A partial sign-off of that database (every timing, logic and layout check but power and IR, with
the final partition views in place) passed size, placement, structure, crossings, equiv, antenna,
grid, parasitics, corners, clocks, sdc, constrained and exceptions. It failed::

    fail lef/jrx_link: 6 differences from the LEF that the layout was made with
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _21305_/B 2.838 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_strip0.lane_a_data_q[24]$_DFF_PN0_/Q 353 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -1.0696 ns (at least 0), phy_lane3[8] to u_link1/phy_b[8]
    fail pending/*: nothing fails under the pending row jrx:rtl: remove the row
    fail pending/*: nothing fails under the pending row jrx:routing: remove the row

The setup line is the old tree timed against the new views; the abstract, margin and ECO changes
above answer the first three.

The rebuild on the final views (insertion 1.68 to 2.07 ns slow in the view) reached:

=================  =========  =========  =========  =====================================================
stage              setup      hold slow  hold fast  note
                   slow (ns)  (ns)       (ns)
=================  =========  =========  =========  =====================================================
tree                                                insertion 3.058 ns, tap skew 28 ps, all-register 217 ps
tree repair        -0.050     +0.292     +0.056     18 hold buffers
global route       -0.123     +0.477     +0.174     952 hold buffers, no overflow (Metal3 45%)
=================  =========  =========  =========  =====================================================

These are the flow's estimates, with the platform's via resistance and nominal capacitance, and the
global route is the one with the Metal5 blockage (-0.532 ns without it). Its detailed route, both
ECO rounds, finish, GDS and the full sign-off run were still running when this record was written.

Not done
--------

- Setup is not met. The ECO resizes but can't buffer nets that carry extracted wires
  (``RSZ-0075 makeBufferedNet failed``), and two rounds left the mapper's paths at -0.9 ns. The
  tree and routing stages repair on estimates with 2 ohm vias and nominal capacitance, about 1 ns
  kinder than sign-off here. Their estimates need the kit's cut resistances and the slow corner's
  capacitance before repair.
- No ECO'd database has been through power, IR, DRC, LVS or the gate-level bench.
- The partition's own sign-off run, which ``levels`` needs, was not available.
