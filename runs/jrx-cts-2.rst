Top clock tree 2: clock slew at the clock gates and in the PHY bands
=====================================================================

The first tree (``jrx-cts-1``) met its skew figures, but the clock-pin slew at the typical corner,
which sign-off holds to 150 ps, was over on 33 registers. Two causes showed in the slew list::

    0.369  u_mapper.g_entry[6].value[0]$_DFF_PN0_/CLK      (slow corner)
    0.294  u_strip2.lane_b_data_q[15]$_DFF_PN0_/CLK       (typical corner)

The mapper's 32 clock gates and the top's small gated groups were left out of the leaf trees when
they had eight registers or fewer, so each ``sg13g2_slgcp_1`` (the only size) drove its registers
itself. Every gated net is now listed for the tree builder, which puts a buffer behind each gate.
Listing them also showed that the builder looks the names up exactly as the database spells them,
escapes included, so the list goes to it as one plain string (with a Tcl list the bracketed names
failed with ``CTS-0056``).

Placement had left 40 strip registers of ``u_link2`` in the band of rows under the channel between
``u_link2`` and ``u_link1``, 900 um from the corner region whose leaf tree reached them. Registers
in the bands in front of the PHY edges now form a cluster of their own, with a tap in the band.

A first attempt split every register more than 400 um from its cluster's centroid into a second
cluster. The strips are 1,300 um long, so that split both ends of a strip into one cluster, and it
was dropped.

==========================  ==========  ==========  ==========  ==========  ==========  ==========
tree                        tap skew    all-flop    insertion   tap skew    all-flop    over 150 ps
                            slow (ps)   slow (ps)   slow (ns)   fast (ps)   fast (ps)   at typical
==========================  ==========  ==========  ==========  ==========  ==========  ==========
``jrx-cts-1``               58          304         2.776       26          159         33
gates buffered              60          304         2.777       29          158         5
band cluster                10          255         2.748       28          87          0
16 mapper sources           14          219         2.721       28          91          0
==========================  ==========  ==========  ==========  ==========  ==========  ==========

The last row is the same script on the placement with 16 mapper sources (``make top-cts``), where
the worst clock-pin slew at the typical corner is 77 ps. Post-tree repair there gave 0.081 ns of
setup slack at the slow corner and 0.050 ns of hold slack at the fast corner, with 233 hold
buffers. Figures are at placement parasitics, with the partition insertion stated as before.

.. image:: jrx-cts-2.png
