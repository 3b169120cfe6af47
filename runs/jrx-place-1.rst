Top placement 1: first runs on a stand-in partition abstract
=============================================================

These runs took the top's RTL as it stood while it was written, with a stand-in abstract of
``jrx_link`` (1,300 x 800 um, signal pins on the north edge, PHY pins on the south edge,
TopMetal1 supply straps at 75.6 um) in place of the partition's own views. They settled three
points of the flow. All timing is at slow_1p08V_125C with ideal clocks, so every figure here is
an estimate.

Timing-driven global placement did not converge
-----------------------------------------------

The first run placed with ``global_placement -timing_driven``. Its virtual repair ran when the
overflow was 0.27, and from then on the half-perimeter wire length jumped by a factor of 15 and
the overflow swung between 0.38 and 0.62 until the iteration limit::

    [INFO RSZ-0038] Inserted 5775 buffers in 1104 nets.
          630 |   0.5994 |  4.434295e+07 |  +15.10% |  1.21e-07 |
    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.

We stopped using the timing-driven mode. Global placement is now driven by wire length, and
``repair_design`` and ``repair_timing`` work on the placed netlist afterwards.

The reset bypass was timed at the functional clock
--------------------------------------------------

The flow constraints left ``test_mode`` free, so the path from the port through the test bypass
of every reset retime register into about 2,900 reset pins was timed as a recovery check at
7.272 ns. It set the worst slack::

    Startpoint: test_mode (input port clocked by link_clk)
    Endpoint: u_mapper.in_octet[100]$_DFF_PN0_ (recovery check against rising-edge clock link_clk)
    -1.896   slack (VIOLATED)

``test_mode`` is now held low in the flow constraints. Shift mode times the bypass at 25 MHz.

Synthesis merged the five reset retime registers
------------------------------------------------

Each top region has its own reset retime register, but the five are equal, and flat synthesis
kept one of them to drive every region::

    sg13g2_dfrbpq_1 \u_reset_west.retimed$_DFF_PN0_  (
      .Q(\u_reset_corner.retimed ),

Its recovery paths ran 6,015 um of wire to the mapper (-0.714 ns with the current flow
constraints). The five instances of ``jrx_reset_retime`` now keep their hierarchy
(``SYNTH_KEEP_MODULES`` in the synthesis settings), and the netlist has five registers again.

Results
-------

============================  =====================  ==============  =============
run                           setup WNS / TNS (ns)   hold WNS (ns)   note
============================  =====================  ==============  =============
timing-driven placement       not placed             not placed      stopped
wire-length placement         -1.896 / -15.807       -0.238          reset bypass
``test_mode`` held            -0.114 / -0.142        -0.238
retime registers kept apart   -0.034 / -0.034        -0.238          flow constraints
============================  =====================  ==============  =============

The picture shows the wire-length placement on the stand-in: the mapper fills the east region
and the strip registers line the south strip. Hold is before the clock tree and is not repaired
at this stage. Nothing here was routed, and the figures rest on the stand-in abstract.
