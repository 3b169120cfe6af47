# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level routed on the partition's final views, 0 router markers (run jrx-route-6)](runs/jrx-route-6.png)

## RTL freeze

RTL freeze is declared at commit `ecaf8f2` (MAP_SOURCES = 16). Later RTL changes need a reason from a
report, a review or a failing test, and the one made since is given below (commit `91b3d8e`). The outlines are fixed with it:

| level | outline | die_area_um2 |
|---|---|---|
| `jrx_link` | 1,411.2 x 823.2 um rectangle | 1,161,699.84 |
| `jrx` | L of six vertices in a 4,265.6 x 2,902.4 um box, notched at the north-east | 12,380,477.44 as a box (6.185 mm2 inside the L) |

One RTL change has been made after the freeze, for setup at sign-off (review item S1). At the partition,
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
unchanged. The partition and top databases from before this change don't contain it yet.

## Targets and results

The design is **not signed off**. Both levels have a full `signoff run` on their final databases:
`jrx_link` is SIGNOFF OPEN (26 checks pass, slack and electrical open) and `jrx` is SIGNOFF OPEN
(26 checks pass, among them drc and lvs; antenna, slack, electrical and levels are open). The
figures below come from runs `jrx_link-route-4` and `jrx-route-6` (records in `runs/`, sign-off
figures in `runs/signoff.csv`), made with the flow of commit `bdf6731`.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 2 or 3 buffer stages | `make check-strobe` | met |
| Scan shift through every chain | pass | 20 chains, 1,945 shift cycles | `make check-scan` | met |
| No unknown control output after reset | pass | pass | `make check-xprop` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 19, jrx 28 and 18 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | jrx_link 100% and 99.7%, jrx 100% and 99.6% | sign-off `coverage` | met |
| Gate-level simulation, all runs, four starts | pass | pass at both levels | sign-off `gatesim` | met |
| Partition utilization | 52% | 53.9% placed | `make check-utilization` | met |
| Partition setup, extracted, slow corner | >= 0 | -0.659 ns (register read path to the ring output, 35 endpoints); output -0.532 ns (lane b) | jrx_link-route-4 | open |
| Partition hold, extracted, fast corner | >= 0 | +0.050 ns | jrx_link-route-4 | met |
| Partition slew and capacitance | Liberty limits | 6 slew and 7 capacitance pins over (3.515 ns, 764 fF) | jrx_link-route-4 | open |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR passes | jrx_link-route-4 | met |
| Top setup, extracted, slow corner | >= 0 | -1.486 ns (register read path in u_top_regs, 146 endpoints) | jrx-route-6 | open |
| Top hold, extracted, fast corner | >= 0 | +0.057 ns | jrx-route-6 | met |
| Top slew and capacitance | Liberty limits | 10 slew and 13 capacitance pins over (2.839 ns, 382 fF) | jrx-route-6 | open |
| Top antenna | clean | 110 nets over the ratio | jrx-route-6 | open |
| Top DRC, LVS, routing, IR | clean, 1.5% | clean; IR passes | jrx-route-6 | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup -1.485 ns func/slow; hold -0.032 ns shift/fast; every ring hop and port passes | `make check-flat-timing` | open |
| Hold buffers | < 10% of cell area | jrx_link 2.21%, jrx 4.60% | `make check-hold-share` | met |
| Insertion delay | 5.1 ns | 3.927 ns slow | `make check-clock-tree` | met |
| Skew between partition taps | 150 ps | 220 ps slow, 153 ps fast | `make check-clock-tree` | open |
| Skew over all flops | 0.6 ns | 0.768 ns slow, 0.389 ns fast | `make check-clock-tree` | open |
| Clock trunks on Metal5 and TopMetal1 | layers | 7 trunk pieces over 25 um on Metal4 or Metal2 | `make check-layers` | open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` | met |
| Top cell count | about 14,000 | 14,408 synthesized | sign-off figures | as estimated |
| Partition cell count | about 15,000 | 15,213 synthesized | sign-off figures | as estimated |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models (`make model`); the whole RTL at
full size, frozen; the testbench with its transmitter and reference models, which meets the mutant,
coverage and gate-level bars at both levels; constraints by mode at both levels; both levels routed to
zero router markers with the designed floorplans, power grids, scan insertion and stitching, clock trees
(the top's own H-tree) and GDS; DRC and LVS clean at both levels; the partition's timing ECO on
sign-off's own extraction (setup -1.145 to -0.659 ns, hold met); a full sign-off run at both levels;
flat timing over both levels; the project's own checks, each refusing its broken input.

Open, each with its figure and cause in `signoff/pending`:

- Setup at both levels. The ECO repairs new nets on placement estimates, and the routes come out
  longer: at the partition the nets between the bands detour through the SRAM stack's corridors
  (+0.106 ns estimated, -0.659 ns at sign-off). At the top the ECO's database did not reach the
  final one: a fresh global route of every net gave -6.356 ns, and routing only the changed nets
  stalled the detailed router (22 minutes on one pass). The top's final database is the routed one.
- The top's 110 antenna nets, whose diodes are the ECO's, and the electrical limits at both levels.
- Clock skew over all flops and between partition taps, and seven trunk pieces off the trunk layers.
- Flat hold at shift/fast (-0.032 ns), where the SDC's port budgets count from the mean over both
  levels' registers.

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
| `make top-gds` | the top to GDS on the partition's final views, from the routed database; `TOP_FINAL_INPUT=7_3_eco` takes the ECO's (`make top-eco`) |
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
