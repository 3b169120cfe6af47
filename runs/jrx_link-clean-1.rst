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
