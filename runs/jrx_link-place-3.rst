Partition placement 3: timing on global routes
==============================================

Run 2's placement met timing on placement parasitics, so we routed it globally to check the
corridors. All timing is at slow_1p08V_125C with ideal clocks.

The corridors were too narrow for the adjustments, and the detours were not seen
---------------------------------------------------------------------------------

With adjustments of 0.65 on Metal2 and 0.15 on Metal3 and Metal4, global routing overflowed
over the SRAMs, and the slack fell by 4 ns::

    Total           473126        179679           37.98%             3 /  5 / 4321
    violation type: Horizontal congestion
        srcs: net:align_offset\[10\] net:count_disparity\[43\]
        comment: capacity:0 usage:2 overflow:2
    grt setup WNS slow: -3.806

About 500 nets cross the SRAM stack, most of them between the lanes and the shared
registers: 112 ILAS capture bits, 99 ILAS expectation bits, 96 counter bits, 40 PHY bits of
lane a and 37 lane outputs of lane b. A net from a counter in the south band to the registers
in the north band detours through a corridor, up to 600 um that the placement estimate does
not see, so its driver was left unbuffered::

    8    0.374    4.786    3.303    5.864 ^ u_regs/_1687_/Y (sg13g2_nor2_1)

We made three changes. The SRAMs of each row now stand 40 um apart, the most that the plan
allows, so the gap is a third corridor in the middle of the bands. The global router keeps the
platform's adjustment of 0.05 on Metal2 to Metal4, which left no overflow. The placement stage
now repairs setup on global routes, after electrical repair that also buffers every wire over
800 um.

Getting the repair order right
------------------------------

Hold repair on incremental global routes stalled twice for over 20 minutes, and we stopped
those runs. With the flow holding every net to 0.75 ns, global routing failed at the edge of
lane b's SRAMs, where the router's 7.2 um cells were all SRAM::

    [ERROR GRT-0232] Routing congestion too high.
    bbox = (1000.8000, 309.6000) - (1008.0000, 316.8000)

The stack now starts on the router's grid, and the slew limit went. The bulk of the hold
repair now runs on placement parasitics, and only a final touch runs on the routes. Setup
repair on the routes may not remove buffers, and a wire limit of 400 um was dropped for
800 um, since it took utilization to 55.4%.

==============================================  ===================  ==============  =========  ============
run                                             setup WNS/TNS (ns)   hold WNS (ns)   overflow   utilization
==============================================  ===================  ==============  =========  ============
run 2, global routes (0.65 / 0.15 / 0.15)       -3.806               +0.050          4,321      52.9%
40 um middle corridor, same adjustments         -4.210               +0.050          4,317      52.9%
adjustments 0.05, no repair on routes           -2.249               +0.050          0          52.9%
setup and hold repair on routes                 -0.345 / -0.52       -0.113          0          52.9%
every net at 0.75 ns                            GRT-0232
wire limit 400 um                               +0.058 / 0           +0.049          0          55.4%
hold ahead of routing, wire limit 800 um        +0.003 / 0           -0.160 (slow)   0          53.8%
final hold touch on the routes                  -0.009 / -0.02       +0.045          0          53.8%
==============================================  ===================  ==============  =========  ============

The last run is the database in ``build/jrx_link/5_2_place.odb``: 18,067 cells, 606,979 um2,
hold +0.094 ns at the slow corner and +0.045 ns at the fast one, and a fresh global route of it
gives setup +0.005 ns with no overflow. Its worst paths are register reads and counter clears
across the stack, 23 to 27 cells deep::

    -0.009  25  u_regs/read_index[3]$_DFF_PN0_/Q -> u_ring/ring_out_data[8]$_DFFE_PN0P_/D
     0.025  19  u_regs/u_control/value[0]$_DFF_PN0_/Q -> u_lane_b/u_count_not_in_table/high_next_q[19]$_DFFE_PN0P_/D
     0.086  23  u_ring/in_valid$_DFF_PN0_/Q -> u_lane_a/u_count_unexpected/high_next_q[15]$_DFFE_PN0P_/D

A read multiplexer inside each lane, with 16 bits of read data crossing the stack, would take
about 200 nets out of the corridors. The clocks are ideal, so the SRAMs' hold was judged at an
ideal clock slew. Nothing was routed in detail.
