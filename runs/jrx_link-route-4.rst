Partition route 4: the timing ECO reaches the final database
=============================================================

The routed partition of ``jrx_link-route-3`` is unchanged. This run makes its ECO stage
(``make link-eco``) run to the end and takes the ECO's database into the finish stage, the GDS and
the hand-off views::

    make link-eco link-gds link-handoff
    signoff run signoff/jrx_link.toml --out build/signoff/jrx_link --record

.. image:: jrx_link-route-4.png

Cause
-----

The ECO stage of ``jrx_link-route-3`` repaired the design in a fresh session inside an incremental
global route. Two faults stopped it from serving:

- The incremental route of a fresh session ended congested (``GRT-0115``). The first detailed route
  still ran, but the diode round's route stopped at once (``DRT-0352 Input route guides are
  congested``).
- Every net that the repair created had no parasitics (``EST-0027``), so every buffering move failed
  (``RSZ-0075``, 61 times) and the repair could only resize. A full global route first, with the
  global routes as the estimate's source, stopped the repair (``RSZ-0074``, a net whose route reached
  one of its two pins).

Fix
---

- The repair runs outside an incremental route. After sign-off's SPEF is read, new and changed nets
  are estimated from placement (``est::set_parasitics_src placement``), and buffering works.
- Every net whose pins moved or changed, or whose pin set changed, loses its wires. A fresh global
  route of every net, with the routing stage's adjustments and ``-allow_congestion``, gives the
  guides. The untouched nets keep their wires.
- The diode rounds pass ``-allow_congestion`` to ``repair_antennas``.
- ``mk/flow_link_backend.mk``: the finish stage reads ``7_3_eco``.

An intermediate version (a full global route ahead of the repair, and the incremental route kept
for the repaired nets) routed its 200 nets to 144 markers and then spent over ten minutes on one
pass. It was stopped.

Results
-------

Sign-off's figures at the slow corner (setup) and fast corner (hold), func mode.

============================  =========  ==========  =========  ===============  ===========  =======
database                      setup      output      hold fast  slew pins over   cap pins     drc, lvs
                              (ns)       setup (ns)  (ns)       (slow, worst)    over (slow)
============================  =========  ==========  =========  ===============  ===========  =======
``jrx_link-route-3``          -1.145     -0.592      -0.011     28 (5.09 ns)     several      pass
ECO round 1 (final)           -0.659     -0.532      +0.050     6 (3.515 ns)     7 (764 fF)   pass
ECO round 2 (trial)           -0.997     n/a         +0.050     18 (3.542 ns)    8 (773 fF)   not run
============================  =========  ==========  =========  ===============  ===========  =======

The repair's own figure was +0.106 ns (round 1) and +0.118 ns (round 2). Sign-off reads the new
nets much longer than their placement estimate. The read path from ``u_regs`` to ``u_ring`` and the
register outputs that feed it (``u_regs/u_threshold/value[7]`` at 764 fF against 600) cross the
SRAM stack through its corridors, which the placement estimate does not see. A second round on
sign-off's extraction of the first made it worse, so the flow keeps one round; its make rules were
removed again.

Round 1 added 53 buffers (42 of them for hold), resized 29 cells and routed 222 nets again in 35
minutes at eight threads, with 0 router markers, and 4 antenna nets that one diode round cleared.

What is open
------------

- Setup -0.659 ns (35 endpoints, ``u_regs/read_index[0]`` to ``u_ring/ring_out_data[12]``) and
  the lane b outputs (-0.532 ns at ``lane_b_data[19]``).
- Slew and capacitance on 6 and 7 pins at the slow corner, in ``u_regs`` and lane b's sync.
- The estimate for new nets. Buffering on global routes needs ``RSZ-0074`` out of the way, or the
  repair must reserve margin for the corridor detours.
