=========================
Antioquia-JRX integration
=========================

Antioquia-JRX is delivered to chip integration as one hard block, ``jrx``, an L-shaped outline notched at
the north-east for the clock-conditioning block. Its bounding box is 4,274.4 by 2,680.6 um, each leg is
1,073.76 um wide, and the L holds 6.315 mm². It contains the four hardened ``jrx_link`` partitions and
the top logic. These notes give what the chip must provide around it.


Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - the top level with the four partitions merged, for the chip's stream-out
   * - LEF
     - the top's abstract (outline, pins, obstructions, TopMetal2 strap ends) and the partition's abstract
   * - Liberty
     - the partition's timing model at the slow and fast corners, and the top's for chip-level timing
   * - Netlist
     - the top's netlist with the partitions as instances, and the partition's netlist
   * - SPEF
     - extracted parasitics of both levels, for flat timing
   * - SDC
     - constraints by mode (``func`` and ``shift``) for both levels

The Makefile builds every view from the checkout. Figures that rest on the partition's abstract and timing
model, or on the SRAMs' typical-only data where that is all the kit gives, are estimates until flat timing
with extracted parasitics confirms them.


Clock and reset
===============

``link_clk`` enters at the notch's inner corner, next to the clock-conditioning block, and the root of the
block's own tree sits there. The block balances its own taps (the four partition clock pins and the top's
leaf clusters). The port budgets count from the mean clock arrival at the block's port registers, which is
the arrival at the clock pin plus the block's insertion delay, planned at 3.0 ns and at most 5.1 ns. The
chip balances its own registers that talk to the block against that arrival, using the figures of the tree
script's report at both corners.

``sysref`` also enters at the inner corner and is sampled on ``link_clk`` with an input budget of 3.3 ns.
Its rising edges must come a whole number of multiframes apart.

``rst_n`` may be asserted at any time and is synchronized inside the block. It must stay low for at least 2
cycles of a running ``link_clk``. Counting the first rising edge with ``rst_n`` high as edge 1, the
configuration port takes the words that it samples at edge 4 or later.

In scan shift the chip holds ``test_mode`` and ``scan_en`` high and runs ``link_clk`` at 25 MHz. The block
has 20 chains, on ``scan_in[19:0]`` and ``scan_out[19:0]``.


SYNC~ round trip
================

The release controller ignores a lane's ready signal for 4P cycles after its link's SYNC~ rises, so that
data which a restart has cancelled is never taken as a new bring-up. This needs the round trip D from a
SYNC~ edge at the ``sync_n`` pin, through the pad, the board, the transmitter's response, its serializer,
the channel and the PHY's deserializer, to the write of the lane's buffer, to meet

    D <= 4P + L - 3 cycles,

where L = ceil((5F + 9)/4) + 1 is the minimum SYNC~ low time. D is counted from the edge that turns the
pin low to the edge that writes the first word that the transmitter sent after it saw SYNC~ low. A word 0
sent before that comes within one round trip of the fall, and SYNC~ cannot rise again before L cycles have
passed, so it lands inside the blanking. The 3 cycles are the block's own registers around the blanking.

Inside the block a word takes 12 cycles from the ``phy_lane*`` pins to its buffer write, and the rest is
the chip's. At F = 1, K = 20 (P = 5, L = 5), D may be 20 + 5 - 3 = 22 cycles (160 ns), which leaves
10 cycles (72.7 ns) from the ``sync_n`` pin to the ``phy_lane*`` pins. That is the tightest supported
framing. At the reset framing, F = 2, K = 32 (P = 16, L = 6), the chip has 64 + 6 - 3 - 12 = 55 cycles.
The chip must meet the bound for every framing it uses.


Clock tree taps
===============

The block's tree runs on Metal5 and TopMetal1 trunks along the strips from the inner corner. Chip routing
must leave the strips' Metal5 and TopMetal1 tracks to the block. The tree script reports the arrival at
every tap and every flop at both corners, and those figures go with the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Tap
     - Place
   * - ``u_link0``, ``u_link1``
     - middle of each partition's north edge, on the south leg's strip
   * - ``u_link2``, ``u_link3``
     - middle of each partition's east edge, on the west leg's strip
   * - top clusters
     - corner region, strips, east region and the ``sync_n`` registers, each set late by the partition's
       insertion less its own cluster's


Power
=====

The block's supply is on TopMetal1 and TopMetal2, and its TopMetal2 straps end at the outline. The chip's
grid must feed VDD and VSS at those strap ends and nowhere else, since the block's IR analysis places its
sources there. The block takes 1.5% of static IR drop per rail and the partitions another 1.5%, within
the 3% per rail of the whole. VDDARRAY of the SRAMs is tied to VDD inside.

Chip straps on TopMetal2 that meet or pass the block must keep the TopMetal2 rule: lines wider than 5 um
stay 5 um apart wherever they run side by side for more than 50 um (rule TM2.bR of the SG13G2 Layout
Rules). The block's own straps keep it, and the chip's straps next to the outline must keep it against
them.


Pin sides
=========

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - Side
   * - ``phy_lane0`` to ``phy_lane3``
     - south edge of the south leg, facing the PHYs
   * - ``phy_lane4`` to ``phy_lane7``
     - west edge of the west leg, facing the PHYs
   * - ``smp_*``, ``cfg_*``
     - east end of the south leg, toward the host interface
   * - ``rst_n``, ``scan_*``, ``test_mode``
     - east end of the south leg
   * - ``sync_n``
     - north end of the west leg, toward its pads (50 fF load each)
   * - ``link_clk``, ``sysref``
     - the notch's inner corner
