jrx-groute-2: TopMetal1 overflow at the top's first global route
================================================================

The top's first global route stopped the routing stage (GRT-0116) on the placement of ``a9536ae``
(density 0.50, record jrx-place-7) and the tree of the partition's tree-stage views. These trials ran
the stage's script up to its first global route on one tree database (``6_2_cts``), two threads each.

Pads
----

The tree script laid a pad chain from its tap toward the tap's feed, one pad step a pad. For the
cluster taps of the strip the chain was longer than the way to the feed, so it ran past the feed to
the strip's row ends, where the nearest row points piled the pads (26 pads of the north tap within
20 um). Their clock nets, held to Metal5 and TopMetal1, had only TopMetal1 to turn on there. Such a
chain is now laid in lanes of three pads across its tap, one pad step apart, each lane two rows
further toward the core's middle. Tree figures after the change: tap skew 71 ps at slow and 38 ps at
fast, all-register skew 335 and 338 ps, insertion 4.094 and 1.928 ns.

Layer ranges
------------

TopMetal1 is the only upright layer in a Metal5 to TopMetal1 clock range, and its capacity between
the supply straps is low, so every upright run of a clock net that drives buffers competes there.

.. list-table:: First global route, overflowed edges after 50 rounds
   :header-rows: 1

   * - variant
     - Metal3
     - Metal5
     - TopMetal1
     - total
   * - pads piled, clock Metal5-TopMetal1
     - 
     - 
     - 135 (max 9)
     - 
   * - pad lanes, clock Metal5-TopMetal1
     - 4
     - 2
     - 102 (max 2)
     - 108
   * - same, TopMetal1 derate 0 (trial v3)
     - 4
     - 2
     - 102
     - 108
   * - pad lanes, clock Metal4-TopMetal1
     - 3
     - 3
     - 0
     - 6
   * - same, Metal3 derate 0.10 (trial v1)
     - 0
     - 0
     - 0
     - 0
   * - same, Metal5 derate 0 (trial v2)
     - 0
     - 0
     - 0
     - 0

A TopMetal1 derate of 0 left its capacity as it was (375,870 in both), so the overflow is the straps'
and the range's. After the change of range the TopMetal1 overflow went, and the six signal edges
that stayed lay in one column of global cells at x = 1,605.6 to 1,612.8 um, y = 857 to 1,008 um, in
the strip over ``u_link1``'s clock taps, each one track over (capacity 27 to 32). The flow now takes
Metal4 to TopMetal1 for those clock nets in the global route stage, the detailed route and the top's
ECO, and no derate on Metal5 (trial v2), whose use was 25%.

The trunks' upright runs already lay on Metal4 with the old range (the clock trunk layers row of the
pending list), so the range is not expected to move them further. The trunk layer check is read on
the next routed top.
