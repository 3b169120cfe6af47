Clean checkout 4: release 1.2's flow from a clean checkout, and a pin without an access point
===========================================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ``5e6dea3`` (the flow of release
1.2), with a build folder of its own, from 20:56 to 23:06. Clean checkout 5 (record ``clean-5``) ran
beside it from 21:38.

Partition, ``jrx_link-clean-4``
--------------------------------

The placed database equals that of clean checkout 5 (md5), and the tree stage's database equals that
of clone b of clean checkout 3 (``6_cts.odb`` md5 ``45860ef2fc248fb60432235e1d45e134`` in both). From
there the run gave clone b's figures again: detailed route from 21:06 with 4 markers left to the ECO,
then **SIGNOFF PASS** with setup +0.127 ns, hold +0.057 ns and 46.35 mW, as ``jrx_link-clean-3b``.
Its registers spread over 0.578 ns at slow on sign-off's extraction (2.385 to 2.963 ns).

All placed databases of ``f5b5621`` and ``5e6dea3`` are equal (md5). From that one database the tree
stage without the balance gave three different databases in four runs: clone b's twice (clone b of
clean checkout 3 and this checkout), clone a's once, and a third in the baseline of record
``jrx_link-tree-1``. The stages after it repeated the result of their input here, to the picosecond.

Top, ``jrx-clean-4``: the ECO stops
------------------------------------

The top repeated ``jrx-clean-3b`` up to its ECO: the global route stage ended at -1.186 ns on its
estimate, and sign-off's extraction of the detailed route read -0.558 ns setup and +0.075 ns hold.
ECO round 1's second antenna round inserted four sg13g2_buf_16 before the inputs of ``fanout2735``,
``fanout2736``, ``fanout2738`` and ``fanout2739`` (review row R15), and the router stopped::

    ECO round 2: sg13g2_buf_16 antenna_buffer_2_0 inserted before fanout2735/A (fanout2735, sg13g2_buf_1)
    ...
    [ERROR DRT-1231] Pin antenna_buffer_2_05461/X does not have access point
    Error: eco.tcl, 915 DRT-1231

``make signoff`` went on to the own checks, which failed for want of the top's sign-off files, and
ended with ``signoff: failed: top-signoff signoff-checks``.

The case
--------

The stage ran again with the router's error caught and the database written before the error
(``7_3_eco_failed.odb``, a local change that was not kept); it stopped at the same pin. The buffer
stood at (3775.68, 105.84) um, 20 um east of ``u_link0``, in an ordinary row: no special wire above
Metal1 crossed it, and its neighbours were plain cells and fillers. In fresh sessions on that
database:

- ``detailed_route`` twice in one session: pin access reported ``#stdCellPinNoAp = 0``, and both
  routes stopped at the same pin in their first iteration;
- the buffer moved three sites west (1.44 um) with every other cell locked, its nets' wires
  removed and the fillers placed again: the route ran to 0 markers in its fifth iteration;
- the same move made after a failed route, in the same session: the route ran, with 1,217 markers
  left after five iterations, so a failed route leaves work for the later attempts.

The fix (``flow/jrx/eco.tcl``, ``route_access``, review row R20): the ECO's detailed routes run with the
router's log copied to a string; on DRT-1231 the cell named in it moves three sites along its row, then
three the other way, then six, with every other cell locked, its nets lose their wires, the fillers are
placed again and the route runs again. Any other error, or a fourth stop, fails the stage.

``jrx-clean-4c``: the checkout continued with the fix
-----------------------------------------------------

The checkout was brought to ``5e6dea3`` with the fix alone (a local branch; the same change is
``45a572a`` on the project's main line, after release 1.3), and ``make top-signoff
SIGNOFF_FLAGS=--record`` and ``make signoff-checks`` ran. Make rebuilt the top from its first ECO
round::

    ECO: no access point on a pin of antenna_buffer_2_05461, moved to 3774240 105840 and routed again
    ECO: 50 markers, cells to move: antenna_buffer_2_05461 _14643_ fanout2741 ...
    ECO: 50 markers, 0 unrouted nets , 0 antenna nets, signal nets on TopMetal1:
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets
    ECO: 0 markers, 0 unrouted nets , 0 antenna nets, signal nets on TopMetal1:    (round 2)
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets

After the move the first round's routes kept 50 markers through the marker moves; the check's session
routed them to 0, as it is there to do. Sign-off: **SIGNOFF PASS**, setup +0.060 ns, hold +0.020 ns,
227.84 mW, the figures of ``jrx-clean-3d`` (release 1.1) to the picosecond. Own checks: all-register
skew 0.604 ns at slow (``u_strip3.lane_a_data_q[4]`` at 3.762 ns to ``u_link2``'s lane a at 4.366 ns),
**FAIL**, as on clone b's layout before; trunk layers 8 pieces, **FAIL**; every other check and every
broken-input twin passed.

This checkout is no release: it was continued at a second commit, and its all-register skew misses.
Release 1.3 comes from clean checkout 5.
