# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level, final database, SIGNOFF OPEN on levels alone (run jrx-route-11)](runs/jrx-route-11.png)

![Partition jrx_link, final database, SIGNOFF OPEN on slack (run jrx_link-route-8)](runs/jrx_link-route-8.png)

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

The design is **not signed off**. Both levels were rebuilt on the current RTL (with S1 and S2) with
the flow of commit `0b20e92`, and the figures below come from those runs.

- `jrx_link` (run `jrx_link-route-8`): SIGNOFF OPEN. It misses setup by 38 ps on one endpoint, an
  input path from `phy_a[24]`; every other check passes. The clock-slew miss of the run before is
  gone.
- `jrx` (run `jrx-route-11`, on the final views of `jrx_link-route-8`): SIGNOFF OPEN. 29 checks
  pass, among them drc, lvs, antenna, slack, electrical, clocks, gatesim and IR. The only open item
  is `levels`, since the partition's own run is not signed off.
- Three of the project's own checks miss, each in `signoff/pending`:
  - all-flop skew, 0.664 ns at slow against 0.6;
  - nine clock-trunk pieces off Metal5 and TopMetal1;
  - the flat setup on the PHY inputs, -0.277 ns.

The table names the run of every figure.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 2 or 3 buffer stages | `make check-strobe` | met |
| Scan shift through every chain | pass | 20 chains, 1,945 shift cycles | `make check-scan` | met |
| No unknown control output after reset | pass | pass | `make check-xprop` | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 18, jrx 29 and 18 (RTL with S2) | sign-off `mutants`, CI | met |
| Coverage | 90% of lines and branches | 100% and 99.35% at both levels (RTL with S2) | sign-off `coverage`, CI | met |
| Gate-level simulation, all runs, four starts | pass | pass on both levels' final netlists | sign-off `gatesim`, jrx_link-route-8 and jrx-route-11 | met |
| Partition utilization | 52% | 54.1% placed (within 3 points) | `make check-utilization` | met |
| Partition setup, extracted, slow corner | >= 0 | -0.038 ns on 1 input path from `phy_a[24]` (-0.659 ns before S1 and S2) | jrx_link-route-8 (jrx_link-route-4) | open |
| Partition hold, extracted, fast corner | >= 0 | +0.054 ns | jrx_link-route-8 | met |
| Partition slew and capacitance | Liberty limits | none over | jrx_link-route-8 | met |
| Partition clock slew | 150 ps at the typical corner | within the limit at every register (216 ps at `u_read_b/released` in jrx_link-route-7) | jrx_link-route-8 | met |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.09% | jrx_link-route-8 | met |
| Partition power on the sustained workload | figure | 46.64 mW | jrx_link-route-8 | reported |
| Top setup, extracted, slow corner | >= 0 | +0.104 ns (-1.486 ns before S1) | jrx-route-11 (jrx-route-6) | met |
| Top hold, extracted, fast corner | >= 0 | +0.040 ns | jrx-route-11 | met |
| Top slew and capacitance | Liberty limits | none over | jrx-route-11 | met |
| Top antenna | clean | none over (110 nets before S1); stricter deck not read on this GDS | jrx-route-11 (jrx-route-6) | met; stricter deck open |
| Top power on the sustained workload | figure | 229.03 mW, with 46.64 mW for each partition from its own run | jrx-route-11 | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | clean; IR 0.83% | jrx-route-11 | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup -0.277 ns func/slow on the PHY inputs of all four partitions (phy_a); hold met in both modes at both corners (+0.040 ns shift/fast); every ring hop and other port met | `make check-flat-timing` on jrx-route-11 and jrx_link-route-8 | open |
| Hold buffers | < 10% of cell area | jrx_link 2.99%, jrx 0.10% | `make check-hold-share` on jrx_link-route-8 and jrx-route-11 | met |
| Insertion delay | 5.1 ns | 4.262 ns slow, 1.950 ns fast, routed | `make check-clock-tree` on jrx-route-11 | met |
| Skew between partition taps | 150 ps | 126 ps slow, 100 ps fast, routed | `make check-clock-tree` on jrx-route-11 | met |
| Skew over all flops | 0.6 ns | 0.664 ns slow, 0.409 ns fast, routed (0.514 and 0.370 ns at the tree's placement estimate) | `make check-clock-tree` on jrx-route-11 | open at slow |
| Clock trunks on Metal5 and TopMetal1 | layers | 9 trunk pieces over 25 um on Metal4 or Metal2 | `make check-layers` on jrx-route-11 | open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` | met |
| Top cell count | about 14,000 | 14,413 synthesized with S2 | synthesis | as estimated |
| Partition cell count | about 15,000 | 15,356 synthesized with S2 | sign-off `size`, jrx_link-route-8 | as estimated |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed:

- Specification and documents: the specification, the interface (every port and register, with the
  outcome of every collision), the review table and the integration notes.
- Models and RTL: the protocol models (`make model`) and the whole RTL at full size, with two changes
  after the freeze (S1, S2).
- Testbench: transmitter and reference models; resets at their minimum length; an exact check of
  every response latency; counters past 65,536 with their snapshots. It meets the mutant and
  coverage bars at both levels.
- Constraints: by mode at both levels, with the partition's port budgets split from the flat timing
  of each path.
- Flow: the wire RC fitted to sign-off's extraction (`make rc-fit`, run `rc-correlation-1`) and the
  top's tree script on the partition's views alone (`make top-tree`).
- Partition flow:
  - the tree moves clock buffers to their loads and into the nearer band (review rows R5, R6);
  - the routing stage hands its last markers to an ECO that moves the cells at them.
- Top flow:
  - the global-route hold repair keeps its extra margin for the partition inputs (review row R8);
  - the ECO holds diode-only fanout nets from the repair and buffers the gates that keep an
    antenna ratio;
  - the ECO's result is checked in a session of its own (review row R9).
- Layout: both levels routed, DRC, LVS, antenna, IR, electrical and gatesim clean at sign-off
  (`jrx_link-route-8`, `jrx-route-11`).
  - The top's slack, hold, routed tap skew and insertion meet their targets.
- Hand-off views of both levels (`make handoff`) and the project's own checks, each refusing its
  broken input.

Open, each with its figure and cause in `signoff/pending`:

- **Partition setup, -0.038 ns on `phy_a[24]` (`jrx_link-route-8`).**
  - Cause: the port's input buffer sits in the north band, across the SRAM stack from its pin and
    its register. The placement stage sends cells outside the bands to the band their name picks
    (review row R7).
  - The placement stage with the nearer-band rule cleared that (`jrx_link-route-9`). Its ECO,
    though, stopped three times on an OpenROAD crash (signal 11 in the global router's callback
    under the repair's first move), so the flow keeps the rule by name.
  - The same crash stops a second ECO round.
  - With this miss the top's `levels` stays open, and so does the flat setup on the PHY inputs
    (-0.277 ns, the top's wire to the pin added).
- **All-flop skew at slow, 0.664 ns routed against 0.6 (`jrx-route-11`).**
  - The tree's placement estimate read 0.514 ns.
  - The partition's own register window at slow widened from 0.392 to 0.479 ns with the tree change
    that fixed its clock slew (review row R6).
  - The rest of the gap is not yet analysed.
- **Trunks off their layers: 9 pieces on `jrx-route-11`.** The trunk stage routes them on Metal5 and
  TopMetal1, but the detailed router drops the plain wires of the special nets that hold them, so
  the flow leaves it out by default.
- **Not done:**
  - the stricter antenna deck on the top's GDS;
  - the model-to-flat port comparison.
- **Review row I1:** a re-arm written while the link is enabled can move the release strobe under
  released lanes. The interface requires the enable bit at 0 for a re-arm; the RTL does not enforce
  it.
- **Release 1.0 has not been made**, since closure has not ended.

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
| `make top-gds` | the top to GDS on the partition's final views, through its ECO and the ECO's check in a session of its own (`TOP_FINAL_INPUT=7_2_route` finishes the routed database) |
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
