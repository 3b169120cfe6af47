Partition route 2: wider corridors and routability-driven placement
===================================================================

Detailed routing in ``jrx_link-route-1`` was still at 1,984 markers after four rounds of about ten
minutes, with most markers at the three corridors where all 476 nets between the two bands cross
the SRAM stack. These runs change the outline, then the global placement, and take the partition
from synthesis to a routed database with no marker.

.. image:: jrx_link-route-2.png

Outline
-------

The end corridors were 52 um between the SRAM keep-outs and the core edge, and with the 20 um between
the SRAM columns they gave about 680 upright tracks on Metal2 and Metal4 for the crossing nets. The
outline is now 1,411.2 by 823.2 um (was 1,300.32 by 893.76 um), so the end corridors are 107 um wide and
the area, and with it the 52% utilization, stays as it was (1,161,700 um², placed at 53.5%). The SRAM
rows stay centred, back to back, 40 um apart.

On the first attempt the placement stage stopped in its incremental global route::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (151, 42) usage=65535 limit=1700

The edge lies in the first row of global-routing cells inside the SRAM stack, and the usage had wrapped
below zero after legalization moved a cell across the stack. The stage now routes afresh after its
repair instead of closing an incremental route (``flow/jrx_link/place.tcl``).

First detailed route: a hot spot north of the stack
---------------------------------------------------

With the wider corridors, global routing ended with no overflow (setup -0.039 ns, hold +0.009 ns on
global routes), and detailed routing fell faster than before, from 13,182 markers in the first round
to 144 in round 15. It then stalled::

    [INFO DRT-0199]   Number of violations = 144.
    [INFO DRT-0199]   Number of violations = 144.
    [INFO DRT-0199]   Number of violations = 504.
    [INFO DRT-0199]   Number of violations = 263.
    [INFO DRT-0199]   Number of violations = 163.

All 144 markers of round 15 lay in one spot of about 200 by 100 um north of the stack (x 950 to
1,150 um, y 600 to 700 um), on Metal2 and Metal4, where lane a's 256x16 SRAM has its pins, each with
its two hold cells, and where the register block (``u_regs``) sits. The corridors themselves were
clean. The timing-driven global placement had packed those cells at its target density with no regard
for the wires. That run was stopped after round 20.

Second detailed route: routability-driven placement
---------------------------------------------------

Global placement now runs in routability mode as well (``flow/jrx_link/global_place.tcl``). It inflated
the cells in crowded tiles by 6.3% in all::

    [INFO GPL-1014] Final placement area: 309096.57 (+6.28%)

Every later stage is unchanged. Timing came out better at every stage, and detailed routing (8
threads) reached no marker in round 20 after 30 minutes. One round of antenna repair followed, whose
routing again ended with no marker, and the antenna check then found nothing::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Results
-------

===========================================  ==========  ==========  ===========  ========================
stage                                        setup WNS   hold WNS    overflow     detailed-route markers
                                             slow (ns)   fast (ns)
===========================================  ==========  ==========  ===========  ========================
route-1, 1,300.32 um outline, global route   -0.111      -0.007      0            1,984 after round 4
wider outline, placed                        -0.142      +0.050      --           --
wider outline, global route                  -0.039      +0.009      0            144 after round 15, stalled
routability mode, placed                     -0.024      +0.050      --           --
routability mode, tree                       +0.347      +0.056      --           --
routability mode, global route               +0.017      +0.047      0            0 after round 20
===========================================  ==========  ==========  ===========  ========================

=================================  ====================  ====================
markers by round                   timing-driven         routability-driven
=================================  ====================  ====================
round 1                            13,182                12,749
round 2                            5,588                 3,917
round 4                            1,617                 970
round 8                            760                   98
round 15                           144                   0 (round 20)
=================================  ====================  ====================

Timing before extraction is an estimate. Cells: 18,992 at global route, utilization 56.5% of the core
with the tree and the repair cells (53.5% as placed).

Not checked in these runs: extraction, sign-off timing, DRC and LVS, which follow from the routed
database in the finish and sign-off stages.
