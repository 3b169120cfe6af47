# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level with S2 after its ECO, 0 router markers, on the partition's tree-stage views (run jrx-route-8)](runs/jrx-route-8.png)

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

The design is **not signed off**. The last full `signoff run` at each level was made on databases that
predate the read-path changes after the freeze (S1 and S2, above): `jrx_link` SIGNOFF OPEN (26 checks
pass, slack and electrical open, run `jrx_link-route-4`) and `jrx` SIGNOFF OPEN (26 checks pass, among
them drc and lvs, run `jrx-route-6`). On the RTL in this repository, with S1 and S2, bench, coverage and
mutants pass at both levels (CI). The partition with S2 (`jrx_link-route-6`) routes globally with no
overflow, but its detailed route stalled in two placements and its third detailed route stood at 4
markers after 46 passes when the work stopped. The top with S2 (`jrx-route-8`, flow of commit `cc298e0`) was built on
the partition's tree-stage views and routed through its ECO to 0 markers and 0 antenna nets, and sign-off
without drc and lvs (whose GDS needs the partition's final layout) passes slack (+0.175 ns setup, +0.123
ns hold), electrical, antenna, power and IR on it. The table names the run of every figure.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 2 or 3 buffer stages | `make check-strobe` | met |
| Scan shift through every chain | pass | 20 chains, 1,945 shift cycles | `make check-scan` | met |
| No unknown control output after reset | pass | pass | `make check-xprop` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 18, jrx 29 and 18 (RTL with S2) | sign-off `mutants`, CI | met |
| Coverage | 90% of lines and branches | 100% and 99.35% at both levels (RTL with S2) | sign-off `coverage`, CI | met |
| Gate-level simulation, all runs, four starts | pass | pass at both levels on the netlists before S1 | sign-off `gatesim`, jrx_link-route-4 and jrx-route-6 | not run on S1 and S2 |
| Partition utilization | 52% | 53.9% placed | `make check-utilization` | met |
| Partition setup, extracted, slow corner | >= 0 | -0.659 ns (register read path to the ring output, 35 endpoints); output -0.532 ns (lane b) | jrx_link-route-4 | open |
| Partition hold, extracted, fast corner | >= 0 | +0.050 ns | jrx_link-route-4 | met |
| Partition slew and capacitance | Liberty limits | 6 slew and 7 capacitance pins over (3.515 ns, 764 fF) | jrx_link-route-4 | open |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR passes | jrx_link-route-4 | met |
| Top setup, extracted, slow corner | >= 0 | +0.175 ns with S2 against the partition's tree-stage views (-1.486 ns before S1) | jrx-route-8 (jrx-route-6) | met on S2, not yet on the final views |
| Top hold, extracted, fast corner | >= 0 | +0.123 ns with S2 against the partition's tree-stage views | jrx-route-8 | met on S2, not yet on the final views |
| Top slew and capacitance | Liberty limits | none over (10 slew and 13 capacitance pins over before S1) | jrx-route-8 (jrx-route-6) | met on S2 |
| Top antenna | clean | none over (110 nets before S1); stricter deck not yet read on S2, 3 gates over 220 before | jrx-route-8 (jrx-route-6) | met on S2, stricter deck open |
| Top power on the sustained workload | figure | 224.4 mW, of which 181.0 mW for the four partitions (45.24 mW each from the partition's own run) | jrx-route-8 | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | routing clean, IR 0.82% on S2; DRC and LVS clean before S1, not run on S2 | jrx-route-8 (jrx-route-6) | DRC and LVS open on S2 |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup -1.485 ns func/slow; hold -0.032 ns shift/fast, +0.055 ns with one reference for the top's budgets; PHY setup -0.033 to -0.100 ns at u_link1 to u_link3 with that reference | `make check-flat-timing` on jrx-route-6 and jrx_link-route-4 | open |
| Hold buffers | < 10% of cell area | jrx_link 2.21%, jrx 4.60% | `make check-hold-share` | met |
| Insertion delay | 5.1 ns | 3.927 ns slow routed before S1; 4.217 ns slow at the tree's placement estimate on S2 | `make check-clock-tree` on jrx-route-6; tree report of jrx-route-8 | met |
| Skew between partition taps | 150 ps | 220 ps slow, 153 ps fast routed before S1; 34 ps and 45 ps at the tree's placement estimate on S2 | `make check-clock-tree` on jrx-route-6; tree report of jrx-route-8 | open |
| Skew over all flops | 0.6 ns | 0.768 ns slow routed before S1; 0.741 ns slow and 0.528 ns fast at the tree's placement estimate on S2 | `make check-clock-tree` on jrx-route-6; tree report of jrx-route-8 | open |
| Clock trunks on Metal5 and TopMetal1 | layers | 13 trunk pieces over 25 um on Metal4, Metal3 or Metal2 | `make check-layers` on jrx-route-8 | open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` | met |
| Top cell count | about 14,000 | 14,413 synthesized with S2 | synthesis | as estimated |
| Partition cell count | about 15,000 | 15,360 synthesized with S2 | synthesis | as estimated |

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
electrical and antenna pass at sign-off on S2); the hand-off views of both levels (`make handoff`) and
the integration notes; the project's own checks, each refusing its broken input.

Open, each with its figure and cause in `signoff/pending`:

- The partition is not routed on S2. Global routing has no overflow and meets setup within 18 ps, but
  the detailed route stalled at the mouths of the SRAM stack's middle corridor, where the register
  block, its gated-clock trees and the lanes' read multiplexers fill the rows (605 markers with the
  register block in the north band; 4 markers after 43 to 46 passes with it in the south band, twice).
  The second of those runs had not ended when the work stopped (`jrx_link-route-6`), so the partition's
  ECO, GDS, final views and sign-off on S2 were not run. The record gives the next step.
- The top's sign-off on the partition's final views: drc and lvs need the partition's final GDS, and
  levels needs a passing partition run. Run `jrx-route-8` used the partition's tree-stage views.
- Clock skew over all flops (0.741 ns estimate on S2) and between partition taps on a routed top, and
  the trunks off their layers (13 pieces): the trunk stage (`make top-trunk`) routes them on Metal5 and
  TopMetal1 with no overflow on the jrx-route-7 placement, but cost 0.2 ns of setup at global route,
  so the flow leaves it out by default.
- Flat timing over both levels on S2, gate-level simulation on the S2 netlists, the stricter antenna
  deck on the top's GDS, and the model-to-flat port comparison.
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
