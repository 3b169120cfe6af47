Top routing 1: global route, partition-edge diodes and a first detailed route
=============================================================================

``flow/jrx/route.tcl`` puts an ``sg13g2_antennanp`` beside each partition input and beside each
gate that a partition output drives (820 diodes), routes globally with signals on Metal2 to Metal5
and the clock nets that drive buffers on Metal5 and TopMetal1, repairs timing on the global
routes, and adds diodes where the routes still break the antenna rule. The detailed step places
fill (no decap) and routes. These runs started from the tree of ``jrx-cts-1`` on the placement
with 32 mapper sources. The last rows of the table are from the placement with 16 sources and the
tree of ``jrx-cts-2``.

The strips ran out of horizontal tracks
---------------------------------------

With the usual adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) global routing failed::

    Metal2   151051   78062   51.68%   1 /  3 / 6816
    Metal3   264152  136224   51.57%   3 /  1 / 1942
    [ERROR GRT-0116] Global routing finished with congestion.

Most of the overflow was in cells of no capacity, over ``u_link0`` and in the notch. The nets
there were strip nets (a mapper input register at (2,641, 1,071) um and its driver at (2,046,
1,071) um, for example) that the router had pushed out of the south strip, where every lane bus
runs east on Metal3 and Metal5 alone and the placer had also spread mapper logic. With 0.3 on
Metal2, 0.15 on Metal3, 0.1 on Metal4 and 0.05 on Metal5 the overflow was 0.

Repair at global route
----------------------

The global routes loaded some weak gates far more than the placement estimate did::

    1    0.126    1.639    1.340    9.588 ^ _32562_/Y (sg13g2_a22oi_1)
                                   -0.534   slack (VIOLATED)

``repair_design`` and ``repair_timing`` now run on the global routes (incremental), with the same
partition margins as the tree stage. That took the slow setup slack from -0.534 to 0.048 ns.

Signal nets on TopMetal1
------------------------

The global router appears to give every net the top of the clock range, so 45 signal nets took a piece of
TopMetal1 (``_00098_``, from a mapper gate to its register, for one). Antenna repair by diodes
only, in place of jumpers, did not change that, nor did ``-critical_nets_percentage 0``. The
detailed router then needs the range up to TopMetal1 for every net (``DRT-0155`` otherwise).

Detailed route did not converge
-------------------------------

The violations fell from 33,021 to 1,139 in five iterations and then stayed::

    Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..l1
    Metal Spacing      168     14     29      4      7
    Short              416    163     92    166     38

The shorts on Metal5 and TopMetal1 were there from the first iteration, which points at a fixed
cause rather than crowding. The run was stopped in its sixth iteration, after 75 minutes, also
because its netlist was by then older than the RTL. A first iteration on the current placement
showed the same layers::

    Viol/Layer      Metal2 ... Metal5 To..a1 To..l1
    Metal Spacing     4595 ...    417      0    205
    Min Width            0 ...      0      0    151
    Short            12164 ...   3112    290    331

The technology LEF gives TopMetal1 a pitch of 2.28 um with a width and a spacing of 1.64 um each,
and the floorplan's TopMetal1 tracks use that pitch, so two wires on neighbouring tracks can
never both be legal. The trunks and the 2.2 um straps meet there. Tracks at twice the pitch, or
trunks held to Metal4 and Metal5, are the next things to try, at global route first. The
detailed step now writes its marker file every five iterations, so that the next run shows
where the shorts are.

Results
-------

=========================================  =========  =========  ========  ==========
run                                        setup      hold       overflow  violations
                                           slow (ns)  fast (ns)
=========================================  =========  =========  ========  ==========
global route, stock adjustments            n/a        n/a        12,125    n/a
light adjustments, before repair           -0.534     0.039      0         n/a
light adjustments, repaired                0.048      0.068      0         n/a
detailed route, iteration 5                n/a        n/a        0         1,097
16 sources, tree 2, repaired               -0.049     0.082      0         n/a
=========================================  =========  =========  ========  ==========

Not done: a converged detailed route, fill, GDS and sign-off of the routed top. The partition's
GDS is not written yet, so the GDS rule would leave ``jrx_link`` as an empty cell.

.. image:: jrx-route-1.png
