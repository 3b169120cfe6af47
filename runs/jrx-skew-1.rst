jrx-skew-1: the top's all-register skew and setup miss of clean-9, traced
=========================================================================

Run clean-9's top (the partition's round-2 views, both ECO rounds, ``build/jrx/8_final.odb``) had an
all-register skew of 1.105 ns at slow in its ECO's windows (limit 0.6 ns) and one setup miss in its
stopped sign-off (-0.242 ns, ``phy_lane2[18]`` to ``u_link1/phy_a[18]``). Both were traced on that
final database with its slow extraction (``8_final_slow.spef``), one corner loaded, late arrivals at
the registers' clock pins, partitions and clock gates left out, as the register windows take them.

Clusters
--------

.. list-table:: Top registers by clock tap, slow corner (ns)
   :header-rows: 1

   * - tap
     - registers
     - tree stage's estimate
     - routed, after both ECO rounds
   * - east
     - 1,487
     - 3.717-3.950
     - 4.001-4.235
   * - south_u_link1
     - 622
     - 3.854-3.947
     - 4.244-4.377
   * - west_u_link3
     - 102
     - 3.922-3.968
     - 3.788-3.839
   * - south_u_link0
     - 90
     - 3.826-3.889
     - 4.049-4.129
   * - band
     - 39
     - 3.859-3.876
     - 4.779-4.816
   * - corner
     - 22
     - 3.945-3.947
     - 3.809-3.813
   * - west_u_link2
     - 17
     - 3.935-3.947
     - 3.748-3.757
   * - north
     - 15
     - 3.830-3.846
     - 3.713-3.724

The partitions' registers lay at 3.76 to 4.35 ns (the register windows read for the ECO's second round).
Two causes:

- **The band tap.** Its 39 registers are strip registers of ``u_link2``'s lane b (36) and lane
  valid/error bits, whose data come from ``u_link2``'s east edge at (853.1, 244 to 321) um. They stood
  in the band of rows under the channel between ``u_link2`` and ``u_link1`` (y 7.6 to 16.8 um), which
  has no rows itself. Their branch ran from ``branch_band_1`` at (966.7, 865.6) um to
  ``branch_band_2`` at (992.6, 7.6) um. Routed, that net went west along ``u_link2``'s north edge,
  down the die's west edge at x = 28 um and back east along the band: 0.478 pF, 0.442 ns of wire and
  0.932 ns of slew at ``branch_band_2/A``. A plain first global route of the tree database alone
  (trial, the stage's layer ranges and layer derates, without its region derates) sent it straight down
  the channel on Metal4, 1,152 um of
  guides; the stage's later reroutes took it round.
- **The estimate.** The pad chains of the small clusters came out 0.12 to 0.19 ns faster than the
  tree stage's placement estimate, and the leaf trees of ``south_u_link1`` and ``east`` 0.28 to
  0.43 ns slower. Without the band the top's own registers still spread over 0.665 ns.

The placement's band clearing (``return_band_strays``) ran before the legalization. The global
placement had left these registers in the channel, and the legalization then put them in the band.
A second clearing after it, on a copy of clean-9's placement, returned 148 cells, after which the
bands held 320 cells, every one at a port or partition pin in its band, and none of the strip
registers of ``u_link2``. Those moves left long wires (the reset tree of ``u_reset_west`` through
sg13g2_buf_1 fanout buffers at 2.7 ns of slew, -5.914 ns of recovery slack on the placement
estimate), so the placement now repairs again after the second clearing and clears once more.

Setup miss
----------

The sg13g2_buf_8 ``eco_drive_05322`` at (1100.2,
7.6) um drove ``net5314`` to ``u_link1/phy_a[18]`` at (954.7, 30.2) um and to ``partition_diode_869``
at (707.7, 16.8) um. The route ran east along the band to x = 2,301 um, up the channel between
``u_link1`` and ``u_link0``, west along ``u_link1``'s north edge and down the channel at x = 893 um:
945.6 fF, 1.287 ns of wire and 2.45 ns of slew at the partition pin. The input buffer and the
repair's buffers of that input stood 67 to 145 um from the pin, and its diode 247 um, since the band
was full. Whether the band clearing above lowers that crowding enough was not measured on a routed
layout.

Trials of the changed flow
--------------------------

On the working folder's databases (partition views of clean-9's round 2, ``07ca4a7``):

- Placement: bands 320 cells, all at ports or partition pins; setup +0.047 ns and hold +0.099 ns
  with ideal clocks on the placement estimate.
- Tree stage: no band tap; tap skew 50 ps at slow and 26 ps at fast, all-register skew 463 and
  262 ps, insertion 4.249 and 1.900 ns (estimate).
- Global route stage: first global route with 0 overflowed edges; the stage ended at setup
  -0.018 ns at slow and hold +0.085 ns at fast on its estimate.
- ECO cluster trim, run on clean-9's routed database (``7_2_route``) with its extraction: the
  clusters' windows together gave 3.712 to 4.818 ns at slow and 1.580 to 2.142 ns at fast, against
  3.712 to 4.817 and 1.580 to 2.142 ns in the register windows' file, read flat. With the band the
  latest and without pads of its own before the tap, it put one sg13g2_buf_2 before the taps of
  ``north`` and ``west_u_link2`` (+0.124 and +0.128 ns predicted) and stopped at a predicted 1.056 ns,
  the earliest window then being a partition's. The rest of that ECO ran through its incremental
  route into the detailed route, where the trial was stopped.

No layout of this flow has been routed, extracted or signed off yet.
