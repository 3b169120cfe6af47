# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level placed, MAP_SOURCES = 16 (run jrx-place-5)](runs/jrx-place-5.png)

## Targets and results

The design is **not signed off**. The figures below come from commit `110fa3b` and the runs named beside
them (records in `runs/`). Placed figures use ideal clocks and are estimates; routed and extracted figures do
not exist yet.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | testbench run workload | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane | `make check-latency` | met |
| Release strobe: one register to every partition input, buffers only | structure | one corner register, 0 to 2 buffers | `make check-strobe` | met (structure); one-cycle timing open |
| Partition placed setup, slow corner | WNS >= -0.36 ns at placement | -0.009 ns | jrx_link-place-3f | met |
| Top placed setup, slow corner | WNS >= -0.36 ns at placement | +0.069 ns | jrx-place-5 | met |
| Partition utilization | 52% | 52.9% (cells 53.8% with repair) | jrx_link-place-3f | met |
| Setup and hold, flat, both modes, extracted | >= 0 | not yet measured | | open |
| Insertion delay | 5.1 ns | 2.72 ns slow, 1.20 ns fast, with the partition's insertion taken as 1.5 ns; the partition's own tree measures about 2.2 ns, so about 3.4 ns in all | jrx-cts-3, jrx_link-route-1 | open until extracted |
| Skew between partition taps | 150 ps | 14 ps slow, 28 ps fast | jrx-cts-3 | open until extracted |
| Skew over all flops | 0.6 ns | 219 ps slow, 91 ps fast, on the stated 1.5 ns partition insertion; the measured 2.2 ns puts the partitions' flops up to 0.7 ns later, so the top taps must be rebalanced on the final views | jrx-cts-3 | open |
| Hold buffers | < 10% of cell area | 2.66% in the partition at global route | jrx_link-route-2 | open until routed |
| Static IR drop per rail | 3% (1.5% per level) | 0.68% top, own estimate | jrx-place-3 | open |
| Top cell count | about 14,000 | 12,621 (MAP_SOURCES = 16, buffers aside) | jrx-place-5 | chosen |
| Partition cell count | about 15,000 | 14,602 (buffers aside) | jrx_link-place-3 | as estimated |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed: the specification, interface and review table; the protocol models (`make model`); the whole RTL at
full size; the testbench with its transmitter and reference models; constraints by mode at both levels; the
flow through placement at both levels with a designed floorplan (the partition's back-to-back SRAM rows and
the top's L-shaped die, drawn as a six-vertex polygon), power grids, scan insertion and stitching; the
project's own checks for the targets that the sign-off command does not measure.

Open: mutants below their bar at both levels; detailed routing at both levels (the partition's was still
converging, the top's did not converge), so there is no GDS, no extracted timing, no flat timing and no full
sign-off run yet; IR drop by sign-off; coverage, which joins CI at RTL freeze. Every open item stands in
`signoff/pending` with its figure and cause. RTL freeze is not declared.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global
placement with its constraint, macro, supply and floorplan checks (each also shown to fail on a broken input),
the top's synthesis, and `signoff run --early` at both levels.

Other entry points:

| command | what it does |
|---|---|
| `make model` | the Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make link-place`, `make top-place` | each level through placement; every stage saves a database in `build/` |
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
