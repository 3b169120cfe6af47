# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level routed, 0 router markers (run jrx-route-4)](runs/jrx-route-4.png)

## RTL freeze

RTL freeze is declared at commit `ecaf8f2`, the last change to `rtl/` (MAP_SOURCES = 16). Later RTL
changes need a reason from a report, a review or a failing test. The outlines are fixed with it:

| level | outline | die_area_um2 |
|---|---|---|
| `jrx_link` | 1,411.2 x 823.2 um rectangle | 1,161,699.84 |
| `jrx` | L of six vertices in a 4,265.6 x 2,902.4 um box, notched at the north-east | 12,380,477.44 as a box (6.185 mm2 inside the L) |

## Targets and results

The design is **not signed off**. The figures below come from commit `ca4326c` and the runs named beside
them (records in `runs/`). The partition has a full sign-off run on its final database (SIGNOFF OPEN, with
its misses in `signoff/pending`); the top has a trial sign-off run of its routed database on the
partition's placement-stage views, without drc, and no full run.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | testbench run workload | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane | `make check-latency` | met |
| Release strobe: one register to every partition input, buffers only | structure | one corner register, 0 to 2 buffers | `make check-strobe` | met (structure) |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 19, jrx 28 and 18 | sign-off `mutants` | met |
| Coverage | 90% of lines and branches | jrx_link 100% and 99.7%, jrx 100% and 99.6% | sign-off `coverage` | met |
| Gate-level simulation, all runs, four starts | pass | pass at both levels, synthesized and final netlists | sign-off `gatesim` | met |
| Partition utilization | 52% | 53.9% placed | jrx_link-route-3 | met |
| Partition setup, extracted, slow corner | >= 0 | -1.145 ns (register read path to the ring output, 59 endpoints); output -0.592 ns (lane b outputs) | jrx_link-route-3, sign-off | open |
| Partition hold, extracted, fast corner | >= 0 | -0.011 ns (rel_strobe input, 3 endpoints) | jrx_link-route-3, sign-off | open |
| Partition DRC, LVS, antenna, routing | clean | 0 DRC markers, LVS and antenna pass, 0 router markers | jrx_link-route-3, sign-off | met |
| Partition insertion and clock slew | within sign-off's clock limits | 2.10 ns mean register arrival slow, clock slew 109 ps | jrx_link-route-3, sign-off `clocks` | met |
| Top setup and hold, extracted | >= 0 | setup -0.954 ns slow after the first ECO round (50 endpoints; -1.602 ns before it), hold +0.099 ns fast, on sign-off's extraction of jrx-route-4 (placement-stage partition views) | jrx-route-4, jrx-route-5 | open |
| Top DRC, LVS | clean | not run on a routed top | | open |
| Hold buffers | < 10% of cell area | partition 2.01% | `make check-hold-share` on the final partition | met at the partition |
| Top insertion delay | 5.1 ns | 3.79 ns mean register arrival, slow | jrx-route-4, trial sign-off | met on placement-stage partition views |
| Skew between partition taps | 150 ps | 28 ps slow, 38 ps fast (placement parasitics) | jrx-route-4 | open until extracted on final views |
| Skew over all flops | 0.6 ns | 216 ps slow, 172 ps fast (placement parasitics); sign-off's all-register figure 0.668 ns | jrx-route-4 | open |
| Static IR drop per rail | 1.5% per level | partition 0.11% (sign-off); top 0.63% (trial run of jrx-route-4) | sign-off `ir` | met at the partition; top from the trial only |
| Top cell count | about 14,000 | 12,621 (MAP_SOURCES = 16, buffers aside) | jrx-place-5 | chosen |
| Partition cell count | about 15,000 | 14,602 (buffers aside) | jrx_link-place-3 | as estimated |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models (`make model`); the whole RTL at
full size, frozen; the testbench with its transmitter and reference models, which meets the mutant,
coverage and gate-level bars at both levels; constraints by mode at both levels; both levels routed to
zero router markers with the designed floorplans (the partition's back-to-back SRAM rows, now with 107 um
corridors; the top's L-shaped die, drawn as a six-vertex polygon), power grids, scan insertion and
stitching, clock trees (the top's own H-tree), antenna repair and GDS; the partition's timing ECO stage
against sign-off's own extraction; the project's own checks for the targets that the sign-off command does
not measure.

Open: the partition's setup (-1.145 ns) and hold (-0.011 ns) and its electrical limits at lane a's SRAM
write port, which its ECO stage repairs but whose antenna round does not yet route (DRT-0352); at the top,
setup (-0.954 ns after its ECO), electrical limits at the strip registers and trunk pieces on Metal4. The
top's rebuild on the partition's final views was still running when this README was written, so the top
has no full sign-off run, no DRC or LVS of a routed top and no flat timing over both levels on final
parasitics. Every open item stands in `signoff/pending` with its figure and
cause.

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
| `make top-gds` | the top to GDS on the partition's final views |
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
