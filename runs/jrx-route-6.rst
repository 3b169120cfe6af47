Top routing 6: rebuilt on the partition's final views, routed clean, ECO not in the final database
===================================================================================================

The top is rebuilt from its tree stage on the partition's final views of ``jrx_link-route-3``
(insertion 1.68 to 2.07 ns slow from the view), routed, and finished from the routed database.
Sign-off times it against the views of ``jrx_link-route-4``, whose abstract is the same file::

    make -o build/jrx/link_views.md5 top-gds
    signoff run signoff/jrx.toml --out build/signoff/jrx --record

The partition's ECO changed its Liberty and not its abstract, so the stamp of the tree's views is
held (``-o``) rather than rebuilding the tree. The floorplan and placement are those of
``jrx-place-6``.

.. image:: jrx-route-6.png

Cause
-----

Three faults showed in the trial path of ``jrx-route-5`` (sign-off -1.07 ns on the PHY inputs, and
116 shorts at detailed route on the new views):

- Hold repair at global route ran with ``-allow_setup_violations``. It put two delay cells (1.25 ns)
  on ``phy_lane3[8]`` ahead of ``u_link1/phy_b[8]``, which then missed setup by 1.07 ns.
- The incremental routes of repair and antenna repair gave twelve signal nets TopMetal1 guides.
  The flow moved those guides to Metal4, but four of the nets (``net4668``, ``net5407``,
  ``net5041``, ``net4916``, wire buffers between the strips south and north of the partitions) ran
  straight across ``u_link0`` and ``u_link1``, where Metal2 to Metal5 are blocked. The detailed
  router stayed at 116 to 187 shorts from pass 10 on. A fresh route of every net gave no signal a
  TopMetal1 guide (checked on the tree stage's database).
- A diode round in the routing stage spent three minutes a pass with one marker left, for over ten
  passes.

Fix
---

- ``flow/jrx/route.tcl``: hold repair may not break setup; a fresh global route of every net after
  the incremental passes; no diode rounds in the routing stage (the ECO has them).
- ``flow/jrx/eco.tcl``: repair outside an incremental route, with new nets estimated from placement
  (``est::set_parasitics_src placement``), so buffering works; nets whose pin set changed lose their
  wires too.

Results
-------

===============================  ==========  =========  =======  ========  =============
database                         setup slow  hold fast  markers  antenna   signal nets on
                                 (ns)        (ns)                nets      TopMetal1
===============================  ==========  =========  =======  ========  =============
global route, own estimate       -0.615      +0.183     n/a      n/a       0 guides
detailed route, sign-off's RC    -1.486      +0.057     0        110       0
ECO, fresh global route (trial)  -6.356      +0.050     0        0         0
===============================  ==========  =========  =======  ========  =============

Detailed routing reached 0 markers after seven passes (15,647, 3,704, 3,371, 67, 1, 1, 0). The setup
and hold of the first two rows are the flow's session with the partition margins of the tree stage;
the second row reads sign-off's extraction. The final database is the routed one: its sign-off
figures are in ``runs/signoff.csv`` and in ``signoff/pending``.

The ECO did not reach the final database:

- With a fresh global route of every net after the repair, its own estimate was -0.305 ns, and
  sign-off read -6.356 ns (``u_release.captured[4]``, 893 fF on its output and 920 fF on
  ``_23500_/Y``). The global router counted the kept wires as usage on top of the new guides of
  every net, so the rerouted nets took long detours.
- Routing only the changed nets, marked by connecting their pins again inside an incremental route
  with ``-allow_congestion``, avoided that. Its first detailed route reached 0 markers, with 90
  antenna nets, but the diode round's route then spent 22 minutes on one pass (81 to 76 markers)
  and was stopped. Without ``-allow_congestion`` the incremental route ended uncongested and the
  run took the same course (4,204, 315, 218 markers in the diode round); it was stopped there.

Sign-off and own checks
-----------------------

The first full sign-off run of the top (``signoff run signoff/jrx.toml``, 13 minutes, drc 778 s)
ended SIGNOFF FAIL with 24 checks passing, among them drc, lvs, ir, routing, macros, clocks,
gatesim and mutants. What failed or stayed open::

    FAIL  antenna   110 nets break an antenna rule: _00638_ on Metal4 at fanout2707/A (ratio 302.09, at most 200.00) ...
    OPEN  slack     setup/func/slow_1p08V_125C: -1.4855 ns, u_top_regs.read_address[2] to u_top_regs.resp_data[2]; 146 of 5142 endpoints
    OPEN  electrical  slew 10 pins over (2.839 ns at u_release.gap_error[1]/D); capacitance 13 pins over (382.1 fF at u_strip0.lane_a_data_q[21]/Q)
    OPEN  levels    jrx_link: build/signoff/jrx_link/report.json says OPEN

drc and lvs failed only on their stale pending rows (nothing failed under them), and record on its
own, so those rows went and the antenna row came in. The run again with that list ended SIGNOFF
OPEN: 26 checks pass, and antenna, slack, electrical and levels are open. Hold met at every corner
(+0.057 ns fast).

The project's own checks on this database and the partition of ``jrx_link-route-4``
(each target of ``make signoff-checks``, run one by one; every ``-bad`` twin was refused for its
stated reason):

==========================  ==============================================================  =====
check                       result                                                          state
==========================  ==============================================================  =====
scan shift, four-state sim  20 chains, 1,945 shift cycles; no unknown control output      pass
release strobe, latency     one register, buffers only; 7 cycles on every lane              pass
hold-buffer share           jrx_link 2.21%, jrx 4.60% (limit 10%)                           pass
utilization, channels       53.9% placed; channels up to 39.84 um (limit 40)                pass
TopMetal2 spacing           0 places                                                        pass
layers                      0 signals above Metal5; 7 trunk pieces on Metal4 or Metal2      fail
insertion                   3.927 ns slow, 1.747 ns fast (limit 5.1)                        pass
flop skew                   0.768 ns slow (limit 0.6), 0.389 ns fast                        fail
tap skew                    0.220 ns slow, 0.153 ns fast (limit 0.150)                      fail
clock slew                  no SDC sets a clock-path limit                                  n/a
flat timing                 setup -1.485 ns func/slow; hold -0.032 ns shift/fast            fail
==========================  ==============================================================  =====

Flat timing annotated every driven net of the top (19,823) and every partition net with a load
(19,167 of 19,271 in each copy; the 104 left have no load). Every ring hop and every partition port
passes in both modes at both corners; the worst ring hold is 0.692 ns (``u_link3`` to the top,
func/fast). The hold miss at shift/fast comes from the reference of the port budgets: in a flat
session the SDC's mean arrival counts the partitions' registers too
(``u_link1/u_lane_b/u_count_unexpected/high_next_q[16]``), about 0.15 ns earlier than in the top's
own run, where ``scan_in[17]`` meets hold.

What is open
------------

- Setup, antenna nets and the electrical limits, as sign-off lists them for this database.
- An ECO that routes its changed nets without detours and without stalling the detailed router.
- The top's tree was built against the partition views of ``jrx_link-route-3``, and sign-off times
  the top with those of ``jrx_link-route-4`` (same abstract, the partition's ECO in the Liberty).
