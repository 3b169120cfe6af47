Partition from a clean checkout 1: SIGNOFF FAIL on setup
========================================================

``make signoff`` in a clean clone of commit ``87c5855`` with a build folder of its own, started at
00:40. It built the partition from synthesis to GDS and ran its sign-off (``link-signoff``), which
failed, so ``make`` stopped before the top.

From the same placed database as the working build (identical md5), the tree stage's mirroring
pass mirrored 7,862 cells where the working build had mirrored 7,861, and every later stage
differs from ``jrx_link-route-8`` and ``jrx_link-route-10``:

=========================================  ==========================  ==========================
                                           working build (route-8/10)  clean clone
=========================================  ==========================  ==========================
global route, setup before / after repair  -0.948 / +0.062 ns          -0.733 / +0.061 ns
global route, hold at fast after repair    +0.080 ns                   +0.035 ns
markers left to the ECO                    0                           4 (one net)
extraction before the ECO, setup / hold    -0.134 / -0.009 ns          -0.189 / +0.057 ns
port buffers moved in the ECO              39                          38
ECO                                        1 sized, 19 hold buffers    2 sized, 2 buffers, 2 hold buffers
ECO's estimate after the repair (setup)    +0.270 ns                   +0.135 ns
sign-off setup                             +0.230 ns                   -0.627 ns (2 endpoints)
sign-off hold                              +0.054 ns                   +0.057 ns
=========================================  ==========================  ==========================

Sign-off's lines::

    FAIL  slack        41 of 42 items passed, 35 s
            fail setup/func/slow_1p08V_125C: -0.62731 ns (at least 0), u_regs/u_control/value[3]$_DFF_PN0_/Q to u_lane_a/u_descrambler/wr_data[31]$_DFF_PN0_/D; 2 of 5332 endpoints miss, by 0.7796 ns in all
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: -0.62731, recorded as 0.23045 (within 0.145)
    SIGNOFF FAIL jrx_link (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed. The ECO's repair read +0.135 ns on its estimate where sign-off of its
routes found -0.627 ns, on the same endpoint that the repair had worked on. The partition's ECO runs
one round, with no second round on sign-off's extraction of the first as the top now has (review
row R11), so nothing caught the gap. The path was not analysed further in this work.

Analysis of the miss
--------------------

The miss comes from the ECO itself. Its repair resized ``fanout8663`` from sg13g2_buf_1 to _buf_2.
That buffer sits in the south band at y = 260.8 um and drives eight loads in the north band, across
the SRAM stack (302.4 to 576.3 um). A resized cell's nets lose their wires and are routed again,
and the repair times them on a placement estimate. Sign-off's extraction of that net carried
139 fF of wire on the routing stage's route and 396 fF on the ECO's new one, which ran round the
stack, and the net's total load rose to 494 fF (slew 1.54 ns). ``u_lane_a/u_descrambler/_281_``
after it took 0.84 ns. The routed database had 340 nets across the stack, on 914 cells.

Second round on these databases (trial ``jrx_link-clean-1r``)
-------------------------------------------------------------

The partition's ECO was changed (commit ``0f75f81``): nets across the SRAM stack and their cells are
held (dont_touch) during the repair, so that their routes stay as extracted, and the repair runs
inside an incremental global route. Without that, a second round on these databases stopped with
signal 11 in the global router's callback (``grt::GlobalRouter::addDirtyNet``) on its first resize,
with and without the held nets. The second round was run in a copy of the clean clone's build
folder, from its ``7_3_eco`` and sign-off's extraction of it:

=========================================  ==========================
second round                               jrx_link-clean-1r
=========================================  ==========================
extraction of round 1, setup               -0.627 ns (9 endpoints)
nets across the stack held                 274 nets, 866 cells
repair                                     3 sized, 1 pin swap
ECO's estimate after the repair (setup)    +0.110 ns
nets routed again, markers, antenna nets   9, 0, 0
sign-off setup                             -0.091 ns (1 endpoint)
=========================================  ==========================

Sign-off's lines (``signoff run -j 4`` on the trial's folder)::

    FAIL  slack        41 of 42 items passed, 264 s
            fail setup/func/slow_1p08V_125C: -0.091045 ns (at least 0), u_regs/u_control/value[3]$_DFF_PN0_/Q to u_lane_a/u_descrambler/wr_data[31]$_DFF_PN0_/D; 1 of 5332 endpoints miss, by 0.09105 ns in all
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: -0.091045, recorded as 0.23045 (within 0.145)
    SIGNOFF FAIL jrx_link (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

Hold was +0.057 ns.

The held net of ``fanout8663`` still carries the first round's detour (532 fF, 1.17 ns in the
buffer and 1.01 ns in the inverter after it), which the second round may not touch, and the repair
again read 0.2 ns better than sign-off on this path; where along it the difference lies was not
traced. The trial shows the second
round running and narrowing the miss; a run in which the first round also holds the nets across
the stack is ``jrx_link-clean-2``.
