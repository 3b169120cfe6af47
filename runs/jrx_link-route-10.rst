Partition routing 10: port buffers moved back across the SRAM stack in the ECO
=============================================================================

The ECO of commit ``320da56`` on the routed database of ``jrx_link-route-8`` (its tree, global and
detailed route are unchanged): ``make link-eco link-gds link-handoff link-picture``, then
``signoff run signoff/jrx_link.toml --out build/signoff/jrx_link --record -j 4``.

Change
------

The placement stage sends a cell that lies outside both bands to the band its name picks, so 39 of
the 204 port buffers sat in the north band, across the SRAM stack from their pin and from every cell
they connect (review item R7). The ECO now moves each of them to the middle of its connections
before the repair. Their nets keep sign-off's extraction of the old route until they are estimated
again from the new placement, after the first ``repair_design`` has set up the estimator.

In trial ``jrx_link-route-8e`` the repair had timed the moved nets on their old parasitics, so it saw
neither the shorter paths nor the hold misses they left. Two other ways to drop those parasitics
failed here. ``est::estimate_parasitic_net`` before any repair stopped OpenROAD with signal 11,
and estimating every net before reading the SPEF made ``repair_design`` stop (EST-0104).

The ECO's log::

    ECO: 39 port buffers moved across the SRAM stack
    7_3_eco_before: setup WNS -0.134 ns, TNS -0.14 ns (slow); hold WNS 0.198 ns (slow), -0.009 ns (fast)
    ECO: 78 nets of moved port buffers estimated from their placement
    7_3_eco_moved: setup WNS -0.134 ns, TNS -0.13 ns (slow); hold WNS -0.204 ns (slow), -0.064 ns (fast)
    [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 19 hold buffers.
    ECO: 119 nets to route again
    ECO: 0 markers and 0 antenna nets left
    8_final: setup WNS 0.388 ns, TNS 0.00 ns (slow); hold WNS 0.165 ns (slow), 0.062 ns (fast)

Figures
-------

=========================================  ==========================  ==========================
                                           jrx_link-route-8            this run
=========================================  ==========================  ==========================
port buffers across the stack              39                          0
ECO                                        2 sized, 15 hold buffers    1 sized, 19 hold buffers, 1 buffer
nets routed again                          36                          119
sign-off setup (ns)                        -0.038 (``phy_a[24]``)      +0.230
sign-off hold (ns)                         +0.054                      +0.054
power (mW)                                 46.64                       46.34
IR drop                                    0.09%                       0.08%
wire length (um)                           1,386,650                   1,354,940
=========================================  ==========================  ==========================

Sign-off
--------

The first run (``--record``) passed every slack item, and failed only because the pending row
``jrx_link:slack`` no longer matched a miss::

    FAIL  slack        42 of 43 items passed, 154 s
            fail pending/*: nothing fails under the pending row jrx_link:slack: remove the row

With the row removed (commit ``0d59370``), the second run on the same database::

    PASS  slack        42 of 42 items passed, 581 s
    PASS  ir           2 of 2 items passed, 612 s
    PASS  drc          3 of 3 items passed, 758 s
    SIGNOFF PASS jrx_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout picture is ``jrx_link-route-10.png``. The partition's hand-off views in
``build/jrx_link/views/final`` were written from this database, and the top runs on them next.
