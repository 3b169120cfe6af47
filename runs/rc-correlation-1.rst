Wire RC correlation 1: flow estimates against sign-off's extraction
===================================================================

Both levels estimated their wires with the platform's ``setRC.tcl``, while sign-off extracts the
routed layout with the kit's OpenRCX rules, 20 ohm for each cut on Via1 to Via4 and 4 ohm on
TopVia1, and scales capacitance by 1.12 at the slow corner and 0.88 at the fast one. On the same
top netlist the flow read -0.615 ns at global route and sign-off -1.486 ns, so repair at global
route stopped short of what sign-off wanted.

We now fit the wire model to sign-off's own extraction. ``scripts/fit_layer_rc.py`` reads the
routed DEF that sign-off extracted (routed length per layer and cuts per via layer for every net)
and the slow SPEF of the same layout (each net's total capacitance, which holds no pin
capacitance since the file says ``PIN_CAP NONE``, and the sum of its resistors). It fits
capacitance and resistance per um for each layer, and resistance per cut, by least squares over
the signal nets of both levels (38,297 nets), with TopMetal1 and TopVia1 taken from the clock
nets, the only ones routed there. The result is written to ``flow/common/parasitics.tcl``, which
both flows now read in place of ``setRC.tcl`` and which applies sign-off's capacitance scale for
each corner that the session defines.

Fitted values
-------------

Values are nominal (typical corner). Capacitance includes coupling to neighbours, as it is seen
from the net.

=========  ============  ============  ============  ============
Layer      Old R ohm/um  Fit R ohm/um  Old C fF/um   Fit C fF/um
=========  ============  ============  ============  ============
Metal2     2.535         0.438         0.169         0.141
Metal3     1.543         0.440         0.183         0.214
Metal4     0.631         0.438         0.166         0.173
Metal5     0.684         0.440         0.086         0.218
TopMetal1  unset (0)     0.0116        unset (0)     0.099
=========  ============  ============  ============  ============

=========  ==========  ==========
Cut        Old R ohm   Fit R ohm
=========  ==========  ==========
Via1-Via4  2.0         20.05-20.11
TopVia1    0.4         3.97
=========  ==========  ==========

Resistance is fitted to 0.1% per net, since sign-off's resistors are the wire and the cuts only.
Capacitance is fitted to a median of 8.8% per net on nets over 50 um. Fitted alone, the partition
gives 0.154, 0.208 and 0.178 fF/um on Metal2 to Metal4 and the top 0.138, 0.215 and 0.171, so one
set serves both levels. Metal1 and TopMetal2 carry no routed wire in either level. Their
resistance comes from the technology LEF, and their capacitance is that of Metal2 and TopMetal1.
For placement estimates the file gives 0.948 ohm/um and 0.195 fF/um for signals (0.173 before),
and 1.93 ohm/um and 0.178 fF/um for clocks, with the routed vias folded into the resistance.

The old model was low mostly in its capacitance per um. On nets routed over 100 um, the top's
global-route estimate had 70% of sign-off's capacitance. The old values applied to the routed
wires themselves give 68%, so the route's length against the guides accounts for only 3%, and
the rest is the Metal5 value (0.086 fF/um against 0.218), the missing slow-corner scale and the
empty TopMetal1. In the partition the same figures were 85% and 82%.

Estimate against extraction on the worst paths
----------------------------------------------

Each row takes the 20 endpoints with the worst setup slack on sign-off's slow SPEF, read into the
routed database, and compares the flow's estimate at the same endpoints (flow SDC, slow corner,
propagated clocks, 4 threads). A positive difference means the estimate is optimistic.

===================================  ========  ======  =========  ========  =========  ===========
Estimate                             RC        WNS ns  Sign-off   Mean ns   Mean abs   Max abs ns
===================================  ========  ======  =========  ========  =========  ===========
jrx global route (7_1_groute)        old       -0.615  -1.486     +1.837    1.837      2.556
jrx global route (7_1_groute)        fitted    -1.435  -1.486     +0.075    0.122      0.458
jrx_link global route (7_1_grt)      old       -1.053  -0.906     +0.734    0.734      1.795
jrx_link global route (7_1_grt)      fitted    -0.838  -0.906     +0.129    0.402      1.156
jrx_link guides on the final layout  old       -0.858  -0.906     +0.491    0.525      1.138
jrx_link guides on the final layout  fitted    -0.802  -0.906     -0.114    0.240      0.463
jrx placement (final layout)         old       -1.110  -1.486     +1.571    1.571      2.002
jrx placement (final layout)         fitted    -1.201  -1.486     +0.667    0.667      1.019
jrx_link placement (final layout)    old       +0.331  -0.906     +1.579    1.579      2.028
jrx_link placement (final layout)    fitted    -0.352  -0.906     +1.013    1.013      1.439
===================================  ========  ======  =========  ========  =========  ===========

The partition's global-route database predates its ECO rounds, so its endpoints see a slightly
different netlist. The rows on the final layout use the guides left in it (a few nets touched by
the ECO have none) and time the very netlist that sign-off extracted.

With the fitted values the global-route estimate leans slightly pessimistic in the partition. Its
short nets are estimated from gcell centres. The median net, which is short, comes out 29% high
in capacitance and 36% in resistance, while nets over 100 um are 2% and 5% high in total. A deep path collects
that, for instance the worst ``u_count_unexpected`` path, whose data path reads 7.00 ns against
sign-off's 6.72 ns while its clock arrivals move together.

Placement estimates stay optimistic, since a Steiner tree is shorter than the routed net. On nets
over 100 um they give 82% of sign-off's capacitance in the partition, where nets detour around
the SRAM stack, and 96% at the top. A wire RC per um cannot mend that, so timing repair that must
agree with sign-off should run on global routes or on sign-off's SPEF, not on placement
estimates.

Not checked
-----------

- Only the slow corner was compared. The fast and typical corners use sign-off's scale on the same
  fit, and hold at the fast corner was not compared.
- No stage was rerun with the new file. Repair at placement, tree and global route will now work
  against larger wire loads, and the partition's views for the top will change with it.
- The top's ``set_wire_rc -clock -layers {Metal5 TopMetal1}`` lines, which follow the opening
  script in the tree, tree repair and route stages, still override the fitted clock value there.
- The fit comes from one routed layout of each level. A layout with a different share of Metal2
  or of congested areas will shift the coupling part of the capacitance.
