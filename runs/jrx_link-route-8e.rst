Partition ECO trial 8e: port buffers moved back across the SRAM stack
=====================================================================

A trial of the partition's ECO on the routed database of ``jrx_link-route-8``, in a scratch build
folder (``build/linkE``), with a copy of ``flow/jrx_link/eco.tcl`` of commit ``0b20e92`` that first
moves every port buffer (``input*``, ``output*``) lying across the SRAM stack from everything it
connects to the middle of its connections, as cells beside markers move. The copy is not
committed; this record is what the trial gives the next attempt at ``jrx_link:slack``.

- 42 port buffers moved, all from the north band to the south one (``input7417`` of ``phy_a[24]``
  from y = 589.7 to 155.0 um); 112 nets routed again; the ECO ended at 0 markers and 0 antenna nets,
  without an OpenROAD crash.
- The repair saw the same figures as without the moves (setup -0.134 ns to +0.106 ns by two resizes,
  15 hold buffers for -0.009 ns at fast).
- Sign-off of its final database (``signoff run signoff/jrx_link.toml -D layout=build/linkE --only
  parasitics,slack,electrical,routing``): parasitics, electrical and routing pass; setup is +0.230 ns
  at slow (from the report's figures), but hold now fails on four PHY inputs::

      fail hold/func/slow_1p08V_125C: -0.076414 ns (at least 0), phy_a[11] to phy_word_a[11]$_DFF_PN0_/D; 4 of 5332 endpoints miss
      fail hold/func/typ_1p20V_25C: -0.040904 ns (at least 0), phy_a[17] to phy_word_a[17]$_DFF_PN0_/D; 3 of 5332 endpoints miss
      fail hold/func/fast_1p32V_m40C: -0.026852 ns (at least 0), phy_a[17] to phy_word_a[17]$_DFF_PN0_/D; 2 of 5332 endpoints miss

The detour across the stack had given those inputs their hold delay. The repair ran after the moves
but timed the moved nets with sign-off's parasitics of their old routes, which the SPEF gives by
net name, so it saw neither the shorter paths nor the hold misses. The next attempt has to drop the
annotated parasitics of the moved cells' nets (so that they are estimated from placement) before
the repair.
