Partition placement 1: first placement of the lane RTL, without fences
======================================================================

This run took the first full RTL of ``jrx_link`` through synthesis, floorplan, scan, grid,
global placement, repair and detailed placement. All timing is at slow_1p08V_125C with ideal
clocks and placement parasitics, so the figures are estimates.

Synthesis gave 15,189 cells with ABC's buffers and 14,579 without them, of which 2,507 are
flops and 27 are clock gates. Their area is 234,400 um2 with the buffers and 227,900 um2
without. Every flop becomes a scan flop, which adds about 36,400 um2. With 307,574 um2 of
SRAMs and 5% for repair, 52% of the core needs a height of 893.76 um at the 1,300.32 um width,
against the plan's first estimate of 800 um. The outline was fixed there.

The lanes mixed across the SRAM stack
-------------------------------------

Timing met (setup WNS +0.188 ns, hold +0.050 ns at the fast corner), but the placer did not
keep the lanes apart. Counting cells by their lane name and the band that holds them::

    lane a: 4,348 north, 2,852 south
    lane b: 5,059 south, 2,204 north
    shared: 2,883 north,   205 south

Lane a's front end followed its PHY pins to the south-west, and lane b's configuration and
counter logic followed the registers to the north. Every such cell pulls a net through a
corridor. We now fence the bands: lane b's cells in the south band, lane a's and the shared
logic in the north band (EXCLUSIVE regions, ``link_join_fences``).

=====================  ===================  ===============  ============
run                    setup WNS/TNS (ns)   hold WNS (ns)    utilization
=====================  ===================  ===============  ============
no fences              +0.188 / 0           +0.050 (fast)    52.9%
=====================  ===================  ===============  ============

The picture shows the mixed bands. Nothing was routed.
