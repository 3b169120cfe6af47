clean-7: the lane receive fixes through the partition flow, and the top's first global route
============================================================================================

The RTL of ``591bedd`` mends three faults of the lane receive path (review rows F1 to F3). The
partition was built from a clean clone of ``591bedd`` with ``make link-signoff
SIGNOFF_FLAGS=--record`` at ``/var/cache/jrx-run``, with the default thread counts (four, eight for
the detailed route and the ECO). Its routing stage ran the scripts of ``591bedd``. The ECO stage
stopped four times on faults that this RTL's layout brought out, and each was mended in the flow
before it ran again from the routed database (``make -o .../7_2_route.odb link-signoff``), the
clone moved to the commit of the mend. The last of those, ``04382c8``, ran the ECO rounds, the
finish and the sign-off. The scripts that differ between ``591bedd`` and ``04382c8`` at the partition
are the ECO's and ``route_clean.tcl``, whose change acts only on DRT-1231, which the routing stage
did not meet, so a clean run of ``04382c8`` gives the same routed database.

The partition ECO
-----------------

- ``repair_timing -hold`` stopped with RSZ-3009 on port drivers and on ``input8465/X`` (52
  endpoints short, the worst ``scan_out[1]`` at -0.157 ns at fast). Every endpoint within 0.05 ns
  of hold at either corner now gets its own delay cell ahead of the repair, in front of an output's
  driver or a register pin (``c0cf6bc``, ``a8d29d1``, ``57f90b4``, review row R33).
- The global route after it stopped on an empty vector. That went with the mend above, and the ECO
  also takes off a buffer left without loads (none found since).
- ``detailed_route`` stopped with DRT-1231 on ``u_marks_b/u_ram/A_BM[0]``, an SRAM pin with no cell
  within 5 um. The pin's net and the nets with a guide within 5 um now lose their wires and the
  route runs again (``395fbae``). It took 33 nets, then routed.
- The router then stood at 373 markers (Metal2 shorts and spacing) for 64 passes at the south edge,
  among the 40 phy_a port buffers that the ECO had moved back across the SRAM stack and their 40
  delay cells for hold. A port buffer now moves only where its path has less than 0.1 ns of setup
  slack (``04382c8``): none of the 40 moved, and 12 delay cells went in for hold.

With all four mends the ECO's route went from 1,204 markers to 238 and stayed there through its 64
passes and a session that routed the 56 signal nets at the markers again: 199 spacing and 39 shorts,
115 on Metal1, 88 on Metal2 and 35 on Metal3, many with VDD and VSS and with the partition's own clock
nets (``clock_split_net_*``, ``clknet_0_*``), spread over x = 650 to 975 um. The run was stopped
there, so the partition has no final database, views or sign-off from this RTL. The cause is not
found. A trial on the same state with only the pin's own net routed again at the DRT-1231 (in place of
the 33 nets) read 385, 306 and 297 markers after one, two and three passes, so the rerouted neighbours
are not the cause. The first markers of the report lie at the output pins of clock buffers of the
partition's tree (``clock_split_311209``, ``clkbuf_0_clk_b_regs``, ``clkbuf_1_1_0_clk_b_regs``,
``delaybuf_68_link_clk``, ``delaybuf_69_link_clk``): Metal1 spacing between their clock nets and the
VDD and VSS rails, and Metal2 and Metal3 spacing to signal nets beside them. Those cells have the same
place and orientation in the routing stage's database as in the ECO's state before its route, and the
routing stage had ended with 0 markers.

Two trials on the routing stage's own database, with no ECO change, narrow it down. A new session that
runs ``detailed_route`` on it stops with the same DRT-1231 on ``u_marks_b/u_ram/A_BM[0]``. With only
that pin's net (``net768``) unrouted, the route goes on and reads 296 and 280 markers after its first
passes, most of them on the clock nets (``clknet_*``, ``clock_split_net_*``, ``delaynet_*``). So the
markers come from routing this database again in a session of its own, not from the ECO's cells or
moves, and the DRT-1231 mend needs only the pin's own net. In clean-6, on the RTL before the mend and without the four mends, both ECO rounds had ended
with 0 markers. Where the markers lie against the cells that this round added or moved was not
checked, since the stopped run wrote no database.

The routing stage's own log (``logs/7_2_route.log``) was cut by a restart that make began on the
routing stage and that was stopped within seconds; its reports and database stand. Its first
extraction read setup -0.150 ns (26 endpoints in the lane counters) and hold -0.157 ns at fast.

The top
-------

The top was tried on the partition's views written from its tree database (``6_cts``), before the
final views existed, in scratch clones. The placement of the top does not depend on the views'
timing: the placed databases on views from ``5_2_place`` and from ``6_cts`` had one md5 (444f33cc),
so the global-route figures below hold for the final views too, apart from the pads that the tree
adds.

- Tree stage: tap skew 43 ps at slow and 39 ps at fast, all-register skew 308 ps at slow and 323 to
  338 ps at fast (limit 600).
- The band tap's pads were legalized from x = 920 to 1,580 um along the five band rows, and the
  first global route sent ``branch_band_2_net`` up TopMetal1 over ``u_link1`` (R30). With its pads in
  front of its first repeater (``c98854f``) the net stays within 30 um of its pins.
- The first global route ends with 331 overflowed edges after 50 rounds (381 with the band fix):
  Metal2 65, Metal3 55, Metal4 71, Metal5 74 and TopMetal1 116. The signal overflow lies in the
  strip at x = 1,600 to 1,760 um and at the east region's mouth (x = 3,700 to 4,000 um), the
  TopMetal1 overflow among the pad chains, whose clock nets can turn only on TopMetal1 (12 pad nets
  in one global cell of ``pad_west_u_link3``). The stage stops there (GRT-0116).
- With the overflow allowed (``4617a7a``), the repair after the first global route ran over 70
  minutes in one pass: each repeater made the incremental route maze-route again through the
  congested cells. That change is reverted (``2125ee6``).

The top has no routed database from this RTL, so neither its sign-off nor flat timing ran.
