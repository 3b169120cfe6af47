Top placement 6: new partition outline, mapper and release logic out of the south strip
=====================================================================================

The partition now measures 1,411.2 x 823.2 um (was 1,300.32 x 893.76), and the top was rebuilt
from synthesis of the current RTL on its placed-stage views (``build/linkviews/place``). The
floorplan follows the abstract: legs of 1,003.2 um, an east region of 470 um and a die of
4,265.6 x 2,902.4 um (6.185 mm2 inside the L). Timing is at slow_1p08V_125C (setup) and
fast_1p32V_m40C (hold) with ideal clocks, so the figures are estimates.

.. image:: jrx-place-6.png

Cause
-----

The detailed route of ``jrx-route-3`` left 12,500 of its markers in the east region (Metal2
shorts) and most Metal5 markers in the south strip over ``u_link0``. On the new outline, with the
scripts unchanged, the placement showed why. Global placement packed the mapper into the upper
half of the east region at its target density of 0.65, while the floorplan had sized that region
for 45%, and it drew the release controller, its register file, framing, SYSREF logic, the
decoder and part of the mapper into the strip over ``u_link0``, where every lane bus runs east.
Cell area by place (um2)::

    east region     u_mapper 72,113   decoder 2,224   unnamed 83,355
    strip x 2,000-3,500  u_release 17,533  u_framing 5,843  u_top_regs 5,046  u_cfg 7,557  u_mapper 7,323

A trial global route of the placed database, with the light adjustments that the routing stage
used, gave the demand below, as a share of the layer's tracks in 40 um tiles (counted from the
route guides, so the figures run high where pins crowd). Metal2 in the east was full while Metal4
and Metal5 there stayed nearly empty, and both horizontal layers over ``u_link0`` were near full.

Fixes
-----

``flow/jrx/place.tcl`` and ``mk/flow_top.mk``:

- Placement density 0.45, the figure that sizes the east region (``TOP_DENSITY``).
- The strip over ``u_link0`` is blocked while the logic is placed, as the bands in front of the PHY
  edges already were, so that only strip registers, repeaters and the buses use it.
- Anchors held through global placement, as the strip registers are: the decoder's registers in a
  block beside the configuration pins; the release controller, register file, framing, SYSREF and
  SYNC~ control in a block along the strip beside the corner; the mapper's input registers spread
  over the east region in rows by octet (octet 0 at the bottom, beside its output pins); each
  region's reset retime register in its region; the SYNC~ registers under their pins.
- Global placement with ``-max_phi_coef 1.01``.

The anchors came one cause at a time. With the strip blocked and nothing held, the decoder
followed the register file west, 2 mm from the mapper's table and from its pins, and after the
tree the table read missed setup by 1.4 ns. Holding the decoder alone pulled the whole corner
logic east and pushed the mapper west, and the low-fanout registers landed far from their loads
(the east region's reset retime register in the west strip, the SYNC~ registers in the east
region). Holding the mapper's input registers in one column along the east region's west edge
overflowed the upright layers where the buses turn south (2,990 after three rounds of a trial
global route, 556 after fifty), so they are spread over the region's width, and the corner block
spans the strip up to the east end of ``u_link1``.

The placer diverged at its default step limit once the strip was blocked (``GPL-0999``, back to
an overflow of 0.2, and legalization then moved cells up to 1.4 mm, into the bands), at 1.03 with
the anchors as well, and converged at 1.01 after about 2,200 iterations::

    [INFO GPL-1014] Final placement area: 235457.22 (+0.00%)

Results
-------

===========================================  =========  ===========  ===============  ===============
placement                                    func WNS   east Metal2  strip over       strip over
                                             (ns)       p90          u_link0 M3/M5    u_link1 M3/M5
===========================================  =========  ===========  ===============  ===============
scripts as committed (density 0.65)          +0.022     1.30         0.72 / 0.68      0.47 / 0.29
density 0.45                                 -0.069     1.08         1.02 / 0.80      0.68 / 0.57
density 0.45, strip blocked                  +0.069     1.31         0.60 / 0.38      0.64 / 0.42
this run (blocked, anchors, step 1.01)       -0.060     1.17         0.75 / 0.71      0.76 / 0.66
===========================================  =========  ===========  ===============  ===============

Strip columns are the mean demand of the two horizontal layers. The first two WNS figures are the
placement log's, the others ``make top-report``'s. This run's worst path is the mapper's table
read into the decoder's response (``u_mapper.g_entry[28].value[2]`` to ``u_cfg.resp_data[2]``,
4,665 um of wire). The top has 17,979 cells (308,711 um2), 25.3% of its rows, and 80.1% of the L
is covered by partitions and cells; the east region now holds the mapper over its whole height.

The strips carry more wire than before: the mapper's input registers sit in the east region, so
every lane bus runs the whole strip, and the corner block adds its own wiring over ``u_link1``. The
horizontal layers are judged by the routing stage's global route (``jrx-route-4``), which ended
without overflow.

Not checked here: the congestion figures come from our own count of guides, and the partition
views are from placement, with the partition's tree insertion stated (2.1 ns slow).
