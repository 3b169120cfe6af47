jrx_link-tree-1: the partition's register clock window, and a balance stage after the tree
======================================================================================

Trials on the partition's clock tree stage, judged on the placement estimate at slow, with the
extracted figures of the release 1.2 partition (``jrx_link-clean-3a``) as the reference. The
arrivals are the late rising edges at the registers' clock pins, clock gates and SRAMs left out,
as the all-register skew takes them.

Where the window comes from
---------------------------

On ``jrx_link-clean-3a`` the registers' arrivals, grouped by the clock gate at the head of their
path (``port``: no gate), read at slow:

=============================  ==========  ===============  =================
branch                         registers   estimate (ns)    extraction (ns)
=============================  ==========  ===============  =================
``u_gate_b`` (lane b)          737         2.548 to 2.645   2.390 to 2.517
``port`` (ungated)             389         2.562 to 2.910   2.391 to 2.783
``u_gate_a`` (lane a)          737         2.811 to 2.958   2.694 to 2.958
all registers                  2,568       2.548 to 2.958   2.390 to 2.958
window                                     0.410            0.569
=============================  ==========  ===============  =================

The estimate is that of the tree stage's database (``6_cts``), the extraction that of sign-off on
the final database. The tree builder had brought the ungated branch and lane b's to lane a's by
chains of 12 and 15 sg13g2_buf_16 (``delaybuf_46`` to ``delaybuf_72``). Lane a's gate
(``u_gate_a/u_gate``, sg13g2_slgcp_1, at (663.84, 589.68) um) drives a 312 um net to its branch's
root buffer ``clkbuf_regs_2_link_clk`` at (658.08, 283.5) um, across the SRAM stack. Arrivals at
slow::

    pin                          estimate       extraction
    u_gate_a/u_gate/CLK          0.677          0.538
    clkbuf_regs_2_link_clk/A     1.455 (0.823)  1.407 (0.947 slew)
    clkbuf_0_clk_a_regs/A        1.786          1.759
    clkbuf_0_clk_b/A             1.422          1.305
    clkbuf_0_link_clk_regs/A     1.750          1.631

Extraction makes the chained branches about 0.12 ns faster, and lane a's gate net 0.11 ns slower,
so the window grows from 0.410 to 0.569 ns. The all-register skew of the top cannot be below the
partition's own window, which leaves the top's tap trim about 30 ps against the limit of 0.6 ns.

Trials
------

From one placed database of ``5e6dea3`` (the tree stage repeated exactly, window 0.410 ns, in two
runs):

- ``clock_tree_synthesis -balance_levels``: the same database, window 0.410 ns.
- A sg13g2_buf_16 on each gate's output before the tree builder: the builder then finds no clock
  net behind the new buffer and builds no tree there; window 2.833 ns. Not kept.
- After the tree and the band legalization (``flow/jrx_link/cts_balance.tcl``): a gate whose net
  reaches 150 um gets a sg13g2_buf_16 beside it, and a gate that clocks 100 registers or more gets
  sg13g2_buf_16 ahead of its clock pin, one at a time, while the window narrows; then the earliest
  registers get a sg13g2_buf_2 ahead of them while that narrows it by 5 ps or more::

      clock gate u_gate_a/u_gate: 1020 registers, net 312 um, strong buffer beside it; window 0.734 ns
        buffer 0 ahead of the gate: window 0.618 ns, step 0.116 ns
        buffer 1 ahead of the gate: window 0.519 ns, step 0.100 ns
        buffer 2 ahead of the gate: window 0.419 ns, step 0.099 ns
        buffer 3 ahead of the gate: window 0.376 ns, step 0.099 ns
      clock gate u_gate_b/u_gate: 1020 registers, net 48 um; window 0.376 ns
        buffer 0 ahead of the gate: window 0.363 ns, step 0.103 ns
      early registers, buffer 0: 1 registers behind clkbuf_4_7_0_link_clk_regs, window 0.363 ns before it
      early registers: window 0.320 ns; the next buffer would give 0.319 ns

  At the stage's end, after repair and legalization: window 0.279 ns (2.636 to 2.915 ns), setup
  +0.111 ns, hold +0.212 ns at slow and +0.073 ns at fast, 19,279 cells. The window is now set by
  the ungated branch itself (2.636 to 2.910 ns) and the configuration registers' gates (2.915 ns).
  A first form put the delay buffer after lane b's gate instead of ahead of it; it sharpened the
  gate's edge and made the branch 0.082 ns earlier (window 0.444 ns), so the buffers go ahead of
  the gate.

Result after routing
--------------------

The first run that routed the balance stage is ``jrx_link-clean-5`` (record ``clean-5``, commit
``6e37c15``). Its tree stage repeated the trial's balance log line for line. On sign-off's
extraction at slow:

=============================  ==========  =================
branch                         registers   extraction (ns)
=============================  ==========  =================
``u_gate_b`` (lane b)          737         2.478 to 2.600
``port`` (ungated)             389         2.484 to 2.789
``u_gate_a`` (lane a)          737         2.486 to 2.791
all registers                  2,568       2.478 to 2.791
window                                     **0.313**
=============================  ==========  =================

The window fell from 0.569 and 0.578 ns to 0.313 ns, and the top built on that partition
(``jrx-clean-5``) had an all-register skew of 0.341 ns at slow against 0.6 ns. Partition setup and
hold stayed met (+0.074 and +0.061 ns).
