Top placement 7: the placer diverged at a density of 0.45
=========================================================

Run on a clean build of ``2805fa1`` (current RTL, with the lane receive mend) on this machine, with
the partition's views from its tree stage. Figures are the placement log's, at slow_1p08V_125C with
ideal clocks.

What happened
-------------

At ``-density 0.45`` (the figure the floorplan sizes the east region for) global placement spread
to an overflow of 0.205 by iteration 1,840 and then diverged: the half-perimeter wire length went
from 2.42e6 to 2.6e7 um within 30 iterations, and the run ended at the 5,000-iteration limit::

      1840 |   0.2050 |  2.418968e+06 |   +0.32% |  1.44e-07 |
      1850 |   0.5891 |  5.856473e+06 | +142.11% |  1.47e-07 |
    [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.

The stage went on without a word. Its electrical repair then inserted 59,861 buffers in 11,473
nets, and timing repair started from -43.559 ns; the stage was stopped there.

Cause
-----

A trial that stops the placer at an overflow of 0.21 (before the jump) left 138 cells outside the
L, in the notch, where there are no rows: mapper cells (``u_mapper.middle*``, the ``smp_data``
registers and their multiplexers, decoder gates of ``in_octet``). The east region holds the
mapper at the target density with nothing to spare, so the density force pushed its overflow out
of the region's top edge into the notch, and the placer diverged while pulling it back. A trial
with a higher starting density penalty (``-init_density_penalty 8e-3``) reverted at iteration
1,280 (overflow 0.250, GPL-0999), and one with a coarser bin grid (256) at iteration 1,581
(overflow 0.250): neither changes the capacity of the region.

Fix
---

- Placement spreads to 0.50 (``TOP_DENSITY``); the floorplan still sizes the east region for 45%.
  In the trial the placer converged at iteration 2,063 (overflow 0.0998, HPWL 2.26e6 um), with no
  cell outside the L. The stage then inserted 4,436 buffers in 1,092 nets and its setup repair ended
  at +0.061 ns.
- The stage now fails when the placer reports GPL-0998, GPL-0999 or GPL-1010, or leaves the centre of
  any cell outside the outline. The outline test reads 139 cells outside on the database of the
  0.21 trial and none on the converged one.
