Clean checkout 3: two clones of one commit, both levels from synthesis
========================================================================

``make signoff SIGNOFF_FLAGS=--record`` in two clean clones of commit ``f5b5621``, each with a build
folder of its own, started together at 09:18 with four threads each (clone a and clone b). The
commit holds every fix found by the earlier clean runs (review rows R12 to R14). Two clones of one
commit were started because the partition's tree stage is not repeatable, so each clone closes a
layout of its own.

Partition
---------

Synthesis, floorplan, grid and placement gave identical databases in both clones (md5 of
``5_2_place.odb`` equal). The tree stage did not: its databases differ again, and from there on the
two clones built two layouts.

=======================================  ===========================  ===========================
stage                                    jrx_link-clean-3a            jrx_link-clean-3b
=======================================  ===========================  ===========================
global route, setup before / after       -0.425 / +0.035 ns           -0.733 / +0.061 ns
repair (estimate)
hold at fast after repair                +0.075 ns                    +0.035 ns
detailed route with its diode rounds     09:27 to 12:05 (2 h 38 min)  09:26 to 11:21 (1 h 55 min)
diodes (rounds)                          26 and 3                     13
markers left to the ECO                  7                            4
open nets found by extraction            none after the route and     none after the route and
                                         each ECO round               each ECO round
sign-off's extraction of the route       -0.146 ns                    -0.189 ns
nets held across the SRAM stack          274, then 279                270, then 273
extraction after ECO round 1             +0.134 ns                    +0.125 ns
sign-off                                 **SIGNOFF PASS**             **SIGNOFF PASS**
setup / hold (extracted)                 +0.134 / +0.060 ns           +0.127 / +0.057 ns
power, IR drop                           46.35 mW, 0.098%             46.35 mW, 0.080%
placed cells, cell area                  19,574, 340,739 um2          19,558, 340,514 um2
=======================================  ===========================  ===========================

The search for open nets (review row R13) ran inside the routing stage and after each ECO round in
both clones, and found none. The ECO's rounds held the nets across the SRAM stack (review row R12),
and the second round's extraction was not needed to close, as it was in ``jrx_link-clean-2c``.

Sign-off's lines, clone b::

    PASS  slack        42 of 42 items passed, 54 s
    PASS  drc          3 of 3 items passed, 845 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=15356 die_area_um2=1.1617e+06
      core_area_um2=1.1307e+06 cell_area_um2=3.4051e+05 wire_length_um=1.3543e+06 power_mw=46.351
      period_ns=7.272 setup_slack_ns=0.12688 hold_slack_ns=0.057235 ...
    SIGNOFF PASS jrx_link: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, since the locked limits are not
found there.

Top
---

Each clone's top was built on its own partition's final views. Synthesis to the detailed route
ran without a fault in both.

=======================================  ===========================  ===========================
stage                                    jrx-clean-3a                 jrx-clean-3b
=======================================  ===========================  ===========================
tree estimate, slow: taps, all-register  35 ps, 485 ps, 3.916 ns      35 ps, 493 ps, 3.920 ns
skew, insertion
global route, setup at the stage's end   -1.938 ns                    -1.186 ns
(estimate)
detailed route                           0 markers, 1 antenna net     0 markers, 2 antenna nets
sign-off's extraction of the route       -0.558 ns (clone b)
=======================================  ===========================  ===========================

The top's ECO then failed in both clones, on two faults of the flow that no earlier run had shown.

1. The ECO puts a gate that keeps breaking the antenna rule behind a strong buffer. Where that gate
   is a buffer, it is sized to sg13g2_buf_16 and legalized again, but only its input net lost its
   wires. In clone b four such buffers (``fanout2735`` to ``fanout2739``) kept their output nets'
   old wires, the router reported nothing, and sign-off's extraction of the first round refused
   them::

       FAIL  parasitics   0 of 3 items passed, 40 s
               fail slow_1p08V_125C: 4 of 19726 loaded nets have no or partial parasitics (unrouted or open?): net2731, net2732, net2734, net2735

   In clone a the router stopped on the same case (``DRT-0206`` on ``net3800``, the output of the
   sized ``wire3804``). Every signal net of a sized buffer now loses its wires (``6771311``, review
   row R15).
2. With that fix clone b's top reached sign-off, which failed on one net::

       FAIL  electrical   11 of 19 items passed, 65 s
               fail slew/func/slow_1p08V_125C: 3 pins over; worst wire3784/A 3.05 ns (at most 2.507)
               fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_strip2.lane_b_data_q[23]$_DFF_PN0_/Q 787.5 fF (at most 600)

   The strip register (already the strongest scan flop, sg13g2_sdfrbp_2) drives a route that the
   global route's last fresh pass made long, and the miss stood in the stage's own report
   (``groute_electrical.rpt``, 0.86 pF). The ECO's electrical repair ran, but it estimates every
   net from placement and saw no miss. The ECO now reads the misses on sign-off's extraction and
   puts a sg13g2_buf_8 after each such driver (``1924059``). Clone a has a second such net, driven
   by ``u_link2/scan_out[0]`` (4.79 ns at ``wire4506/A``), whose driver is inside the partition.

Both clones were continued from their routed top databases with the fixed ECO, in the same clone
pulled to the fixed commit: ``make signoff SIGNOFF_FLAGS=--record`` at ``6771311``, which found the
second fault, then ``make top-signoff SIGNOFF_FLAGS=--record`` and ``make signoff-checks`` at
``1924059``. Make rebuilt the top from its ECO on; the partition's files did not change, and its
sign-off at ``6771311`` passed again with the same figures.

Clone b's top, continued at ``1924059``, passed sign-off (``jrx-clean-3b``). Its ECO put one
sg13g2_buf_8 after the strip register, and its rounds went as follows::

    round 1: ECO trim: taps u_link0 1.433/0.672, u_link1 1.503/0.663, u_link2 1.425/0.603, u_link3 1.376/0.592; spread 0.127 ns slow, 0.080 ns fast
             ECO trim: taps u_link0 1.527/0.707, u_link1 1.503/0.663, u_link2 1.525/0.644, u_link3 1.523/0.654; spread 0.024 ns slow, 0.063 ns fast
             ECO: sg13g2_buf_8 eco_drive_0 put after u_strip2.lane_b_data_q\[23\]$_DFF_PN0_ on strip_b_data\[55\]
             ECO: 13 cells added or resized, 31 nets to route again; four buffers sized for the antenna rule
    round 2: extraction of round 1 +0.080 ns setup; tap spread 0.053 to 0.029 ns slow; 2 cells changed, 8 nets routed again
    ECO check: 0 markers, 0 unrouted nets , 0 antenna nets

Sign-off's lines::

    PASS  electrical   19 of 19 items passed, 49 s
    PASS  slack        36 of 36 items passed, 51 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_sample_bits_per_cycle=256 synth_cells=14409 die_area_um2=1.238e+07
      core_area_um2=1.2294e+07 cell_area_um2=3.398e+05 wire_length_um=3.2396e+06 power_mw=227.79
      period_ns=7.272 setup_slack_ns=0.06204 hold_slack_ns=0.020342 ...
    SIGNOFF PASS jrx: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=====================================  =====================================
figure                                 jrx-clean-3b
=====================================  =====================================
setup / hold (extracted)               +0.062 / +0.020 ns
power on the sustained workload        227.79 mW
IR drop                                0.82%
placed cells, cell area, utilization   20,649, 339,799 um2, 40.6%
wire length                            3.240 m
=====================================  =====================================

Clone a's top, continued at a local commit that also buffers a partition output at its pin, put
two such buffers (on ``u_link2/scan_out[0]``, 4.79 ns at ``wire4506/A``, and on a strip register)
and then stopped again with ``DRT-0206`` on ``net3800``: ``wire3804``, sized to sg13g2_buf_16 and
moved 16.1 um by legalisation, gets a new route that the router does not connect to its output
pin, although the net's old wires are now taken off. That case stays open (review row R15); the
local commit was not landed.
