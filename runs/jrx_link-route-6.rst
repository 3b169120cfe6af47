Partition routing 6: lane registers in their own band, diodes before repair
==========================================================================

The partition is rebuilt from synthesis on the RTL with review item S2: each lane's snapshots,
read selects and partial read word sit in ``jrx_lane_regs`` (``u_regs_a``, ``u_regs_b``), which the
flow places in the lane's band, so only one 16-bit word of lane b crosses the SRAM stack instead
of about 260 bits (run ``jrx_link-route-5``).

Global route
------------

The corridors no longer overflow. The first attempt kept the old order of the global step
(repair, then a fresh route for the diodes), and the fresh route took other paths than the repair
had timed::

    7_1_grt (repair on the routes)        setup +0.058 ns   hold +0.080 ns
    7_1_grt (after the fresh route)       setup -0.768 ns   hold -0.252 ns (fast)

The worst endpoint was ``lane_b_data[16]``, whose register now drove 394 fF through a hold cell.
The diodes now go in first, on the routes, and the repair runs on the kept routes after them:

====================================  =========  ===========  ===========  ==========
global step                           overflow   setup (ns)   hold (ns)    cells
====================================  =========  ===========  ===========  ==========
``jrx_link-route-5`` (S1, derate 0.6)  3         +0.073       +0.080       
attempt 1, fresh route after repair   0          -0.768       -0.252       19,785
attempt 1, diodes before repair       0          -0.018       +0.077       19,778
====================================  =========  ===========  ===========  ==========

Detailed route
--------------

Attempt 1 stalled at the north mouth of the middle corridor::

    13,265  5,055  4,661  1,565  998  865  698  679  605   (markers after passes 0 to 8)

Of the markers 614 lay in one 100 um square at (900, 600), Metal2 shorts and spacing on the
register block's nets, its gated clocks and lane a's ILAS nets. Cell area there went from 73-79%
of the rows after placement to 93-102% after the tree stage, which adds the gated branches' clock
buffers and delay buffers next to the register block and lane a's new partial read word.

Two trials on the same placement left that spot full:

=====  ===================================================  ========================  ==========
Trial  change                                               densest 50 um bin          setup at
                                                                                       global
                                                                                       route (ns)
=====  ===================================================  ========================  ==========
Q1     tree buffers buf_4 and buf_8 only (no buf_16)        102%                      -0.375
Q2     two sites of padding on every register-block cell    101%                      -1.327
=====  ===================================================  ========================  ==========

Attempt 2 puts the configuration registers (``u_regs``) in the south band, which held 38% of its
area in cells against 56% in the north band. Setup at global route came out worse, since lane a's
counter clears now cross the stack twice in a cycle (-2.848 ns before repair, -0.525 ns after).
The detailed route fell faster::

    13,418  5,025  4,519  1,305  902  631  431  349  267  217  114  86  83  76  75  75 ...

and then stood at 75 markers in two spots, around lane a's read multiplexer (980, 660) and lane b's
ILAS captures (940, 170).

A detailed route in sessions of their own for the nets with markers (``link_route_clean``, 20
passes, then rip-up of the marked nets and five passes) made it worse: 54 markers after twenty
passes, then 101 and 150 after the first two rip-up sessions, since each new session starts
without the router's cost history. The stage now runs the full schedule of 64 passes first, as in
attempt 2, and the rip-up sessions only for what is left. The same session stood at 4 markers
after about 43 passes before it was stopped.

Attempt 3 reran that schedule from the same global routes (commit ``53df814``). It repeated attempt
2 pass for pass and stood at 4 markers from pass 43 to pass 46, where each pass took five to six
minutes. The markers sit in two spots (Metal2 spacing between ``u_regs_b`` and lane b's ILAS capture
clock at (945, 157), and Metal2 shorts among ``u_regs_a``'s multiplexer nets at (976, 671))::

    violation type: Metal Spacing
        srcs: net:u_regs_b/net8455 net:clknet_0_u_lane_b\/u_ilas\/capture_clk\[2\]
    violation type: Short
        srcs: net:u_regs_a/_0189_ net:u_regs_a/_0193_

The session had not ended when the work stopped, so the partition has no routed database on S2, and
its ECO, finish, GDS, hand-off views and sign-off were not run. The top's sign-off on the final views
(``jrx-route-8``) waits for them.

Cause and next step
-------------------

The lanes' read multiplexers and the register block sit where the corridor's nets fan out into the
bands, and the tree stage adds their gated-clock buffers there, so the rows fill up (93 to 103% in
50 um bins after the tree). Moving the register block to the other band moved the spot with it, and
smaller clock buffers or padding did not empty it. The next attempt should give those cells room
in the global placement itself: a lower target density in the bands, or a placement blockage of
partial density at the corridor mouths, read at the global route before a detailed route is started.
