Top placement 2: the partition's placed-stage views
===================================================

This run used the partition's own abstract and timing views, written from its placed database
(outline 1,300.32 x 893.76 um, PHY pins at the west end of its south edge). The top's RTL was
still being written. Timing is at slow_1p08V_125C (setup) and fast_1p32V_m40C (hold) with ideal
clocks and the partitions by their Liberty views, so the figures are estimates.

Logic in the PHY buffer bands
-----------------------------

The first placement on these views missed by 0.311 ns in functional mode. The worst path left the
configuration decoder in the east region and came back through a gate 800 um away, in the band
of rows below ``u_link0`` that holds the PHY port buffers::

    _40716_    sg13g2_nor2_2    2841.6     15.1
         1    0.212    1.375    1.635    6.316 ^ _40716_/Y (sg13g2_nor2_2)
    -0.311   slack (VIOLATED)

Global placement saw the band as free rows. The bands in front of the partitions' PHY edges are
now blocked while the logic is placed, and unblocked before the ports are buffered.

scan_en at the functional clock
-------------------------------

With ``scan_en`` free in the flow constraints, its paths into the partitions' ``scan_en`` pins
missed by up to 2.438 ns and held ``repair_timing`` on 1,201 endpoints. ``scan_en`` settles long
before a shift and is constant at sign-off, so the flow constraints now keep only its hold checks.
Repair then worked on 206 endpoints.

Placement density
-----------------

At a target density of 0.55 global placement diverged at an overflow near 0.19 and went back to
its snapshot at 0.247 (``GPL-0998``, ``GPL-0999``). At 0.65 it finished at iteration 469 with no
divergence, and the worst path became 0.10 ns better.

test_mode had no port buffer
----------------------------

``buffer_ports`` and ``repair_design`` skip a net under case analysis, so ``test_mode`` drove
1.4 pF across the die from its port, with a slew of 12.99 ns at ``u_reset_west``. The placement
script now releases the case analysis while it buffers and repairs. The electrical report is
empty afterwards.

Results
-------

==========================  ================  ==================  ==============
step                        func WNS / TNS    flow WNS            hold (fast)
==========================  ================  ==================  ==============
first run                   -0.311 / -2.126   -2.438              0.088
scan_en setup released      -0.311 / -2.126   -0.311              0.091
bands blocked               -0.007 / -0.007   -0.007              0.092
density 0.65                0.098 / 0.000     0.098               0.104
test_mode buffered          0.098 / 0.000     0.098               0.104
==========================  ================  ==================  ==============

Shift mode has 18.77 ns of setup slack. The die is an L of 4,274.4 x 2,680.6 um with 6.315 mm2
inside the outline. The top has 27,767 placed cells (406,239 um2) and the partitions fill
4,648,696 um2, which is 80.0% of the L and 29.1% of the rows. The worst functional path is now
from ``u_sync.sync_high[3]`` to ``u_release.gap_ref[0]`` (15 stages, 9 of them logic, 1,553 um
of wire). Nothing was routed, and the clock tree, hold repair and IR drop were not run.
