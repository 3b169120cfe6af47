clean-11: the current RTL from synthesis to sign-off at both levels
===================================================================

The build folder of record ``clean-10`` did not carry over, so both levels were built again from
synthesis in the project's working folder, with ``make link-route``, ``make link-signoff`` and
``make top-signoff``, on a build machine of 15 cores that routes about four times faster than the
one of clean-10 (the partition's first detailed-route pass took 3 minutes). The RTL is that of
``9fc87e0``, with every lane receive mend. Two flow changes came out of the run and are in it: the
partition's clock tree (``76ff707``) and the top ECO's repeater moves (``1963b1c``). The figures
below come from the committed files of ``1963b1c``; stages before a change ran on the files of the
commit before it, which differ from ``1963b1c`` only in scripts that those stages do not read.

Partition, ``jrx_link-clean-11``
--------------------------------

Synthesis to the global route stage took 9 minutes (15,553 cells, the same as clean-9 and
clean-10). The first routing stage, on the tree of ``b22cb60``, was stopped in its first antenna
round once sign-off's extraction of its first session (``signoff run --only parasitics``) had been
read: the partition's registers spread over **0.600 ns** at slow (2.596 to 3.197 ns), as on the
first route of clean-10. The tail was 46 registers under six leaf buffers 0.2 ns behind the rest
(``runs/trials/clean-11/link_window.tcl``):

.. code-block:: text

   flops 2602 window 0.600 (2.596 to 3.197)
   bin 2.896    48
   bin 2.946     6
   bin 3.146    46
     0.441    10.160 ^ clkbuf_leaf_44_clk_a_regs/X (sg13g2_buf_16)   [0.134 ns at the other leaves]

Their parent, ``clkbuf_4_9_0_clk_a_regs``, sat in the south band at y = 287 um and drove six leaf
buffers in the north band (y = 650 to 700 um) and one dummy load (``clkload74``) beside itself, so
its net crossed the SRAM stack through a corridor. ``clkbuf_4_1_0_clk_a_regs`` was built the same
way (``crossing_clock_nets.tcl``). The tree stage moves a clock buffer whose loads all lie on one
side of the stack to those loads, but it counted the dummy load, so it moved neither. The tree
builder's dummy loads now count for no side and follow their buffer (``76ff707``). On the same
placed database the tree stage moved 19 buffers in five rounds where it had moved 12, and
``clk_a_regs`` crosses the stack once on each branch above its fourth level; the tree stage's own
estimate went from 0.345 to 0.324 ns.

The partition was run again from its tree stage:

=====================================  ==================================================
stage                                  result
=====================================  ==================================================
tree and repair                        window 0.324 ns at slow (estimate)
global route stage                     setup -0.046 ns (estimate; a reset recovery path)
routing stage                          first session 122 markers after 10 passes; two
                                       antenna rounds; 305 markers left for the ECO, no
                                       open net (57 minutes in all); register window
                                       **0.310 ns** at slow on sign-off's extraction
ECO round 1 (before)                   setup +0.001 ns, hold -0.018 ns at fast
ECO round 1                            27 cells moved at the routing stage's markers,
                                       3 sizings for setup, 3 delay cells for hold, one
                                       sg13g2_buf_8 after the driver of
                                       ``ilas_expect[93]``, whose fresh global route was
                                       over a limit; every net routed again (twelve
                                       threads, ``2f1b5ef``): 0 markers at the 16th pass,
                                       one antenna round, 0 markers and 0 antenna nets,
                                       no open net (34 minutes)
ECO rounds 2 and 3                     setup +0.235 ns, hold +0.028 ns at fast on round
                                       1's extraction, nothing to mend, written unchanged
sign-off (``make link-signoff``)       every check passed but record (wire length
                                       1.373e6 um against 1.345e6 um recorded); run again
                                       with ``--record``: **SIGNOFF PASS**
=====================================  ==================================================

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS jrx_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run: setup +0.194 ns at slow, hold +0.016 ns at fast, power 47.04 mW, IR drop
0.111%, wire 1,373,051 um, 0 DRC violations, LVS clean. The registers' window on the final
extraction is 0.365 ns at slow (2.613 to 2.977 ns) and 0.194 ns at fast.

Top, ``jrx-clean-11``
---------------------

The top was placed on the partition's placed views (setup +0.047 ns, hold +0.099 ns, as in
clean-10) and run from its tree stage on the partition's final views (``make top-signoff``):

- tree stage: tap skew 50 ps, all-register skew 397 ps and insertion 4.178 ns at slow (estimate);
- routing stage: 3 markers and 1 antenna net left for the ECO;
- ECO round 1: all-register skew 0.710 ns at slow on the routed extraction; the tap and cluster
  trims predicted 0.542 ns; 0 markers and 0 antenna nets;
- ECO round 2: 0.588 ns read, 0.378 ns predicted; 0 markers and 0 antenna nets.

Its first sign-off failed on slack alone, apart from record and levels (the partition's
``--record`` run was rewriting its report at the time):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
     fail setup/func/slow_1p08V_125C: -0.7532 ns (at least 0), u_release.captured[1]$_DFFE_PN0P_/Q
          to u_release.captured[6]$_DFFE_PN0P_/D; 1 of 5214 endpoints miss, by 0.7532 ns in all

The path ran through ``rebuffer5922``, a buffer that the global route stage's repair had put on a
route across ``u_link1``, and that the legalizer left at the die's south edge (1993, 15 um),
between its driver at (2109, 971 um) and its load at (878, 896 um), both in the north strip. Both
its nets went round the partition: 945 fF and 1.60 ns of wire on the second. The ECO's sizing
could not mend that (-1.035 ns on the extraction, -0.584 ns after its repair).
``runs/trials/clean-11/far_cells.tcl`` found 128 buffers and inverters over 100 um outside the box
of their connections on the routed top. The ECO now moves such a repeater to its connections when
it lies over 200 um outside that box on a path with less than 0.2 ns of setup slack (``1963b1c``).
Run again from the routed database, round 1 moved ``wire5881``, ``rebuffer5922`` and ``wire5831``
and left ``wire5722`` beside ``rebuffer5922``; round 2 then read setup +0.115 ns and hold
+0.082 ns on round 1's extraction, and both rounds ended with 0 markers and 0 antenna nets.

Its sign-off (``make top-signoff``) then failed on record alone, the cell area having moved from
340,690 to 350,281 um2 against a 2% band, and the run with ``--record`` gives SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS jrx: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures of that run: setup +0.115 ns at slow, hold +0.049 ns at fast, power 230.71 mW, IR drop
0.875%, wire 3,277,686 um, 0 DRC violations, LVS clean.

The project's own checks (``make signoff-checks``, on the first sign-off run's netlist and
extraction; the ``--record`` run wrote the same netlist and the same extraction again, apart from the
SPEF's date line):

========================================  ==============================================================
check                                     result
========================================  ==============================================================
``check-clock-tree``                      insertion 4.326 ns slow, 1.948 ns fast; all-register skew
                                          **0.445 ns** slow, 0.291 ns fast; tap skew 79 and 77 ps
``check-flat-timing``                     setup +0.115 ns func/slow; hold +0.069 ns func/fast,
                                          +0.049 ns shift/fast; every ring hop and partition port met
``check-latency``                         7 cycles on every lane, RTL and final netlists
``check-strobe``, ``check-scan``,         pass (20 and 4 chains, 12,802 and 2,602 flip-flops)
``check-xprop``
``check-hold-share``                      jrx_link 2.28%, jrx 0.24%
``check-utilization``, ``check-channels``, pass (54.3%; 39.84 um; 0 places)
``check-tm2-spacing``
``check-layers``                          **FAIL**: 18 trunk pieces of 39 nets over 25 um on Metal4,
                                          up to 353 um
``check-partition-slew``                  **FAIL**: 1.748 ns at slow at ``u_link2/scan_in[2]``, 29 of
                                          828 pins over the bound
``check-clock-slew``                      not applicable: no SDC sets a clock-path transition limit
========================================  ==============================================================

Every ``-bad`` twin of these checks refused its broken input (four simulation twins and ten layout
twins, each with the failure that its input was made for). Both failures are the standing items of
``signoff/pending`` (9 trunk pieces and 1.670 ns on release
1.3).

What was not done
-----------------

- The global route stage's repair still places repeaters on routes across the partitions; the
  ECO mends only those on paths short of 0.2 ns. The 125 others stand as they are.
- The ECO's repair times a moved repeater's nets on the extraction of their old routes, so in
  round 1 it sized gates on the -1.035 ns path that the move had already mended; round 2 reads the
  new routes.
- ``make signoff`` was not run as one command from a clean checkout; the stages ran as described
  above, each from the database of the one before.
