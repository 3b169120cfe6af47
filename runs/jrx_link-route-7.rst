Partition routing 7: markers to the ECO, clock buffers in the nearer band
========================================================================

Three detailed routes of ``jrx_link-route-6`` ended short of 0 markers. This run changes the routing
stage so that its last markers go to the ECO, and finds the cause of the partition's clock spread and
of most of its setup miss at global route in the tree stage's fence rule.

Attempt A: the routing stage with rip-up sessions
--------------------------------------------------

On the global routes of ``jrx_link-route-6`` (second and third attempts), the first detailed route
now stops at 30 passes. It repeated the third attempt's passes exactly (eight threads)::

    13,418  5,025  4,519  1,305  902  631  431  349  267  217  114  86  83  76  75  75
    15  15  11  11  11  8  8  8  8  8  8  7  7  7  7           (markers, passes 0 to 30)

The seven markers lay in three spots: lane b's ILAS capture clock net against two signal nets on
Metal2 at (945, 157), lane b's ILAS nets at (948, 182), and lane a's read multiplexer at (977, 676).
The rip-up sessions of the stage (every net at a marker loses its wires and is routed again, first
with five passes, then with twenty) made it worse, as they had in attempt 2 of the run before::

    session 1 (7 nets)     129  72  68  66  66  17
    session 2 (7 nets)     140  68  50  33  33  32  28  28  26  26  26  25  24 ... 24

The first antenna round then put in 14 diodes and its route began again at 785 markers. The attempt
was stopped there, at 57 markers, for attempt K below. The routing stage now runs no rip-up session
and hands its markers to the ECO (commits ``229bb48``, ``068ee83``). The ECO moves the cells that have
a pin of a marker's nets within 1 um of it, under a placement blockage over the spot while the
placer legalizes, and routes the moved cells' nets and the marker's signal nets again. On the
earlier routed database (``jrx_link-route-4``) with two made-up markers both cells moved, by 22 and
4 um, and the ECO's route of their 205 nets ended at 0 markers.

The tree stage's fence rule
---------------------------

The partition's registers' clock arrivals spread over 1.03 ns at the slow corner after the tree stage
(``report_clock_latency``, placement estimate): 2.19 ns at lane a's ILAS capture registers to 3.22 ns
at ``u_ring``. The top's tree then cannot meet the skew target over all flops, whatever it does: the
partition's own window in its tree-stage view was 0.707 ns (3.476 to 4.194 ns from the root in run
``jrx-route-8``) against a limit of 0.6 ns for the whole design.

The tree itself is not the cause. Right after the tree builder the spread was 0.62 ns. The flow then
gives each clock buffer a band (fence) and legalizes; a buffer outside both bands joined one by its
name, and the tree builder's own buffers (``clkbuf_*``), whose names match neither lane, all went to
the north band, those over the SRAM stack's keep-out that drive lane b too. The legalizer moved
buffers up to 305 um. With the buffers joining the nearer band (commit ``efbe7b6``,
``flow/jrx_link/cts_fences.tcl``), on the same placement:

=========================================  ==================  ==================
tree stage, slow corner                    by name (attempt A)  nearer band (K)
=========================================  ==================  ==================
largest move of a cell when legalized       305 um              191 um
register clock spread (report_clock_latency) 1.03 ns             0.63 ns
setup after the tree stage's repair         +0.050 ns           +0.128 ns
window of the tree-stage view (slow)        0.707 ns            0.399 ns
global route setup / hold after repair      -0.525 / -0.195 ns  -0.193 / +0.080 ns
global route overflow                       0                   0
=========================================  ==================  ==================

At K's global route only three endpoints miss setup, all in lane b's sync counter
(``u_lane_b/u_slot/first_r`` to ``u_lane_b/u_sync/unexpected_errors[0]``, -0.193 ns, 15 levels).
The top's tree on K's tree-stage views gives all-register skew 433 ps at slow and 328 ps at fast
(limit 600), tap skew 34 and 45 ps, and insertion 4.018 ns (``make top-tree`` estimate), where the
views of the run before gave 741 ps at slow.

A trial that padded the clock inputs of early gates and leaf buffers up to a floor was dropped: its
own arrival measure saw a spread of 0.39 ns and inserted no pad.

Trial N, the register block back in the north band with the nearer-band rule, met setup at global
route (+0.062 ns, hold +0.048 ns fast, no overflow), but its rows at the north mouth of the middle
corridor were as full as in the first attempt of the run before (50 um bins at 98 to 101%), where the
detailed router had stalled at 605 markers. Its detailed route was stopped in its first pass, so
that the cores went to K and the top.

Attempt K: detailed route and ECO
---------------------------------

The routing stage of commit ``068ee83`` (30 passes, no rip-up session, antenna rounds of 20 passes)
on K's global routes, eight threads, 59 minutes::

    11,456  3,903  3,801  1,037  557  238  183  144  126  79  25  9  9  0      (passes 0 to 13)
    antenna round 1: 15 nets, 16 diodes    647  128  131  76  52  42  42  23  23  13  13  0
    antenna rounds 2 to 4: 1 net each      7  1  2  0;  2  0;  1 antenna net left for the ECO

The ECO (first round) read sign-off's extraction of the routed database at setup -0.037 ns and hold
+0.028 ns (fast), resized one cell, added one buffer for a capacitance limit and two hold buffers,
routed 8 nets again, and ended with 0 markers and 0 antenna nets. The flow's own extraction of the
final database read setup +0.257 ns and hold +0.057 ns.

Sign-off of that database (``signoff run signoff/jrx_link.toml``, flow of commit ``efbe7b6``):

    SIGNOFF FAIL jrx_link (not signed off): 26 passed; failed: clocks, electrical, record; open: slack
    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.01721 ns, phy_a[23] to phy_word_a[23]; 2 of 5332 endpoints
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 216.21 ps (at most 150), u_read_b/released$_DFF_PN0_/CLK; 1 of 2568 pins
    FAIL  electrical  nothing fails under the pending row jrx_link:electrical: remove the row

drc, lvs, antenna, routing, grid, ir, power (46.67 mW), gatesim, rtl, equiv, mutants and coverage
passed. The slack miss is an input path through its hold buffer and a ``buf_1`` driving 151 fF, which
the ECO's estimate of its own change had met. The clock slew is at a register in the south band whose
leaf net's driver, ``clkbuf_4_0_0_link_clk_regs``, sat in the north band: the tree builder puts its
inner buffers on the points of its own tree, and this one, over the stack's keep-out, went to the
nearer band, 310 um from its four loads.

Two attempts at those two misses after the ECO, both reverted
-------------------------------------------------------------

1. The ECO moved every clock buffer whose loads all lie across the SRAM stack from it to the middle of
   its loads (15 buffers, ``clkbuf_4_0_0_link_clk_regs`` among them, and 5 more in a second round as
   their parents' loads moved). Sign-off's extraction of that first round read setup -0.092 ns (45
   endpoints, lane a's counters) and hold -0.219 ns at fast, worse than without the moves.
2. A second ECO round on sign-off's extraction of the first, to repair that and the input path,
   crashed OpenROAD three times: signal 11 in ``GlobalRouter::addDirtyNet`` under a pin swap, in
   ``GlobalRouter::getPinGridPositions`` under a buffer removal, and in the global router's callback
   under a resize (``dbInst::swapMaster``), each with the repair outside an incremental route. Inside
   an incremental route the repair stopped on RSZ-0074, as the first round's comment records.

A tree-stage trial (K2, not in the flow) let a clock buffer's loads pick its band instead of its own
position: 10 buffers still had every load across the stack after legalization (15 in K), the
register clock spread was unchanged at 0.63 ns at slow, and setup after the tree stage's repair read
+0.154 ns. The buffers' loads are themselves buffers that move when legalized, so the rule needs the
tree's levels taken in order, or the move to the loads made in the tree stage ahead of its repair.

A second tree-stage trial (K3, not in the flow) made that move ahead of the bands and the repair,
leaves first, in rounds until nothing moved (15, 4, 2, 2, 2 and 1 buffers): one buffer was left with
every load across the stack, the register clock spread read 0.65 ns at slow (0.63 ns in K), and the
tree stage's repair ended at setup +0.100 ns and hold +0.070 ns at fast. It was not routed.

The flow keeps one ECO round without the moves; the database, views and GDS are those of the
sign-off above. The slack and clock-slew misses stand in ``signoff/pending`` (``jrx_link:slack``,
``jrx_link:clocks``). The clock fix belongs in the tree stage: a buffer outside both bands should
join the band of its loads, not the nearer one.

Final state
-----------

===================================  ==========================================================
figure                               jrx_link-route-7, attempt K
===================================  ==========================================================
register clock spread, routed        0.412 ns at slow (2.126 to 2.538 ns), final database
views' clock tree window             2.025 to 2.417 ns slow, 0.914 to 1.193 ns fast
setup / hold, sign-off extraction    -0.017 ns (2 input paths) / +0.024 ns
cells, cell area                     15,356 synthesized; 340,120 um2 placed
wire length                          1,380,100 um
power (sustained workload)           46.67 mW
DRC, LVS, antenna, routing, IR       pass
===================================  ==========================================================

The same database signed off again with the pending list brought to it (the electrical row removed,
a row for the clock slew, the slack row's new figure), ``signoff run signoff/jrx_link.toml
--record``, which wrote its figures to ``runs/signoff.csv``::

    OPEN  slack        41 of 42 items passed
    OPEN  clocks       8 of 10 items passed
    PASS  drc          3 of 3 items passed, 671 s
    SIGNOFF OPEN jrx_link (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The layout picture is ``jrx_link-route-7.png`` (``make link-picture``).
