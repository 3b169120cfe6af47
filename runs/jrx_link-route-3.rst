Partition route 3: rows cut under the SRAMs, port buffers, timing ECO
=====================================================================

A trial sign-off run of the routed database of ``jrx_link-route-2`` (made outside the flow, on a
copy, with the layout and timing checks only) found faults that the flow had not shown. These runs
rebuild the partition from its floorplan with the fixes and add a timing ECO stage.

.. image:: jrx_link-route-3.png

Findings of the trial run
-------------------------

::

    FAIL  drc   rule/M1.b: 44974 of '5.16. M1.b: Min. Metal1 space or notch: 0.18μm.' at (706.00, 555.39)
                rule/M1.e: 4072 of '5.16. M1.e Min. space of Metal1 lines ...'
    FAIL  lvs   macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 59618 faults at the macro's edge: a wire touches
                its inner Metal1 at (475.74, 302.51), ...
    FAIL  slack setup/func/slow_1p08V_125C: -1.2078 ns, u_regs/read_index[0] to u_ring/ring_out_data[1]
                output_hold/shift/fast_1p32V_m40C: -0.35866 ns, ... to scan_out[0]
    FAIL  electrical  fanout 16 (at most 8) at clkbuf_0_u_lane_b/u_count_disparity/count_clk/X;
                port_buffers: 11 ports meet logic with no buffer or pad between: phy_a[12], ...

- Rows covered the whole core, under the SRAMs too, so the grid drew Metal1 rails through them and
  dropped a via stack from every TopMetal1 strap onto each rail (x = 475.74 um is a strap). The
  floorplan now cuts the rows under the SRAMs (``cut_rows``).
- The placement stage had no port buffers, and repair happened to buffer all but 11 inputs. It now
  runs ``buffer_ports`` first.
- The tree builder left the root buffer of three gated counter clocks in lane b driving 16 buffers.
  The tree stage now splits such loads by position under buffers of their own.
- The flow's own report of the routed database read setup +1.107 ns, because the finish stage took
  the extraction's annotation for one corner only. The report now reads the SPEF back first. With
  both corners annotated the same path read -0.634 ns, and sign-off read -1.208 ns with its own
  extraction at the slow corner's RC.
- The flow SDC gave ``scan_out`` the mission mode's hold budget of 0 ns, where shift asks for
  0.5 ns, so hold repair missed it. The flow SDC now carries the shift figure.

ECO stage (not converged)
-------------------------

``flow/jrx_link/eco.tcl`` runs on the routed database. It reads sign-off's own extraction of that
database (``signoff run signoff/jrx_link.toml -D stage=7_2_route --only parasitics``), one SPEF for each
corner, and then repairs the design, setup and hold, places the cells, and deletes the wires of every
net whose pins changed or moved. The router then routes those nets again, followed by antenna
repair.

On the rebuilt partition it started from setup -1.145 ns (TNS -23.1 ns) and hold -0.021 ns on
sign-off's extraction, and its repair reached::

    final |       0 |      51 |        0 |      0 |    19 |    +0.0% |   -0.050 | ... | lane_b_data[6]
    [INFO RSZ-0032] Inserted 40 hold buffers.

A first attempt stopped in the incremental global route (``GRT-0183 heap underflow during 3D maze
routing`` with 805 nets to route again). With only new and resized cells free to move, 215 nets were
routed again and detailed routing reached no marker in 12 rounds, but the antenna check then found 2
nets, and the antenna round's detailed route stopped at once::

    [ERROR DRT-0352] Input route guides are congested.

The incremental route had ended with congestion (``GRT-0115``), which the first detailed route
accepted and the second refused. The finish stage therefore reads the routed database without the
ECO (``7_2_route``), and the ECO stage stays in the flow as ``make link-eco`` until its antenna round
routes.

Rebuild
-------

The placement kept its routability mode. With the port buffers the lane b outputs, which cross the
stack in the east corridor, read worst on global routes. Detailed routing converged in 15 rounds,
and two antenna rounds followed, each routed back to no marker::

    13219 4146 4070 791 403 281 250 193 174 160 95 91 91 1 0
    antenna round 1: 1509 281 252 117 101 90 64 62 62 21 20 20 4 4 0
    antenna round 2: 454 84 64 23 15 15 0
    [INFO ANT-0002] Found 0 net violations.

===========================================  ==========  ==========  ========  ========================
stage                                        setup WNS   hold WNS    overflow  detailed-route markers
                                             slow (ns)   fast (ns)
===========================================  ==========  ==========  ========  ========================
placed (ideal clocks)                        -0.091      +0.061      --        --
tree and repair                              +0.328      +0.067      --        --
global route                                 -1.053      +0.031      0         --
detailed route, sign-off extraction          -1.145      -0.021      0         0
===========================================  ==========  ==========  ========  ========================

The global-route figure is worst at the lane b outputs (``lane_valid[1]``, ``lane_b_data[6]``), which
the placement estimate does not see crossing the stack. Cells: 19,220 at global route, 53.9% of the
core as placed.

Run times on 8 threads: detailed route 39 minutes, the two antenna rounds 33 and 13 minutes.

Sign-off
--------

The first full run on the rebuilt database still found one LVS fault at each lower SRAM::

    fail macro/RM_IHPSG13_2P_256x32_c2_bm_bist: 1 faults at the macro's edge: a wire touches its
         inner Metal1 at (475.74, 302.51)

The stack's lower edge lies on a row boundary, so that row's Metal1 rail (0.44 um, centred on the
boundary) reached 0.22 um into both lower SRAMs. Cut back to the edge it still touched them, so the
finish stage now removes the rail where it passes under an SRAM (two rails). The cells of that row
keep their own rails, and the grid check still finds every shape connected.

``signoff run signoff/jrx_link.toml --record --out build/signoff/jrx_link`` on the final database::

    SIGNOFF OPEN jrx_link (not signed off): 26 passed; open: slack, electrical

drc, lvs, antenna, routing, grid, ir (0.11%), power (45.2 mW), clocks (mean register arrival 2.10 ns
slow, clock slew 109 ps), gatesim, bench, coverage and mutants pass. Open, in ``signoff/pending``:
setup -1.145 ns (59 endpoints of the register read path to the ring output), lane b output setup
-0.592 ns, hold -0.011 ns at ``rel_strobe``, and slew and capacitance at lane a's SRAM write port,
which are what the ECO stage repairs once its antenna round routes. The figures are in
``runs/signoff.csv``. Own checks on the same database: hold cells 2.01% of the cell area, channels at
most 39.73 um, utilization 53.9% as placed.
