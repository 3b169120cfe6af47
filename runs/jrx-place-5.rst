Top placement 5: MAP_SOURCES = 16
=================================

The first synthesis of the top counted 20,790 cells with 32 sources per output octet, 12,621 with 16 and
8,818 with 8 (synthesis buffers aside). The specification plans about 14,000, so the mapper now has 16
sources, and this run rebuilt the top from synthesis with the scripts of run 4 unchanged, on the
partition's placed-stage views. Timing is at slow_1p08V_125C (setup) and fast_1p32V_m40C (hold) with ideal
clocks, so the figures are estimates.

The smaller mapper takes 83,000 um2 of cells out of the east region, which the floorplan sizes from the
synthesized area at 45% density: it narrows from 630 to 440 um, and the die from 4,274.4 to 4,084.4 um.

==========================  ===============  ============  ================  ===================
MAP_SOURCES                 func WNS / TNS   shift WNS     hold (fast)       die (um), L area
==========================  ===============  ============  ================  ===================
32 (run 4)                  0.022 / 0.000    20.330        0.091             4,274.4 x 2,680.6, 6.315 mm2
16                          0.069 / 0.000    20.386        0.096             4,084.4 x 2,680.6, 6.111 mm2
==========================  ===============  ============  ================  ===================

The worst functional path is now the configuration decoder's drop counter
(``u_cfg.reg_address[0]`` to ``u_cfg.dropped[0]``, 12 stages, 7 of them logic, 1,344 um of wire), then the
release controller's reference gaps from ``u_sync.sync_high[3]`` (17 stages, 8 logic, about 1,000 um).
The electrical report is empty. The top has 17,344 placed cells (293,372 um2) and 80.9% of the L is
covered by partitions and cells. The run was made in a build folder of its own
(``make BUILD=build/s16 top-place top-report top-picture``); the clock tree and routing were not run on it.
