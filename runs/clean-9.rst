clean-9: the current RTL through the partition flow, and the top on its views
=============================================================================

The RTL of ``9fc87e0`` carries every lane receive mend (review rows F1 to F3). The partition was built
from synthesis with ``make link-signoff`` in the project's working folder, not a clean clone, at four
threads (eight for the routing stage and the ECO). Every partition input it read is that of
``9fc87e0`` and later commits up to ``25a368b``; commits after it change the top's flow, the bench
and documents, and the ECO's third round (``mk/flow_link_backend.mk``).

The partition
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 15,553 cells (14,939 logic)
   * - routing stage
     - 38 markers left for the ECO, no open net (35 minutes of detailed route)
   * - ECO round 1 (before)
     - setup -0.054 ns, TNS -0.29 ns at slow; hold -0.022 ns at fast
   * - ECO round 1
     - 8 cells moved at the markers, 8 delay cells for hold, 44 nets changed, every net routed again:
       0 markers, 0 antenna nets, no open net
   * - ECO round 2 (before)
     - setup +0.071 ns; hold +0.225 ns at slow, -0.005 ns at fast; ``ilas_expect[63]`` and
       ``ilas_expect[72]`` over their capacitance limit
   * - ECO round 2
     - 2 strong drivers, 14 delay cells for hold, 35 nets changed, every net routed again: 0 markers,
       0 antenna nets, no open net
   * - sign-off of round 2's final database
     - **SIGNOFF FAIL** on electrical alone, 29 checks passed

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 35 s
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_regs/g_expect[4].u_expect/value[0]$_DFF_PN0_/Q
          378.9 fF (at most 300), u_regs/g_expect[4].u_expect/value[5]$_DFF_PN0_/Q 343.1 fF (at most 300)
   PASS  slack        42 of 42 items passed, 36 s
   figures: ... power_mw=47.156 ... setup_slack_ns=0.05603 hold_slack_ns=0.025121 timed_endpoints=16198
   SIGNOFF FAIL jrx_link (not signed off): 29 passed; failed: electrical

Other figures of that run: IR drop 0.110%, all-flop clock skew 0.412 ns at slow, clock slew 68 ps,
wire 1,370,406 um, 0 DRC violations, LVS clean.

The two nets (``ilas_expect[64]`` and ``ilas_expect[69]``) run from ``u_regs`` in the south band to
both lanes' ILAS checkers across the SRAM stack. On sign-off's extraction of round 1 they carried
0.13 and 0.14 pF (``report_net`` on ``7_3_eco`` with its SPEF); round 2 routes every net afresh, and
their new routes carried 0.379 and 0.343 pF. So a round can leave a net over a limit that its input
met. The flow now runs a third round on the extraction of the second (``mk/flow_link_backend.mk``),
which writes its input unchanged when that is clean.

The third round read setup +0.104 ns and hold +0.058 ns at fast on the second's extraction, with the
two nets over their limit, and stopped with RSZ-3003 (``insertBufferAfterDriver``) on
``ilas_expect[64]``: its driver was held for another net across the SRAM stack. A trial on the second
round's database showed the cause: with the driver's hold flag set the insertion stopped with
RSZ-3003, and with it cleared the buffer went in. The ECO now releases the driver for the insertion
(``flow/jrx_link/eco.tcl``). The third round was started again with that mend, on the second round's
database and extraction in the working folder. It put a sg13g2_buf_8 after each of the two drivers,
its repair left 0 slew, capacitance or fanout violations, and 6 nets changed; then every net was routed
afresh. The detailed route reached 4 markers by its 20th pass, Metal2 spacing between nets of
``u_lane_a/u_align`` (``previous_word[38]``, ``net9929``) and the clock net ``clknet_1_0_1_clk_a_regs``
at (112.7, 610.5 to 614.2) um, and kept them through its 60th pass of 64. The stubborn-tile passes
among them took up to about 90 minutes each, so the round had run for over four hours when this record
was last written, before the marker nets' rip-up that follows the 64 passes. The partition has no
sign-off of it. In rounds 1 and 2 the first session had ended clean at its 14th and 26th pass.

The top
-------

The top was placed, its tree built and routed on the partition's final views of round 2 (``make
top-signoff``): the first global route had 0 overflowed edges and the detailed route ended with 0
markers and 4 antenna nets. Its ECO's first round mended them (0 markers, 0 antenna nets, 27 nets
routed again), but its tap trim read an all-register skew of 1.105 ns at slow and 0.562 ns at fast on
the routed database (limit 0.6 ns), with the partition taps at 1.300 to 1.453 ns at slow. The trim
tried buffers before the taps and sizes of the pads on the taps and kept none of them (1.104 ns
again in the second round); the cause of the spread was not traced. Both ECO rounds, the finish and
the GDS completed, and the top's sign-off run was stopped after 29 of its checks had run, since these
views change with the partition's third round. Of those, only slack failed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 76 s
   FAIL  slack        35 of 36 items passed, 76 s
     fail setup/func/slow_1p08V_125C: -0.24229 ns (at least 0), phy_lane2[18] to u_link1/phy_a[18];
          1 of 5214 endpoints miss, by 0.2423 ns in all
   PASS  clocks       10 of 10 items passed, 176 s
   PASS  lvs          10 of 10 items passed, 492 s
   PASS  ir           2 of 2 items passed, 528 s

DRC, flat timing and the project's own checks (the all-register skew among them) did not run on it. On a trial of the same scripts on the partition's tree-stage
views from clean-8, the routing stage ran its first global route with 0 overflowed edges and ended
its detailed route with 0 markers and 5 antenna nets for the ECO (record jrx-groute-2). The top
has no sign-off on this RTL.
