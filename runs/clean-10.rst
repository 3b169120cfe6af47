clean-10: the current RTL from synthesis on a new build machine, not finished
===========================================================================

The build folder of record ``clean-9`` did not carry over to this machine, so both levels were built
again from synthesis in the project's working folder, from the committed files of ``a6cba0c`` (RTL of
``9fc87e0``), at four threads and eight for the detailed routes. The run did not reach the
partition's ECO, and the top was laid out only as a trial on the partition's tree-stage views. No
database of this record has been through sign-off.

Partition, ``jrx_link-clean-10``
--------------------------------

Synthesis to the tree stage took 10 minutes (15:01 to 15:11), the global route stage 15 minutes.
The global route stage's log was overwritten by a restart of that stage that was stopped after a few
minutes; its database (15:26) is the one that the detailed routes below read.

The first detailed route, with the routing stage's 30 passes (``flow/jrx_link/route.tcl`` of
``a6cba0c``), started at about 15:29. Markers by the router's report every fifth pass:

=====  ========  ==========
pass   markers   report at
=====  ========  ==========
5      245       16:08
10     66        16:19
15     34        16:56
20     29        17:29
25     19        17:46
30     19        18:03
=====  ========  ==========

So the last 20 passes took 103 minutes for 47 markers. Its first antenna round (diodes, then a
20-pass session) stood at 61 markers after its fifth pass (18:15), and the stage was stopped at
18:25, with that session still running. Its first-session database is kept as
``7_2_route_first_30pass.odb`` in the build folder.

Since every ECO round takes the wires off every net and routes the partition again, the routing
stage's route serves only sign-off's extraction for the first round's repair and the marker spots
whose cells that round moves. The routing stage now runs 10 passes in each of its sessions. It was
started again from the global route stage's database at 18:36 with that change; where it stood when
this record was last written is given at the end.

Trials on these databases
-------------------------

Both trial scripts are in ``runs/trials/clean-10``.

- ``grcap.tcl`` on ``7_2_route_first_30pass`` with sign-off's extraction of it (``signoff run
  signoff/jrx_link.toml --only parasitics``): of the 293 signal nets across the SRAM stack, a fresh
  global route's estimate, with the ECO's adjustments and the wire RC of ``make rc-fit``, read a
  median 0.95 of the extracted capacitance for the 270 nets over 0.1 pF (0.67 to 2.42). No net was
  equal on both, so the estimate replaces the extraction read before it in the session. The fresh
  global route put one register output over its limit, ``u_regs/g_expect[3].u_expect/value[15]``
  at 0.42 pF (limit 0.30), with slews of up to 2.65 ns (limit 2.51) at its loads. The estimate's
  largest net, ``ilas_expect[63]``, read 0.416 pF against 0.172 pF on the extraction of the route
  that it replaced. In clean-9 the second ECO round's fresh routes did the same to
  ``ilas_expect[64]`` and ``ilas_expect[69]``, which only the third round's extraction showed.
- From this, the partition ECO now judges its fresh global routes against the slew and capacitance
  limits before its detailed route, and puts a sg13g2_buf_8 beside the driver of every signal net
  over one (``link_drive_routed_long_nets`` in ``flow/jrx_link/eco.tcl``). ``long_routes.tcl`` runs
  that step on the global route stage's database: at the libraries' limits it flags no net; with
  every limit lowered to 0.2 pF it buffered 153 nets, legalized the buffers with every other cell
  locked, and left only clock nets and the new buffers' own outputs at the lowered limit. A first
  form without readying the placer stopped with signal 8 in ``insert_buffer``'s legalization; the
  step now locks every cell and runs the placer once before its insertions. The step has not yet run
  in an ECO round.

Top, trial on the partition's tree-stage views
----------------------------------------------

The top was synthesized and placed on the partition's placed-stage views (placed setup +0.047 ns,
hold +0.099 ns on the flow's estimate; commit ``07ca4a7`` gives the same placed setup for its
trial). In a second work tree, the partition's views were written from its tree stage
(``make link-views-tree``) and copied in as its final views, and the top ran from its tree stage
through the routing stage (``make top-route``):

==========================================  =================================================
stage                                       figures
==========================================  =================================================
tree and repair                             16:03
global route stage                          16:20; at its end setup +0.016 ns, hold +0.089 ns
                                            (estimate)
routing stage (detailed route and diode     17:27; 8 markers and 3 antenna nets left for the
rounds)                                     ECO; setup +0.047 ns, hold +0.058 ns (estimate)
==========================================  =================================================

The 8 markers are Metal3 shorts between ``strip_b_data[96]``, ``[112]``, ``[113]`` and ``[114]`` and
their neighbours at (3749.1 to 3751.8, 854.6 to 857.3) um, at ``u_link0``'s north-east corner where
the strip over it meets the east region; two rip-up sessions of their nets left them at 8. Picture:
``runs/jrx-clean-10t.png`` (the trial's routed database).

The top ECO reads the partition's sign-off (netlist and extraction) for the register windows. With
no signed-off partition, the trial's ``build/signoff/jrx_link`` was linked to sign-off's extraction
of the partition's first 30-pass route (above), and the ECO's first round ran at ``cde9dd5``
(``make top-eco``, 19:00 to 19:28):

- register windows at slow, flat on both extractions: top 3.883 to 4.582 ns, each partition
  0.600 ns wide (``u_link0`` 3.965 to 4.565, ``u_link1`` 4.100 to 4.700); all-register skew
  **0.817 ns** at slow and 0.487 ns at fast (limit 0.6). The project's ``scripts/clock_tree.tcl``
  on the same files read the same 0.817 ns, insertion 4.700 ns (limit 5.1) and tap skew 0.141 ns
  (limit 0.150). The partition's tree stage had estimated its own window at 0.345 ns; record
  ``clean-9`` gives 0.412 ns for its signed-off rounds. The partition's 0.600 ns on this route is
  not traced; 14 of its 19 markers involve the capture clock nets of ``u_lane_a/u_ilas``;
- the tap trim and the cluster trim (``north`` +0.124 ns, ``west_u_link3`` +0.162 ns, predicted)
  expected 0.675 ns at slow, so with partitions 0.600 ns wide the top cannot meet 0.6 ns;
- the ECO's own figures: setup +0.046 ns and hold +0.040 ns before, +0.106 ns and -0.029 ns after
  its repair; its route ended with 0 markers and 0 antenna nets (the 8 shorts and 3 antenna nets
  mended), and its check in a session of its own read 0 markers, 0 unrouted and 0 antenna nets.
- sign-off's extraction of the round's database (``--only parasitics``) and the windows on it read an
  all-register skew of **0.674 ns** at slow (3.908 to 4.582 ns) and 0.464 ns at fast, as the trim
  had predicted; each partition stayed 0.600 ns wide.

The second round was not run.

Where the run stood
-------------------

When this record was last written (19:40), the partition's routing stage, started again at 18:36
with ten passes a session, had given the same markers as the first start at its fifth and tenth
passes (245 and 66; 19:18 and 19:31, so 55 minutes for the first session) and was in its first
antenna round (19 antenna nets before it). It had not written ``7_2_route.odb``. Everything after it,
the ECO rounds with ``link_drive_routed_long_nets``, the partition's sign-off and the top on the
partition's final views, is still to run.

With the same build folder, the run goes on with ``make -o
$PWD/build/jrx_link/7_1_grt.odb link-signoff`` (the routing stage again, as its database was not
written), and then the top from its tree stage on the partition's final views.
