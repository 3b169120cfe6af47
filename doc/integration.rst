=========================
Antioquia-JRX integration
=========================

Antioquia-JRX goes to chip integration as one hard block, ``jrx``. Its outline is an L of six vertices,
notched at the north-east for the chip's clock-conditioning block. The bounding box is 4,265.6 by
2,902.4 um, both legs are 1,003.2 um wide, the south leg is the longer, and the L holds 6.185 mm². The
block contains the four hardened ``jrx_link`` partitions (``u_link0`` to ``u_link3``) and the top logic.
These notes give what the chip must provide around it.

Figures carry the name of the run that made them. The runs of release 1.3 (commit ``9507e5e``) are the
partition's ``jrx_link-clean-5`` and the top's ``jrx-clean-5``, built on that partition, both by one
``make signoff`` from a clean checkout of commit ``6e37c15`` (record ``clean-5``). Both levels pass
sign-off (SIGNOFF PASS) in these runs, and the release sign-off at commit ``9507e5e`` passed at both
levels (record ``release-4``). Release 1.2 (``28000c7``) was built on clone a of clean checkout 3
(``jrx_link-clean-3a`` with ``jrx-clean-3e``), and releases 1.0 (``e80e95a``) and 1.1 (``a249ad1``) on
clone b (``jrx_link-clean-3b`` with ``jrx-clean-3b`` and ``jrx-clean-3d``). Figures that were not
measured again on the release runs keep the names of the runs that made them.


Outline and abstract
====================

LEF has no outline other than the rectangle of SIZE, and OpenROAD's ``write_abstract_lef`` writes only
the bounding box and blocks all of it, notch included, on every layer. The hand-off LEF keeps SIZE as the
bounding box and carries the L in the obstructions:

* the L, as two rectangles, on the technology's OVERLAP layer, which tools that place blocks by their true
  outline read, so that another block may sit in the notch
* the same two rectangles on every masterslice and routing layer from GatPoly to TopMetal2, so that the
  notch is free for chip routing on every layer and the L is closed on every layer

The south leg is the rectangle from (0, 0) to (4,265.6, 1,003.2) and the west leg from (0, 1,003.2) to
(1,003.2, 2,902.4), in um from the block's origin. Note that OpenROAD's own placers and checkers treat a
block as its bounding box, so at the chip a clock block in the notch must be placed by hand and kept
clear of the L, which the obstructions give.

The hand-off step reads the LEF back and fails unless SIZE equals the bounding box, every obstruction
lies inside the L, the obstructions of OVERLAP and of Metal1 to TopMetal2 cover exactly the L, every signal
pin has antenna figures and the supply pins are on TopMetal2 alone. The stock abstract of the same
database fails it on 156 counts.


Clock
=====

``link_clk`` enters at the notch's inner corner. Its pin is on Metal4, 0.2 um wide, on the notch's south
edge at x = 1,013.28 um (10 um east of the inner corner at (1,003.2, 1,003.2)), and drives the root
buffer of the block's tree (``clk_root``, sg13g2_buf_16). ``sysref`` is on Metal3 on the notch's west
edge at y = 1,013.04 um. The block builds and balances its own tree, with trunks along the strips to the
four partition clock pins and the top's leaf clusters, mostly on Metal5 and TopMetal1. The chip supplies
one clock edge at the pin and must not balance into the block.

``make check-clock-tree`` times the routed tree of ``jrx-clean-5`` flat over both levels, with
sign-off's netlists and extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (``jrx-clean-5``, routed)
     - Slow
     - Fast
     - Limit
   * - Insertion delay, largest
     - 4.109 ns
     - 1.878 ns
     - 5.1 ns
   * - Skew between partition taps
     - 35 ps
     - 69 ps
     - 150 ps
   * - Skew over all registers of both levels
     - 341 ps
     - 302 ps
     - 600 ps

The skew over all 12,666 flops at the slow corner meets its limit with 259 ps to spare. In release
1.2 it was 0.593 ns, and 0.604 ns on clone b's layout (release 1.1), because each partition's own
registers spread over about 0.575 ns; the partition's tree stage now balances its gated branches, and
its registers spread over 0.313 ns at slow. Inside the block the partition clock pins see their edge at
1.501 to 1.535 ns at slow and 0.628 to 0.696 ns at fast, at the first cells behind them
(``jrx-clean-5``).

With extracted parasitics, sign-off of ``jrx-route-12`` measured a mean clock arrival at the block's
registers of 3.765 ns slow, 2.378 ns typical and 1.621 ns fast. The port budgets count from that mean
arrival, so a chip register that launches into the block or captures from it sees the budget as stated
only if its own clock arrives that much after the edge at the ``link_clk`` pin. The block's Liberty
models carry this latency inside their arcs, so chip timing with them needs no latency of its own for
the block.


Port budgets
============

Every input is timed as driven by sg13g2_buf_4 and every output loads 10 fF, except ``sync_n``, which
loads 50 fF because it runs to a pad. The budgets are the block's share of the cycle, counted from the
mean clock arrival above, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Budget in ``func``
     - Edge of the block
   * - ``phy_lane0`` to ``phy_lane3``
     - input 2.9 ns
     - south edge, in front of ``u_link0`` (lanes 0, 1) and ``u_link1`` (lanes 2, 3)
   * - ``phy_lane4`` to ``phy_lane7``
     - input 2.9 ns
     - west edge, in front of ``u_link2`` (lanes 4, 5) and ``u_link3`` (lanes 6, 7)
   * - ``sysref``
     - input 3.3 ns
     - the notch's inner corner
   * - ``cfg_in_*``, ``cfg_out_*``
     - input and output 3.3 ns
     - east edge of the south leg
   * - ``smp_*``
     - output 3.6 ns
     - east edge of the south leg
   * - ``sync_n``
     - output 4.0 ns
     - north end of the west leg
   * - ``rst_n``
     - at most 7.272 ns from the pin, no hold check
     - east edge of the south leg
   * - ``scan_in``, ``scan_out``
     - 16 ns in ``shift``, not timed in ``func``
     - east edge of the south leg
   * - ``scan_en``, ``test_mode``
     - held by case analysis in each mode
     - east edge of the south leg


Reset
=====

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer in the top, then
retimed once more in each partition and each top region. The chip must hold it low for at least 2 rising
edges of a running ``link_clk``, which clears all state of both levels. Counting the first rising edge
with ``rst_n`` high as edge 1, the internal resets end at edge 3, and the configuration port takes the
words that it samples at edge 4 or later. Earlier words are ignored and not counted.

After reset the host writes the framing and the links' registers and then the top's enable bit. A
link's SYNC~ stays low until the top and the link are enabled and a ``sysref`` edge has aligned the LMFC.
Later ``sysref`` edges must come a whole number of multiframes apart, or the block flags a SYSREF phase
error and keeps its LMFC.


SYNC~ round trip
================

The release controller ignores a lane's ready signal for 4P cycles after its link's SYNC~ rises, so that
data that a restart has cancelled is never taken as a new bring-up. This needs the round trip D from a
SYNC~ edge at the ``sync_n`` pin, through the pad, the board, the transmitter's response, its serializer,
the channel and the PHY's deserializer, to the write of the lane's buffer, to meet

    D <= 4P + L - 3 cycles,

where L = ceil((5F + 9)/4) + 1 is the minimum SYNC~ low time. D is counted from the edge that turns the
pin low to the edge that writes the first word that the transmitter sent after it saw SYNC~ low.

Inside the block a word takes 12 cycles from the ``phy_lane*`` pins to its buffer write, and the rest of D
is the chip's and the board's. The tightest supported framing is F = 1, K = 20 (P = 5, L = 5). There D may
be 20 + 5 - 3 = 22 cycles (160 ns), which leaves 10 cycles (72.7 ns) from the ``sync_n`` pin back to the
``phy_lane*`` pins. At the reset framing, F = 2, K = 32 (P = 16, L = 6), the chip has 64 + 6 - 3 - 12 =
55 cycles. The chip must meet the bound for every framing it uses. The block's protocol model assumes a
round trip of at most 17 cycles, so the bound itself is not exercised there.


Scan
====

The block has 20 scan chains. ``scan_in[4N+3:4N]`` and ``scan_out[4N+3:4N]`` carry the four chains of
``u_linkN``, and ``scan_in[19:16]`` and ``scan_out[19:16]`` the top's own four. In the final netlist
of ``jrx-route-12`` (``make check-scan``) the partition chains are 642 cells long and the top's 597 to
599, so a load takes 642 shift cycles. On the final netlists of ``jrx-clean-5`` the same check passes on
the top's 20 chains and the partition's 4, over 1,990 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 15 30

   * - Mode
     - ``link_clk``
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 137.5 MHz (7.272 ns)
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 25 MHz (40 ns)
     - 1
     - 1
     - scan shift

In ``func`` the chip ties ``test_mode`` and ``scan_en`` low. With ``test_mode`` high every reset in the
block follows ``rst_n`` through a bypass that neither mode times, so the tester holds ``rst_n`` high
whenever ``test_mode`` is high, in shift and capture alike. In ``shift`` it also holds the functional
inputs still. The scan ports have a budget of 16 ns in ``shift`` and are not timed in ``func``. The SRAMs'
BIST pins are tied inactive inside the block.


Power
=====

The block is fed only at the ends of its TopMetal2 straps, which are its supply pins in the LEF. The
straps run east to west, 10 um wide (the southernmost 4 um), at a pitch of 75.6 um for each net with VDD
and VSS 37.8 um apart. The south leg's straps cross the whole leg and end at its west and east edges. The
west leg's straps end at the west edge alone, since they stop 30.9 um (VDD) and 68.7 um (VSS) short of
the notch.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - West edge (x = 0)
     - East edge of the south leg (x = 4,265.6 um)
   * - VDD
     - 39 strap ends, y = 18.51 to 2,893.5 um
     - 13 strap ends, y = 18.51 to 927.9 um
   * - VSS
     - 39 strap ends
     - 14 strap ends, up to y = 965.7 um

The chip's grid must meet every strap end. The block's TopMetal1 straps also reach the north and south
edges, but they are not pins, because the block's IR analysis places its sources at the TopMetal2 strap
ends and nowhere else. Static IR drop is shared as 1.5% per rail in the top and 1.5% in the partition,
within the 3% of the whole. On the worse rail, sign-off of ``jrx-clean-5`` measured 0.82% in the top,
and that of ``jrx_link-clean-5`` 0.097% in the partition. VDDARRAY of the SRAMs is tied to VDD inside.

TopMetal2 lines must keep 5 um apart where one is wider than 5 um and they run side by side for more
than 50 um (rule TM2.bR of the SG13G2 Layout Rules). The block keeps this among its own straps (0 places
in ``make check-tm2-spacing`` on ``jrx-clean-5``). Its straps keep 8.9 um from the north edge, 18.5 um
from the south edge and 37.5 um from the notch's south edge, so a chip line that stays outside the L
keeps the rule against them. The chip's own straps that continue the block's strap ends must keep it
among themselves, and the LEF blocks TopMetal2 over the whole L.


Antennas at the pins
====================

Every port of the block meets exactly one cell inside it, with no diode on the port's net. The LEF gives
each signal pin the figures of that cell, taken from the kit's cell LEF. It gives no partial metal area,
so the block's own wire from the pin to the cell is not counted at the chip.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Pins
     - LEF figure
     - Cell at the pin
   * - most inputs
     - ANTENNAGATEAREA 0.1807 um²
     - sg13g2_buf_1
   * - inputs with a hold delay
     - ANTENNAGATEAREA 0.1092 um²
     - sg13g2_dlygate4sd3_1
   * - a few inputs
     - ANTENNAGATEAREA 0.2132 or 0.3146 um²
     - sg13g2_buf_2, sg13g2_buf_4
   * - ``link_clk``
     - ANTENNAGATEAREA 1.4508 um²
     - sg13g2_buf_16 (tree root)
   * - every output
     - ANTENNADIFFAREA 0.7086 um²
     - sg13g2_buf_1 driver

An input pin is therefore a bare gate. Under the kit's cumulative ratio of 200 without a diode, a gate of
0.1807 um² tolerates only about 36 um² of chip metal joined to it before its net reaches a driver or a
diode. The chip must protect every input net that it routes, with an sg13g2_antennanp diode
(2.0154 um² of diffusion) near the pin or by joining the pin last on a higher metal. OpenROAD's
``check_antennas`` and ``repair_antennas`` at the chip read these figures. The outputs have the driver's
diffusion, above the 0.16 um² at which the kit's ratio rises steeply, and need nothing more.

Inside the block the partition's abstract gives each of its 205 signal pins the gate and diffusion
area of the cells and diodes on the pin's net, from the partition's own layout
(``flow/jrx_link/lef_antenna.tcl``), so the top's antenna repair and sign-off's antenna check judge the
nets into the partitions too (release 1.3's abstract had none). A stricter reading of the kit's
deck (``make top-antenna-strict``), in which a diode counts only above 0.16 um², finds three gates above
a ratio of 220 in the GDS of ``jrx-clean-5``: 271.4 at (501.17, 523.83) um, 249.8 at (450.17, 528.49) um
and 228.1 at (461.39, 536.89) um. All three lie inside ``u_link2``'s 256x16 SRAMs, whose kit view gives
their inputs a gate area and no diode area; on the GDS of ``jrx-clean-3d`` two such gates read 208.5
and 201.4. The GDS of ``jrx-clean-3e`` (release 1.2) had five gates above 220, the worst 1,572.9 at
(845.71, 426.03) um, and those of ``jrx-clean-3b`` and ``jrx-clean-3d`` had one, 1,564.2 at
(845.71, 414.03) um: the delay cell on ``u_link2``'s ``scan_in[1]`` input, whose pin faces the 40 um
channel between ``u_link2`` and ``u_link1``, which has no rows, so the diodes that the top places for it
lie over 500 um away. That gate is under 220 on ``jrx-clean-5`` with no change in the flow for it. The
finding stands as an open item.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff`` with a manifest,
``build/handoff/MANIFEST.txt``, that lists each file with its size and md5, how it was written, and the
files it was written from with their md5. The databases and partition views are not prerequisites of
the hand-off rules, because their own rules would rebuild the flow from synthesis whenever a source is
newer. A stamp of each input's md5 stands in for it instead, and a missing database or partition view is
built first (an order-only prerequisite). For release 1.3 the views were written from the final
databases of ``jrx-clean-5`` and ``jrx_link-clean-5``, which the release run signed off, in 22 files
(record ``release-4``; ``release-3``, ``release-2`` and ``handoff-release-1`` for releases 1.2, 1.1
and 1.0).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files (``jrx/``, ``jrx_link/``)
     - Written from
   * - ``jrx.gds``, ``jrx_link.gds``
     - copies of the top's GDS (the four partitions merged) and of the partition's GDS
   * - ``jrx.lef``
     - the top's final database, by the hand-off script (outline, antenna figures and supply pins as above)
   * - ``jrx_link.lef``, ``jrx_link.v``, ``jrx_link_CORNER.lib``
     - copies of the partition's own hand-off views (``make link-handoff``)
   * - ``jrx.v``
     - the top's final database, without fill cells, with the partitions as instances of ``jrx_link``
   * - ``jrx_CORNER.lib``
     - the top's final database with that corner's cell and partition libraries and parasitics, in
       ``func``, one OpenROAD session for each corner
   * - ``jrx_CORNER.spef``, ``jrx_link_CORNER.spef``
     - copies of sign-off's extraction at that corner
   * - ``jrx_MODE.sdc``, ``jrx_link_MODE.sdc``
     - the level's constraints for ``func`` and ``shift``, written out by ``write_sdc`` on the final
       database with the slow corner's parasitics

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, named as the cell libraries are.

Each Liberty model is written in a session with its corner alone, since with several corners loaded
every model would get the slow corner's clock-to-output. The constraints are read without their
``set_driving_cell``, which ``write_timing_model`` would add to every arc. The top's models leave
``scan_en`` free and time the chains' ports, so they carry the scan arcs beside the mission ones; the
``shift`` SDC holds ``scan_en`` high, and ``test_mode`` stays low in the models. Each input check is a
table over the input slew (``constraints/top_ports.tcl``), measured with the derate, since
``write_timing_model`` leaves the derate out of its checks. The check of ``rst_n`` holds no clock
latency, since the SDC bounds its paths with ``set_max_delay -ignore_clock_latency``. The models carry
the block's clock latency in their other arcs. The sessions
that wrote the models of release 1.3 (record ``release-4``) timed the block in ``func`` as follows;
at the slow corner the setup slack is sign-off's, +0.134 ns:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Corner
     - Setup slack
     - Hold slack
   * - slow
     - 0.134 ns
     - 0.248 ns
   * - typical
     - 1.983 ns
     - 0.137 ns
   * - fast
     - 2.600 ns
     - 0.066 ns

The top's models are written with the partition's Liberty models in place of its netlist, so a path that
the chip times through them into a partition pin (from the ``phy_lane*`` inputs, for example) carries the
partition model's error.
``make compare-model-flat`` compares the slack at every partition pin with the partition's model against
flat timing of both levels with their netlists and parasitics. On the databases of release 1.3
(``jrx-clean-5`` with ``jrx_link-clean-5``, record ``release-4``) the largest differences, model minus
flat, are these (0.607 ns of setup and 0.287 ns of hold at slow on release 1.2, record ``release-3``,
and 0.637 and 0.278 ns on releases 1.0 and 1.1):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Session
     - Setup
     - Hold
   * - ``func``, slow
     - +0.670 ns at ``u_link3/phy_b[0]``
     - -0.284 ns at ``u_link1/phy_a[33]``
   * - ``func``, fast
     - +0.198 ns at ``u_link0/ring_in_data[4]``
     - +0.127 ns at ``u_link2/phy_b[0]``
   * - ``shift``, slow
     - +0.557 ns at ``u_link2/scan_in[2]``
     - -0.241 ns at ``u_link2/ring_in_data[3]``
   * - ``shift``, fast
     - +0.198 ns at ``u_link0/ring_in_data[4]``
     - +0.092 ns at ``u_link3/ring_in_data[8]``

At every large setup difference the model is optimistic; at slow the largest hold difference is
pessimistic, and at fast the hold slack of some pins is overstated by up to 0.127 ns. Run ``jrx_link-model-1`` traced this to three causes
in the way the partition's models are written. They assume ideal input slews, while the top drives some
partition pins with slow edges. They take one SPEF for every corner, without the corner's capacitance
scale, and they leave the derate out of the input checks. Flat timing of both levels passes, so the block
meets its targets, but the models alone overstate the setup slack at the partition pins by up to 0.67 ns
at the slow corner. The chip should therefore time the block with its flat netlists and parasitics
(``jrx.v`` with ``jrx_link.v`` and the SPEF files of both levels), or allow that margin on the paths
through the partition pins.

The SPEF files are sign-off's extraction and not the flow's ``8_final_{slow,fast}.spef``. Both come from
the same rules and the kit's cut resistances, but only sign-off's has the typical corner, and it is the
one that sign-off timed. The hand-off step copies it only when the sign-off record names the database
that the other views come from, by its SHA-256.

The constraints of both levels find the reference of their port budgets, the register nearest the mean
clock arrival, when they are read, through a helper of the sign-off tool. The hand-off SDC files have
that register written out by name (``u_mapper.in_octet[24]$_DFF_PN0_/CLK`` at the top, for example),
so they read in any SDC tool without the helper. They hold only for this layout.


State of the views
==================

Both levels pass sign-off (SIGNOFF PASS) in the release runs, with these figures on sign-off's
extraction. Setup is the worst at the slow corner and hold the worst over both modes at the fast corner,
the IR drop is that of the worse rail, and power is on the sustained workload at the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Setup slack
     - Hold slack
     - IR drop
     - Power
   * - ``jrx_link-clean-5``
     - 0.074 ns
     - 0.061 ns
     - 0.097%
     - 46.41 mW
   * - ``jrx-clean-5``
     - 0.134 ns
     - 0.044 ns
     - 0.82%
     - 228.13 mW

The top's power counts each partition with the 46.41 mW of its own run. DRC, LVS and the antenna check
are clean at both levels. The layouts measure as follows at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Run
     - Placed cells
     - Cell area
     - Utilization
     - Wire length
   * - ``jrx_link-clean-5``
     - 19,527
     - 340,352 um²
     - 57.3%
     - 1.345 m
   * - ``jrx-clean-5``
     - 20,839
     - 340,688 um²
     - 40.6%
     - 3.246 m

The project's own checks gave these results on the release runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make check-flat-timing``
     - passes, with setup +0.062 ns (``func``, slow) and hold +0.044 ns (``shift``, fast; +0.061 ns in
       ``func``), on every ring hop and partition port
   * - ``make check-clock-tree``
     - passes: skew over all registers 0.341 ns at slow against 0.6 ns (see Clock), tap skew and
       insertion
   * - ``make check-layers``
     - fails on 9 pieces of the clock trunks longer than 25 um off Metal5 and TopMetal1 (eight on Metal4
       up to 401 um, one on Metal2), and finds no signal net above Metal5 (0 of 18,787)
   * - ``make check-latency``
     - passes, 7 cycles on every lane, on the RTL and the final netlists
   * - ``make check-scan``
     - passes on the top's 20 chains and the partition's 4
   * - ``make check-xprop``
     - passes
   * - ``make check-hold-share``
     - passes, 2.88% of the cell area in the partition and 0.14% in the top
   * - ``make check-utilization``
     - passes, 54.1% for the placed partition
   * - ``make check-channels``
     - passes, 39.73 um between the SRAM pairs of the partition and 39.84, 39.84 and 25.20 um between
       the partitions
   * - ``make check-tm2-spacing``
     - passes, 0 places

Two reports stand open beside the checks. The partition's Liberty model is optimistic against flat
timing at its pins (see Hand-off views), and the stricter antenna deck finds three gates above its
ratio, inside the kit's SRAMs, on the release GDS (see Antennas at the pins). The open items that
sign-off reads are listed in ``signoff/pending``.

The release runs of release 1.3 were built by one ``make signoff`` from a clean checkout of ``6e37c15``,
which rebuilds both levels from synthesis, with nothing continued by hand. Earlier releases took
continued runs: the partition ran at commit ``f5b5621``, and the top was continued from its routed
database at commit ``1924059`` for release 1.0, again at ``a38fd18`` for release 1.1, and at ``5e09aac``
for release 1.2 (clone a's layout). ``signoff run --release`` passed at both levels at commits
``e80e95a``, ``a249ad1``, ``28000c7`` and ``9507e5e``. The hand-off set of release 1.3 was written from
its databases; the manifest tells which databases a set came from.
