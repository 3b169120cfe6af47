clean-12: SRAM rows apart and input diodes in the partition (not yet built to GDS)
==================================================================================

Reported on the GDS of both levels of ``8eb2095`` (the layout of record clean-11), built from a clean
checkout, with the kit's decks run on cut areas of the GDS and the kit's antenna deck made stricter:

- ``jrx_link``: NW.b (NWell space or notch, 0.62 um) at (124.710, 439.370), (541.210, 439.370) and
  (1011.380, 439.370) um, and M2.b (0.21 um) at (124.730, 439.370) and beside, and more; the
  stricter antenna deck gives ``u_data_a/u_ram/B_ADDR[6]`` 270 and ``B_ADDR[7]`` 265 on Metal3
  against 200.
- ``jrx``: NW.b at (469.610, 154.580), (469.610, 1866.040) and (1904.660, 469.190) um, and more;
  the stricter antenna deck gives the net into ``u_link2/ring_in_data[15]`` 261 on Metal4.

Sign-off passed both levels of clean-11: its drc takes the kit's SRAMs and the partitions as black
boxes, and its antenna check reads the SRAMs' views, which give their inputs a gate area and no
wire. y = 439.37 um is the line where the two SRAM rows of the partition touched (lane b's row
from 302.40 to 439.37 um, lane a's row mirrored above it); the top's places are the same line in
``u_link2`` (R270, at x = 30.24 + 439.37 um) and ``u_link0`` (R0, at y = 29.82 + 439.37 um).

Cause
-----

The kit's SRAM layouts carry NWell (31/0) up to the edge opposite their pins and Metal2 (10/0) to
0.03 um of it (``runs/trials/clean-12/sram_edges.py``, read from the kit's GDS with KLayout:
NWell 0.000 um and Metal2 0.030 um from the upper edge). Two rows that touch
there put the NWell of both SRAMs edge to edge and their Metal2 0.06 um apart.

Trial, ``runs/trials/clean-12/sram_pair.py``: two 256x32 SRAMs drawn as the partition stacks them
(R0, and MX above it), read by ``scripts/macro_edge_drc.py`` with bands of 3 um along every SRAM
edge (main deck and extra rules, ``run_drc.py --run_mode=flat --no_density``, four parts):

.. code-block:: text

   rows touching (--lower-mirrored 0.84 on the 0.84 um pair)
   FAIL macro_edges/M2.b 1034 markers at (527.090, 136.970); (658.540, 136.970); (691.775, 136.970)
   FAIL macro_edges/NW.b 4 markers at (285.940, 136.970); (0.390, 136.970); (702.440, 136.970)
   rows 0.84 um apart
   15984 markers at the cut (within 2.0 um of a band's border) not counted
   macro_edges: 2 instances, 0 markers counted

The markers at the cut are slivers that the cut leaves of the shapes that it crosses; the same
15,984 stand with the rows touching and apart.

Changes
-------

- ``6771d47``: the two SRAM rows stand 0.84 um apart (two Metal tracks; NW.b wants 0.62 um), with
  obstructions on Metal1 to Metal4 in the gap; ``check_floorplan`` holds the gap between 0.62 and
  3.78 um and refuses a database whose rows touch (``link-check-bad``). A diode
  (``sg13g2_antennanp``) stands beside each SRAM input that no tie cell drives (184) and each input
  port (107), placed before the global route.
- ``da574ba``: ``make check-macro-edges`` (the partition's SRAM edges), ``make
  check-top-macro-edges`` (the partitions' edges in the top), ``make link-antenna-strict``, and
  ``top-antenna-strict`` now failing above a ratio of 220, with the broken inputs
  ``check-macro-edges-bad`` and ``antenna-strict-bad`` (seen to fail: 24 items, 12 above 220,
  worst 414.0); all in ``make signoff-checks``.
- ``39e3531``: lane a's row stands where it stood in clean-11 and lane b's row 0.84 um lower (see
  the first attempt).

First attempt, ``jrx_link-clean-12a`` (files of ``6771d47``, lane a's row raised by the gap)
--------------------------------------------------------------------------------------------

=====================================  ==================================================
stage                                  result
=====================================  ==================================================
floorplan                              lane b's row 302.40 to 439.37 um, lane a's row
                                       440.21 to 577.18 um
global route stage                     291 input diodes placed and legalized (largest
                                       move 46.7 um); setup -0.018 ns, hold +0.062 ns
                                       at fast (estimate); 0 antenna nets after repair
routing stage                          55 markers left for the ECO
ECO round 1                            first session 11 markers; after its antenna
                                       round (38 nets) 65 markers for 30 passes, then 79,
                                       63 of them Metal2 shorts to VDD at y = 578.2 um;
                                       stopped
=====================================  ==================================================

Lane a's pin edge at 577.18 um lay 1.16 um below the Metal1 rail at 578.34 um (VDD, 578.12 to
578.56 um), whose via stacks to the TopMetal1 straps (as at x = 364.92 to 368.92 um) put Metal2
at 578.195 to 578.485 um across the wires to lane a's pins. In clean-11 that edge lay 2 um below
the same rail. The routing stage's time is not a measure: its third pass took 56 minutes for 79
minutes of processor time on eight threads, where the passes beside it took 6 to 7 minutes for 41
to 48.

Second attempt, ``jrx_link-clean-12`` (files of ``1c8bae9``)
------------------------------------------------------------

Lane b's row from 301.56 to 438.53 um, lane a's row from 439.37 to 576.34 um as in clean-11.

=====================================  ==================================================
stage                                  result
=====================================  ==================================================
placement                              setup -0.698 ns (estimate; a configuration
                                       register's fanout through ``u_regs``)
tree and repair                        setup +0.068 ns, hold -0.252 ns at fast (estimate)
global route stage, files of          stopped: the antenna repair's reroute of
``39e3531``                            ``delaynet_79_link_clk``, a delay chain net of the
                                       tree with its non-default rule, ended in GRT-0183
                                       (heap underflow in the 3D maze route)
global route stage, files of          34 delay chain nets without the rule; 291 input
``1c8bae9``                            diodes; setup -0.032 ns, hold -0.086 ns at fast
                                       (estimates); 0 antenna nets
=====================================  ==================================================

The hold estimate at fast after the stage's repair (-0.086 ns) is worse than the first attempt's
(+0.062 ns) and was not traced; the ECO's hold repair reads sign-off's extraction.

The placed database (5_2_place) was streamed to GDS as the flow streams the final one
(``runs/trials/clean-12/stage_gds.sh``) and read by ``make check-macro-edges``
(``LAYOUT_LINK_GDS`` set to it, six parts):

.. code-block:: text

   16 bands of 6.0 um, 54266 um2
   29060 markers at the cut (within 2.0 um of a band's border) not counted
   macro_edges: 4 instances, 0 markers counted

and by ``make check-macro-edges-bad`` on the same GDS, lane a's row lowered onto lane b's:

.. code-block:: text

   lowered 2 mirrored instances by 0.84 um
   FAIL macro_edges/M2.b 1556 markers at (705.595, 438.530); (1213.895, 438.530); (1250.235, 438.530)
   FAIL macro_edges/NW.b 8 markers at (1011.380, 438.530); (1286.440, 438.530); (1142.330, 438.530)
   refused as expected

The places of the refused twin lie on the line between the rows, at the x of the NW.b reported on
clean-11 (1011.380 um). The bands of the placed database hold the SRAMs and the cells beside them,
no wire and no diode.

The attempt went on from its global route stage (``make link-gds``, files of ``34c96ac``, then
``0117490`` from the second ECO round):

=====================================  ==================================================
stage                                  result
=====================================  ==================================================
routing stage                          10 passes to 18 markers; one antenna round
                                       (14 diodes), 18 markers and 0 antenna nets left
                                       for the ECO (78 minutes)
ECO round 1                            before: setup -0.061 ns, hold -0.048 ns at fast
                                       on sign-off's extraction; 11 cells moved at the
                                       markers, 7 sizings, 12 delay cells; every net
                                       routed again, three antenna rounds (36, 3 and 0
                                       nets); 0 markers, 0 antenna nets (69 minutes)
ECO round 2, files of ``34c96ac``      before: setup -0.133 ns (TNS -1.29 ns,
                                       ``u_ring/in_valid`` to the not-in-table counter
                                       of lane a, 24 levels), hold -0.000 ns at fast;
                                       stopped: ``phy_word_a[6]`` over its fanout limit,
                                       and repair_design could not buffer it, since a
                                       load was held for another net across the SRAM
                                       stack (RSZ-3006)
ECO round 2, files of ``0117490``      one buffer on ``phy_word_a[6]``, 9 sizings,
                                       5 delay cells; every net routed again; 0 markers,
                                       0 antenna nets (70 minutes)
ECO round 3 (before)                   setup -0.002 ns (``u_ring/header[6]`` to lane a's
                                       unexpected-character counter), hold +0.046 ns at
                                       fast, on sign-off's extraction of round 2
ECO round 3                            2 sizings and one delay cell, every net routed
                                       again; stopped in its detailed route (257 markers
                                       at the third pass) once the sign-off result below
                                       had been read
=====================================  ==================================================

The database of ECO round 2 (7_4_eco) was streamed to GDS with ``stage_gds.sh`` and read by:

- ``make check-macro-edges`` (``LAYOUT_LINK_GDS`` set to it, three parts): 16 bands, 29,361
  markers at the cut not counted, **0 markers counted**;
- ``make link-antenna-strict`` (``LINK_FINAL`` and ``LINK_BUILD`` set to the trial folder): the
  deck ran in 8 minutes, ``antenna_strict: 0 items, 0 above 220, worst 0.0``; on clean-11 the
  address nets of ``u_data_a``'s SRAM read 270 and 265;
- ``signoff run signoff/jrx_link.toml -D stage=7_4_eco --only drc,lvs,antenna`` (signoff 1.6d,
  with the layout folder pointed at the database, the synthesized netlist and that GDS):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 27 s
   PASS  lvs          11 of 11 items passed, 405 s
   FAIL  drc          3 of 4 items passed, 1043 s
     fail rule/NW.b1: 200 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
          is 1.8 um' at (1142.33, 438.95) in jrx_link, (1011.38, 438.95) in jrx_link,
          (867.27, 438.95) in jrx_link and 197 more

Sign-off 1.6d runs the kit's NWell rules with their connectivity over the whole layout, SRAMs
included (``drc/wells.log``: tables nwell and nbulay), and it reads the NWell of the two SRAM rows
as regions of different nets: every marker lies on y = 438.95 um, the middle of the 0.84 um gap
between lane b's row (top at 438.53 um) and lane a's (bottom at 439.37 um). The kit's decks on the
bands of ``check-macro-edges`` did not report NW.b1 there; why was not traced (the straps that
cross both rows inside a band may join the two NWells into one net, under which only NW.b, 0.62 um,
applies). Whether the two NWells are one net in the whole layout was not checked either. The gap
of 0.84 um is too small for sign-off, so the routed layout of this attempt is not clean, and
``check-macro-edges`` misses NW.b1 between the rows.

Third layout, ``jrx_link-clean-13`` (through the global route stage)
---------------------------------------------------------------------

The rows now stand 1.89 um apart, over NW.b1's 1.8 um (``settings.tcl``); lane a's row stays where
it stood in clean-11 and lane b's row goes 1.05 um lower, from 300.51 to 437.48 um, so that its pin
edge lies 1.89 um above the Metal1 rail at 298.62 um (lane a's pin edge lies 2 um below the rail
above it). ``check_floorplan`` now wants the gap at 1.80 um or more, so it refuses the 0.84 um gap
as well as touching rows.

Run from the synthesized netlist of clean-12 in a trial folder (``make LINK_BUILD=...``, files of
``b60a44c``), through placement:

- ``5_2_place``: setup -0.058 ns, TNS -0.08 ns, hold -0.121 ns at fast (estimates), 18,527 cells,
  614,587 um2, utilization 54.4%;
- ``make link-check``: 0 failed, ``sram:stack`` 1.89 um; ``make link-check-bad``: the three bad
  inputs refused; ``check_floorplan`` on clean-12's placed database: ``FAIL sram:stack`` (0.84 um);
- the placed database streamed to GDS (``stage_gds.sh``) and read by ``signoff run --only drc``:
  no NW.b1 marker; NW.b at 1,314 places and pSD.b at 69, none in the gap between the rows. Those
  lie between standard cells, which the placed database has without their fill cells (placed
  before detailed routing); the nine NW.b markers nearest the rows' line lie at x = 1,313 to
  1,328 um, east of the SRAMs (which end at 1,286.83 um);
- ``make check-macro-edges`` on that GDS: 0 markers counted; ``make check-macro-edges-bad``, lane
  a's row lowered by 1.89 um: ``refused as expected: FAIL macro_edges/NW.b 8 markers at
  (867.270, 437.480); (826.760, 437.480); (1011.380, 437.480)``.

The same trial folder then ran the tree and the global route stage:

- ``6_cts``: setup +0.051 ns, hold -0.144 ns at fast (estimates), 19,527 cells;
- ``7_1_grt``: before its repair setup -0.512 ns (TNS -16.65 ns); after it setup +0.055 ns, hold
  -0.008 ns at fast (estimates), 0 overflow, 291 input diodes (184 beside SRAM inputs, 107 beside
  input ports), 0 antenna nets after the repair rounds, 20,022 cells, 654,451 um2, utilization
  57.9%. Clean-12's stage read setup -0.032 ns and hold -0.086 ns at fast.

Not run on this layout: routing, ECO, GDS, sign-off, ``link-antenna-strict``, and the whole top.
