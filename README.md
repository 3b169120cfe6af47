# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level with S2 after its ECO, 0 router markers, on the partition's tree-stage views (run jrx-route-8)](runs/jrx-route-8.png)

![Partition jrx_link with S2, final database, SIGNOFF OPEN on slack and clocks (run jrx_link-route-7)](runs/jrx_link-route-7.png)

## RTL freeze

RTL freeze is declared at commit `ecaf8f2` (MAP_SOURCES = 16). Later RTL changes need a reason from a
report, a review or a failing test, and the two made since are given below (S1 in commit `91b3d8e`). The outlines are fixed with it:

| level | outline | die_area_um2 |
|---|---|---|
| `jrx_link` | 1,411.2 x 823.2 um rectangle | 1,161,699.84 |
| `jrx` | L of six vertices in a 4,265.6 x 2,902.4 um box, notched at the north-east | 12,380,477.44 as a box (6.185 mm2 inside the L) |

Two RTL changes have been made after the freeze. The first is for setup at sign-off (review item S1). At the partition,
run `jrx_link-route-4` measured -0.659 ns on 35 endpoints at the slow corner with extracted parasitics, on the
path from `u_regs/read_index` (`rtl/jrx_link_regs.sv`) through the read multiplexer to `u_ring/ring_out_data`
(`rtl/jrx_ring_node.sv`). The multiplexer spans configuration, status, counter, snapshot and ILAS capture
registers in both lane bands, and its routes detour through the SRAM stack's corridors. At the top, run
`jrx-route-6` measured -1.486 ns on 146 endpoints, from `read_address` in `u_top_regs` (`rtl/jrx_top_regs.sv`)
through the read multiplexer over the gap, gap_ref and status sources to `resp_data`, with one address fanning
out through buffer trees and driving up to 162 fF.

Both read paths are now pipelined. The link registers one partial read word per register group and lane band
and ORs them into the ring output in the next cycle, and the top does the same per source group into
`resp_data`. A response from a link node or from the corner registers leaves one cycle later than before
(22 and 10 cycles from request to response header), while forwarded ring messages, broadcasts, the east
registers, writes, W1C clears and counter snapshots keep their timing. The ports of both levels are
unchanged.

A second RTL change (review item S2) followed from the partition's routing. With S1 both lanes' partial
read words were registered in `u_regs`, in the north band, so every bit of lane b's status, counters,
snapshots and ILAS capture crossed the SRAM stack, and global routing overflowed in its corridors (3 to
382 edges, run `jrx_link-route-5`). Each lane's snapshots, read selects and partial word now sit in a
module of their own (`rtl/jrx_lane_regs.sv`, instances `u_regs_a` and `u_regs_b`) in the lane's band, and
only one 16-bit word crosses the stack. Latencies, register map and ports are unchanged.

## Targets and results

The design is **not signed off**. `jrx_link` on the current RTL (with S1 and S2) is SIGNOFF OPEN in
run `jrx_link-route-7` (flow of commit `efbe7b6`): every check passes, drc, lvs, antenna, routing, IR,
gatesim, equivalence and mutants among them, except slack (-0.017 ns on two input paths from
`phy_a`) and clocks (one register's clock slew, 216 ps against 150 at the typical corner), both
open in `signoff/pending`. `jrx` has no sign-off on the current RTL: its last whole run, SIGNOFF
OPEN with drc and lvs clean, is `jrx-route-6`, before S1. Rebuilt from its tree on the partition's
final views (`jrx-route-9`), the top's tree meets every skew and insertion target at its placement
estimate and its detailed route ends at 0 markers, but global route read -1.229 ns of setup and
the ECO stopped on 6 markers, so that run has no final database. The table names the run of every
figure.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 2 or 3 buffer stages | `make check-strobe` | met |
| Scan shift through every chain | pass | 20 chains, 1,945 shift cycles | `make check-scan` | met |
| No unknown control output after reset | pass | pass | `make check-xprop` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 18, jrx 29 and 18 (RTL with S2) | sign-off `mutants`, CI | met |
| Coverage | 90% of lines and branches | 100% and 99.35% at both levels (RTL with S2) | sign-off `coverage`, CI | met |
| Gate-level simulation, all runs, four starts | pass | pass on the partition's final netlist with S2; the top's last on the netlist before S1 | sign-off `gatesim`, jrx_link-route-7 and jrx-route-6 | met at the partition, not run at the top on S2 |
| Partition utilization | 52% | 53.9% placed | `make check-utilization` | met |
| Partition setup, extracted, slow corner | >= 0 | -0.017 ns on 2 input paths from `phy_a` (-0.659 ns before S1 and S2) | jrx_link-route-7 (jrx_link-route-4) | open |
| Partition hold, extracted, fast corner | >= 0 | +0.024 ns | jrx_link-route-7 | met |
| Partition slew and capacitance | Liberty limits | none over (6 slew and 7 capacitance pins before S1 and S2) | jrx_link-route-7 (jrx_link-route-4) | met |
| Partition clock slew | 150 ps at the typical corner | 216 ps at one register, `u_read_b/released` | jrx_link-route-7 | open |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR passes | jrx_link-route-7 | met |
| Partition power on the sustained workload | figure | 46.67 mW | jrx_link-route-7 | reported |
| Top setup, extracted, slow corner | >= 0 | +0.175 ns with S2 against the partition's tree-stage views (-1.486 ns before S1) | jrx-route-8 (jrx-route-6) | met on S2, not yet on the final views |
| Top hold, extracted, fast corner | >= 0 | +0.123 ns with S2 against the partition's tree-stage views | jrx-route-8 | met on S2, not yet on the final views |
| Top slew and capacitance | Liberty limits | none over (10 slew and 13 capacitance pins over before S1) | jrx-route-8 (jrx-route-6) | met on S2 |
| Top antenna | clean | none over (110 nets before S1); stricter deck not yet read on S2, 3 gates over 220 before | jrx-route-8 (jrx-route-6) | met on S2, stricter deck open |
| Top power on the sustained workload | figure | 224.4 mW, of which 181.0 mW for the four partitions (45.24 mW each from the partition's own run) | jrx-route-8 | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | routing clean, IR 0.82% on S2; DRC and LVS clean before S1, not run on S2 | jrx-route-8 (jrx-route-6) | DRC and LVS open on S2 |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup -1.485 ns func/slow; hold -0.032 ns shift/fast, +0.055 ns with one reference for the top's budgets; PHY setup -0.033 to -0.100 ns at u_link1 to u_link3 with that reference | `make check-flat-timing` on jrx-route-6 and jrx_link-route-4 | open |
| Hold buffers | < 10% of cell area | jrx_link 2.21%, jrx 4.60% | `make check-hold-share` | met |
| Insertion delay | 5.1 ns | 3.927 ns slow routed before S1; 3.858 ns slow at the tree's placement estimate on the partition's final views | `make check-clock-tree` on jrx-route-6; tree report of jrx-route-9 | met at the estimate, not routed |
| Skew between partition taps | 150 ps | 220 ps slow, 153 ps fast routed before S1; 34 ps and 44 ps at the tree's placement estimate on the partition's final views | `make check-clock-tree` on jrx-route-6; tree report of jrx-route-9 | met at the estimate, not routed |
| Skew over all flops | 0.6 ns | 0.768 ns slow routed before S1; 0.426 ns slow and 0.352 ns fast at the tree's placement estimate on the partition's final views (0.741 ns before review item R5) | `make check-clock-tree` on jrx-route-6; tree reports of jrx-route-9 and jrx-route-8 | met at the estimate, not routed |
| Clock trunks on Metal5 and TopMetal1 | layers | 13 trunk pieces over 25 um on Metal4, Metal3 or Metal2 | `make check-layers` on jrx-route-8 | open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` | met |
| Top cell count | about 14,000 | 14,413 synthesized with S2 | synthesis | as estimated |
| Partition cell count | about 15,000 | 15,356 synthesized with S2 | sign-off `size`, jrx_link-route-7 | as estimated |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification, interface (every port and register, with the outcome of every collision)
and review table; the protocol models (`make model`); the whole RTL at full size, with two changes after
the freeze (S1, S2); the testbench with its transmitter and reference models, with resets at their
minimum length, an exact check of every response latency and counters past 65,536 with their
snapshots, which meets the mutant and coverage bars at both levels; constraints by mode at both levels,
with the partition's port budgets split from the flat timing of each path; the flow's wire RC fitted to
sign-off's extraction (`make rc-fit`, run `rc-correlation-1`); the top's tree script on the partition's
views alone (`make top-tree`); the top's routing stage with diodes at the partition's edge and on the
final guides, repeaters kept off the far side of a partition, and an ECO that sizes first, reroutes only
what it changed and fails on any marker or antenna net (run `jrx-route-8`: 0 markers, and slack,
electrical and antenna pass at sign-off on S2); the partition's tree with its clock buffers in the nearer
band (review item R5: register window 0.392 ns instead of 0.707 ns) and its routing stage that hands its
last markers to an ECO that moves the cells at them; the partition's layout on S2, with drc, lvs,
antenna, IR, gatesim and electrical passing at sign-off (`jrx_link-route-7`); the hand-off views of both levels (`make handoff`) and
the integration notes; the project's own checks, each refusing its broken input.

Open, each with its figure and cause in `signoff/pending`:

- The partition's last two misses (`jrx_link-route-7`): setup -0.017 ns on two `phy_a` input paths,
  and the clock slew at `u_read_b/released`, whose leaf buffer the tree builder left in the north band,
  310 um from its loads in the south band. Moving such buffers in the ECO made timing worse, and a
  second ECO round crashed OpenROAD; the fix belongs in the tree stage, where a trial that moved such
  buffers to their loads ahead of the bands and the repair left 1 of 15 (trial K3, not routed), with a
  rerun of the partition from its tree.
- The top on the partition's final views (`jrx-route-9`): setup at global route (-0.624 ns after the
  repair, -1.229 ns at the stage's end, on the mapper-table read into `u_cfg.resp_data` and the
  mapper's pipeline), and 6 markers that the ECO left beside a net on TopMetal1. With it go the top's
  sign-off on the current RTL (drc, lvs, slack, levels), `make check-clock-tree` and check-layers on a
  routed top, and the flat timing.
- The trunks off their layers (13 pieces on `jrx-route-8`): the trunk stage routes them on Metal5 and
  TopMetal1, but the detailed router drops the plain wires of the special nets that hold them, so the
  flow leaves it out by default.
- Gate-level simulation of the top's S2 netlist, the stricter antenna deck on the top's GDS, and the
  model-to-flat port comparison.
- Review row I1: a re-arm written while the link is enabled can move the release strobe under
  released lanes. The interface requires the enable bit at 0 for a re-arm; the RTL does not
  enforce it.
- Release 1.0 has not been made, since closure has not ended.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through
global placement with its constraint, macro, supply and floorplan checks (each also shown to fail on a
broken input), the top's synthesis, and `signoff run --early` at both levels.

Other entry points:

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make link-place`, `make top-place` | each level through placement; every stage saves a database in `build/` |
| `make link-gds link-handoff` | the partition to GDS through its ECO stage, and its hand-off views |
| `make top-gds` | the top to GDS on the partition's final views, through its ECO (`TOP_FINAL_INPUT=7_2_route` finishes the routed database) |
| `make top-tree` | the top's clock tree from the placed database, with tap and register arrivals at both corners |
| `make rc-fit` | the flow's wire RC, fitted to sign-off's extraction of both levels' routed layouts |
| `make handoff` | every hand-off view of both levels, with its manifest, in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the own checks (hours) |
| `make check-xprop` and the other `check-*` targets | the project's own checks, each with a `-bad` twin |

Tools this project needs, all installed on the build machine: the `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout with its Python module, and the IHP SG13G2 kit with its SRAM macros. `build/` is not committed;
every result rebuilds from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `tb/` | testbench, JESD204B transmitter model, reference model |
| `model/` | Murphi models of link bring-up and release |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow variants |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages for each level |
| `mk/` | make fragments by area |
| `scripts/`, `tests/` | the project's own checks, their testbenches and their broken inputs |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records and layout pictures |
