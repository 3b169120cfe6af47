Partition placement 2: lane fences
==================================

The fences of run 1 took three more runs to work. Timing is at slow_1p08V_125C with ideal
clocks and placement parasitics.

Global placement diverged with the keep-outs
--------------------------------------------

With the fences and the SRAM keep-outs and corridors as blockages, RePlAce counted every
blockage against each fence::

    [INFO GPL-0015] Region area:                376283.712 um^2
    [INFO GPL-0017] Fixed instances area:       381490.301 um^2
    [INFO GPL-0019] Utilization:                 -2468.107 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fences already keep the placer's cells out of the keep-outs and corridors, so global
placement now lifts the blockages and draws them again after it (``global_place.tcl``).
Detailed placement and later stages see them.

Cells joined the wrong fence
----------------------------

The next run placed, but 1,015 of lane a's cells were in the south fence (setup -0.099 ns).
The tie cells for lane a's SRAM pins had been made before the SRAMs were placed, so they stood
at the origin, and joining by location sent them south. The floorplan now joins cells by name.
The run after it still had 643 of lane a's cells in the south fence: buffers that the
timing-driven global placement kept, which belonged to no fence and were placed in the keep-out
below the stack. The placer now keeps none (``-keep_resize_below_overflow 0``), and a cell
outside every fence joins by name.

The reset bypass set the worst slack
------------------------------------

That run's worst path was ``rst_n`` through the test-mode bypass into the reset pins of
lane a, a recovery check at 7.272 ns::

    -0.394   6  rst_n -> u_lane_a/u_decode/after_q[2]$_DFF_PN0_/RESET_B

The path runs only in test mode, at the 25 MHz shift clock. The flow constraints now give
paths from ``rst_n`` five cycles, and take no path from the static ``test_mode``.

Lane b's outputs were then given the east end of the north edge, above their corridor.

======================================  ===================  ===============  ============
run                                     setup WNS/TNS (ns)   hold WNS (ns)    utilization
======================================  ===================  ===============  ============
fences and blockages                    not placed           not placed       
blockages lifted                        -0.099 / -0.10       +0.048 (fast)    53.1%
tie cells joined by name                -0.394 / -11.13      +0.049 (fast)    53.1%
no placer buffers, reset multicycle     +0.018 / 0           +0.050 (fast)    52.9%
lane b's outputs at the east end        +0.181 / 0           +0.049 (fast)    52.9%
======================================  ===================  ===============  ============

The picture shows the last run, whose views the top took at the time. No picture was kept
of the runs between. Nothing was routed, and run 3 shows that these figures were optimistic.
