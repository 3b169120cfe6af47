Top clock tree 1: trunks from the inner corner, leaf trees, post-tree repair
==========================================================================

The top's tree is built by ``flow/jrx/clock_tree.tcl`` (``make top-cts``) on the placed database. A
root buffer sits at the ``link_clk`` pin at the notch's inner corner, and two trunks of
``sg13g2_buf_16`` at most 400 um apart run along the centre lines of the south and west strips.
Each tap is fed from the trunk at its projection onto the strip: a buffer beside each partition
clock pin, and one at the centroid of each of the seven top clusters (corner, east region, the
strip beside each partition, the north end of the west leg). Leaf trees under the cluster taps,
and under the clock gates with more than eight registers, are built by
``clock_tree_synthesis -clk_nets``. Pads of ``sg13g2_buf_2`` ahead of each tap then set every
partition tap to one arrival and every cluster tap later by the partition insertion less the
cluster's own. All figures are at placement parasitics, with the partition's insertion stated
(1.5 ns slow, 0.7 ns fast) because its views still come from placement.

The tree builder put buffers in the notch
-----------------------------------------

The first runs stopped in legalization after the leaf trees::

    [INFO DPL-0035]  clkbuf_4_14_0_tap_west_u_link3_net
    [ERROR DPL-0036] Detailed placement failed.

Those buffers stood at (1,375, 2,680) um, on the die's bounding box in the notch. The builder's
obstruction handling moved them out of the partition and the blockages, and it knows only the
die's bounding box. The leaf trees now run with ``-no_obstruction_aware``, and any tree buffer
that is away from every row goes to the nearest row before legalization.

The partition's placement-stage clock pin loads its branch with 1 pF
--------------------------------------------------------------------

The placement-stage view has 0.98 pF on ``link_clk`` (the partition's unbuffered clock net). The
``u_link2`` tap buffer can only stand in the corner region, 260 um of wire from its pin in the
channel, and that wire into 1 pF took 0.56 ns at both corners. Balanced at the slow corner, it left
``u_link2`` 0.28 ns late at the fast corner. The partition's own tree replaces that load with one
root buffer, so the view that the tree stage derives for the top takes 0.02 pF for the pin, and
adds the stated insertion to the clock-to-output and constraint arcs.

Clock gates clocked their registers early
-----------------------------------------

The builder clocks each ``sg13g2_slgcp_1`` like a register, a level or two above the registers of
its cluster, so the 35 gated groups (the mapper's table, the top's configuration registers) came
0.4 to 0.6 ns before the rest::

    gate round 1: 35 gates, worst error 0.599 ns, 35 changed
    gate round 4: 35 gates, worst error 0.079 ns, 1 changed

Pads ahead of each gate now bring the mean of its registers to that of the cluster's
free-running ones. A pad is about 0.1 ns, so the partition taps can still end 0.1 ns apart. A last
step stretches the wire between each partition tap's pads once, measures the change, and sets
it (6 to 26 um here).

Results
-------

==========================  ==========  ==========  ==========  ==========  ==========  ==========
run                         insertion   tap skew    all-flop    insertion   tap skew    all-flop
                            slow (ns)   slow (ps)   slow (ps)   fast (ns)   fast (ps)   fast (ps)
==========================  ==========  ==========  ==========  ==========  ==========  ==========
1 pF pin, gates unpadded    3.051       83          649         1.601       279         521
pin 0.02 pF, gate pads      2.769       96          283         1.241       34          157
pad wire trimmed            2.776       58          304         1.244       26          159
limit                       5.1         150         600         5.1         150         600
==========================  ==========  ==========  ==========  ==========  ==========  ==========

The script placed 292 buffers. The clusters' registers at the slow corner, with the partition
registers at 2.58 to 2.64 ns:

=============  =========  ========  ========  ========
cluster        registers  min (ns)  mean (ns) max (ns)
=============  =========  ========  ========  ========
east           1,781      2.472     2.611     2.711
south_u_link0  660        2.626     2.650     2.696
south_u_link1  355        2.478     2.617     2.776
corner         64         2.565     2.660     2.771
west_u_link3   56         2.595     2.617     2.648
north          38         2.628     2.631     2.639
west_u_link2   12         2.604     2.605     2.606
=============  =========  ========  ========  ========

Post-tree repair (``flow/jrx/cts.tcl``) took the slow setup slack from -0.259 to 0.072 ns and the
hold slack from -0.144 to 0.059 ns with 171 hold buffers, and it buffered ``test_mode``, whose
15 loads across the die had 12.6 ns of slew because repair skips a net under case analysis.

Not checked here: the arrivals after routing and extraction, and the partition's real insertion,
which its final views will give. The near clusters carry 1.3 to 1.5 ns of pads, whose 5% derate
is part of the hold figures.

.. image:: jrx-cts-1.png
