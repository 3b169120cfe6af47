Partition route 1: clock tree, global routing and the first detailed route
=========================================================================

These runs took ``build/jrx_link/5_2_place.odb`` as placed (17,627 cells, 52.9%, setup WNS
-0.345 ns at slow_1p08V_125C on global routes with ideal clocks) through the new clock tree,
routing and repair stages. Timing before extraction is an estimate.

.. image:: jrx_link-route-1.png

Clock tree
----------

The tree builder was given leaf clusters of 8 (the Liberty fanout limit), 150 um between root
buffers and sg13g2_buf_4 to buf_16. It balanced the free branch against the gated lane branches
with ten root buffers of about 0.1 ns each::

    1.107 ^ delaybuf_63_link_clk/X (sg13g2_buf_16)
    1.197 ^ clkbuf_regs_0_link_clk/X (sg13g2_buf_16)

so the insertion is about 2.2 ns at the slow corner against the 1.5 ns of the plan (5.1 ns is the
limit over both levels). The SRAM clock pins came out balanced with the registers, within 0.06 ns
of their mean at 37 ps of slew, so no early SRAM clock is set. With the port budgets read again on
the built tree, repair added 202 hold buffers and ended at setup WNS +0.282 ns.

Global routing
--------------

With the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4, the global router
was still removing overflow after 50 extra rounds. Metal1 carries no signal here, so Metal3 is the
only horizontal layer, and 0.15 on Metal3 did not converge either. The cause is the SRAM stack:
476 nets cross it between the bands, through three corridors (52, 20 and 52 um between the
keep-outs) that give about 680 upright tracks on Metal2 and Metal4 together. At 0.05 on every
layer the router ended with no overflow, but left Metal2 at four times the demand of Metal4::

    Metal2          201384         68141           33.84%             0 /  0 /  0
    Metal4          201398         17573            8.73%             0 /  0 /  0

Antenna repair then stopped in legalization (``DPL-0036`` on ``ANTENNA_86``): a diode at an SRAM
pin lies in the keep-out, and the exclusive lane fence sent it to the far side of the stack. The
fences are now dissolved at the start of routing, when every cell is placed.

Detailed routing
----------------

On those guides the detailed router was stuck on Metal2 after three rounds of 15 to 17 minutes::

    [INFO DRT-0199]   Number of violations = 15055.
    Viol/Layer      Metal2   Via2 Metal3 Metal4
    Metal Spacing     3795      0    262     64
    Short             7976      3   2341    613

We stopped it. Metal2 is now derated by 0.65 in the two bands alone, by region, and keeps 0.05 in
the corridors and over the stack. Global routing then ended with no overflow and moved the
upright demand onto Metal4::

    Metal2           76824         40585           52.83%             0 /  0 /  0
    Metal4          201398         44452           22.07%             0 /  0 /  0

The detailed router then converged, though slowly, at about ten minutes a round::

    [INFO DRT-0199]   Number of violations = 10228.
    [INFO DRT-0199]   Number of violations = 4692.
    [INFO DRT-0199]   Number of violations = 4300.
    [INFO DRT-0199]   Number of violations = 1984.

Most markers are Metal2 and Metal3 shorts at the corridors, where the crossing nets still need
nearly every upright track. If the router stalls, the corridors must widen (the placement's
floorplan), or fewer nets must cross the stack.

Not checked yet: extraction, sign-off timing, DRC and LVS, which wait for the routed database.
The hold cells on global routes take 2.66% of the standard-cell area (527 cells), against 10%.

Results
-------

=====================================  ===============  ==========  ========  =======  =======
stage                                  setup WNS (ns)   hold (ns)   overflow  DRC      cells
=====================================  ===============  ==========  ========  =======  =======
placed (ideal clocks)                  -0.345           -0.113      0         --       17,627
tree and repair (placement estimate)   +0.282           +0.070      --        --       18,597
global route, 0.65 / 0.5 / 0.15        --               --          stopped   --       18,597
global route, 0.05 and repair          -0.065           +0.054      0         15,055   19,163
global route, Metal2 0.65 in bands     -0.111           -0.007      0         1,984    18,834
=====================================  ===============  ==========  ========  =======  =======

Hold is the fast corner's. Setup at global route reads worse than after extraction on this kit.
