# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level, final database, SIGNOFF PASS (run jrx-route-12)](runs/jrx-route-12.png)

![Partition jrx_link, final database, SIGNOFF PASS (run jrx_link-route-10)](runs/jrx_link-route-10.png)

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

Both levels pass sign-off: `signoff run` gives **SIGNOFF PASS** on `jrx_link` (run
`jrx_link-route-10`) and on `jrx` (run `jrx-route-12`, on the partition's final views of that run).
The partition's run is the ECO of commit `320da56` on the routed database of `jrx_link-route-8`
(flow of `b8ae4a1`), and the top's ran with the flow of commit `3fd4126`. The runs were built stage
by stage in a working build folder, not from a clean checkout, so release 1.0 has not been made.
Two runs from a clean checkout have not reached sign-off (`jrx_link-clean-1`, `jrx_link-clean-2`):
they found three faults of the flow that the working build had not shown (review rows R12 to R14).
With their fixes, the partition passed sign-off from a clean checkout in both clones of clean
checkout 3 (`jrx_link-clean-3a`, `jrx_link-clean-3b`, commit `f5b5621`), and both tops then
stopped in their ECO on two more faults of the flow, now fixed (review row R15, run record
`clean-3`). See the open items.

- `jrx_link`: setup +0.230 ns and hold +0.054 ns on extracted parasitics, 46.34 mW, IR drop 0.08%.
- `jrx`: setup +0.083 ns and hold +0.016 ns, 227.76 mW, IR drop 0.82%.
- The project's own checks pass on these runs except one, the clock trunks' layers (11 pieces on
  Metal4). Flat timing over both levels passes in both modes at both corners, and all-flop skew
  is 0.581 ns at slow.
- The partition's Liberty model is optimistic against flat timing at its pins, by up to 0.62 ns of
  setup slack at slow (`make compare-model-flat`), and the stricter antenna deck finds three gates
  inside `u_link2` above its ratio. Both are listed under open items.

The table names the run of every figure.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` on jrx-route-12 and jrx_link-route-10 | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 2 or 3 buffer stages | `make check-strobe` on jrx-route-12 and jrx_link-route-10 | met |
| Scan shift through every chain | pass | 20 chains at the top and 4 in the partition, 1,990 shift cycles | `make check-scan` on jrx-route-12 and jrx_link-route-10 | met |
| No unknown control output after reset | pass | pass on the RTL and the final netlists | `make check-xprop` on jrx-route-12 and jrx_link-route-10 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 18, jrx 29 and 18 (RTL with S2) | sign-off `mutants`, CI | met |
| Coverage | 90% of lines and branches | 100% and 99.35% at both levels (RTL with S2) | sign-off `coverage`, CI | met |
| Gate-level simulation, all runs, four starts | pass | pass on both levels' final netlists | sign-off `gatesim`, jrx_link-route-10 and jrx-route-12 | met |
| Partition utilization | 52% | 54.1% placed (within 3 points) | `make check-utilization` | met |
| Partition setup, extracted, slow corner | >= 0 | +0.230 ns (-0.038 ns in jrx_link-route-8, -0.659 ns before S1 and S2) | jrx_link-route-10 | met |
| Partition hold, extracted, fast corner | >= 0 | +0.054 ns | jrx_link-route-10 | met |
| Partition slew and capacitance | Liberty limits | none over | jrx_link-route-10 | met |
| Partition clock slew | 150 ps at the typical corner | within the limit at every register (sign-off `clocks`) | jrx_link-route-10 | met |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.08% | jrx_link-route-10 | met |
| Partition power on the sustained workload | figure | 46.34 mW | jrx_link-route-10 | reported |
| Top setup, extracted, slow corner | >= 0 | +0.083 ns (-1.486 ns before S1) | jrx-route-12 (jrx-route-6) | met |
| Top hold, extracted, fast corner | >= 0 | +0.016 ns | jrx-route-12 | met |
| Top slew and capacitance | Liberty limits | none over | jrx-route-12 | met |
| Top antenna | clean | none over at sign-off (110 nets before S1); the stricter deck finds 3 gates inside `u_link2` above 220, worst 1,561 | jrx-route-12, `make top-antenna-strict` | met at sign-off; stricter deck open |
| Top power on the sustained workload | figure | 227.76 mW, with 46.34 mW for each partition from its own run | jrx-route-12 | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | clean; IR 0.82% | jrx-route-12 | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup +0.083 ns func/slow, hold +0.016 ns shift/fast; every ring hop and port met | `make check-flat-timing` on jrx-route-12 and jrx_link-route-10 | met |
| Partition model against flat timing at its pins | reported | model optimistic by up to 0.624 ns setup (func/slow, `u_link0/phy_b[20]`) and 0.272 ns hold | `make compare-model-flat` on jrx-route-12 and jrx_link-route-10 | reported; open |
| Hold buffers | < 10% of cell area | jrx_link 3.01%, jrx 0.10% | `make check-hold-share` on jrx_link-route-10 and jrx-route-12 | met |
| Insertion delay | 5.1 ns | 4.348 ns slow, 1.988 ns fast, routed | `make check-clock-tree` on jrx-route-12 | met |
| Skew between partition taps | 150 ps | 20 ps slow, 61 ps fast, routed (126 and 100 ps before the tap trim, jrx-route-11) | `make check-clock-tree` on jrx-route-12 | met |
| Skew over all flops | 0.6 ns | 0.581 ns slow, 0.389 ns fast, routed (0.664 ns slow in jrx-route-11) | `make check-clock-tree` on jrx-route-12 | met |
| Clock trunks on Metal5 and TopMetal1 | layers | 11 trunk pieces over 25 um on Metal4 | `make check-layers` on jrx-route-12 | open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` on jrx-route-12 | met |
| Top cell count | about 14,000 | 14,413 synthesized with S2 | synthesis | as estimated |
| Partition cell count | about 15,000 | 15,356 synthesized with S2 | sign-off `size`, jrx_link-route-10 | as estimated |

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
  - the routing stage hands its last markers to an ECO that moves the cells at them;
  - the ECO moves port buffers left across the SRAM stack back to their connections and times
    their nets on the new placement (review row R7).
- Top flow:
  - the global-route hold repair keeps its extra margin for the partition inputs (review row R8);
  - the ECO holds diode-only fanout nets from the repair, buffers the gates that keep an antenna
    ratio and is checked in a session of its own (review row R9);
  - the ECO trims the partition taps on sign-off's extraction (review row R10) and runs a second
    round on the extraction of the first (review row R11).
- Layout: both levels SIGNOFF PASS (`jrx_link-route-10`, `jrx-route-12`), with flat timing, tap
  skew, all-flop skew and insertion met.
- Hand-off views of both levels (`make handoff`) and the project's own checks, each refusing its
  broken input.

Open, with figures in `signoff/pending` where they are targets:

- **Trunks off their layers: 11 pieces on Metal4 on `jrx-route-12`.** The trunk stage routes them on
  Metal5 and TopMetal1, but the detailed router drops the plain wires of the special nets that hold
  them, so the flow leaves it out by default. Three attempts are recorded (`jrx-route-7`,
  `jrx-route-8`).
- **Stricter antenna deck:** three gates inside `u_link2` above a ratio of 220 (worst 1,561 on the
  partition's `scan_in[1]` delay cell). That pin faces the channel between `u_link2` and
  `u_link1`, which has no rows, so its diodes were legalized 532 and 551 um away; 130 of the 952
  partition-edge diodes lie more than 50 um from their net's pins and gates. Holding the diodes in
  the strip registers' region (a trial from the global route, not kept) moved none of them. The
  two gates inside the SRAMs lie in u_link2's 256x16 SRAMs, 50 um from their left edge; the kit's
  view of those inputs gives a gate area and no diode area, and which pin feeds each gate was not
  traced.
- **Partition timing model:** it overstates the setup slack at the partition's pins by up to
  0.62 ns at slow against flat timing. Flat timing is the judge of the top here. Run
  `jrx_link-model-1` found the causes: the input checks are taken at an ideal input edge, one SPEF
  serves every corner without sign-off's capacitance scale, and `write_timing_model` leaves the
  timing derate out of the input checks. A trial script brought every group's setup optimism to
  0.001 ns or less; it is not yet in the flow.
- **Review row I1:** a re-arm written while the link is enabled can move the release strobe under
  released lanes. The interface requires the enable bit at 0 for a re-arm; the RTL does not enforce
  it.
- **Release 1.0 has not been made.** It needs `make signoff` from a clean checkout, which rebuilds
  both levels from synthesis, and then `signoff run --release` at both levels. On the working
  builds the release bars pass at both levels (`release-trial-1`). A clean run of both levels takes
  about four to five hours here: the partition's detailed route with its diode rounds took 1 h 55
  min and 2 h 38 min in the two clones of `clean-3`, and each top about 30 minutes to its detailed
  route.
- **Reproduction from a clean checkout.** The signed-off figures above hold for the working builds
  only. The partition's tree stage is not repeatable: from one placed database (identical md5) three
  runs mirrored 7,861, 7,862 and 7,861 cells with three different databases, so every clean run
  closes a different layout. Two clean runs found these faults:
  - `jrx_link-clean-1` (clean clone of `87c5855`): the partition's sign-off failed on setup,
    -0.627 ns (`u_regs/u_control/value[3]` to `u_lane_a/u_descrambler/wr_data[31]`), where its
    one-round ECO read +0.135 ns. The repair had resized the driver of a net across the SRAM stack,
    and the net's new route round the stack carried 396 fF of wire against 139 fF. The ECO now
    holds such nets and runs two rounds (review row R12); a second round on that run's databases
    took sign-off to -0.091 ns (`jrx_link-clean-1r`), still a miss.
  - `jrx_link-clean-2` (clean clone of `0f75f81`): the partition's detailed route left net8988 open
    with no marker on it, and sign-off's extraction for the ECO refused it. The routing stage and
    each ECO round now look for open nets by extraction and route them again (review row R13). The
    top, which `make signoff` now builds even after a failed partition, stopped in its grid stage:
    a short VDD pin of the partition's abstract over its SRAM stack had put u_link3 off the supply
    pattern. Fixed (review row R14, `4b17288`).
  - The partition of `jrx_link-clean-2`, continued by hand from its routed database with these
    fixes in a scratch folder, passed sign-off: **SIGNOFF PASS**, setup +0.100 ns, hold +0.062 ns,
    46.33 mW, IR drop 0.098% (`jrx_link-clean-2c`, ECO of `b036115`). It is no clean run: the
    open net was routed by hand and its first ECO round ran with the script before `b036115`.
  - The top's flow on other partition views than those it was closed on passed sign-off's timing,
    routing and antenna checks, +0.178 ns setup and +0.026 ns hold (`jrx-route-12r`). From the
    clean clone's top synthesis with the grid fix, on the views of `jrx_link-clean-2c`, the same
    checks passed at +0.150 ns and +0.019 ns (`jrx-route-12f`); DRC, LVS and the rest of the top's
    sign-off were not run on either trial.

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
| `make link-gds link-handoff` | the partition to GDS through two ECO rounds, each followed by a search for open nets, and its hand-off views |
| `make top-gds` | the top to GDS on the partition's final views, through two ECO rounds, each with its check in a session of its own (`TOP_FINAL_INPUT=7_2_route` finishes the routed database) |
| `make top-antenna-strict` | the top's GDS read with the kit's antenna deck made stricter, items listed by ratio |
| `make compare-model-flat` | partition pin slacks by the Liberty model against flat timing, both modes and corners |
| `make top-tree` | the top's clock tree from the placed database, with tap and register arrivals at both corners |
| `make rc-fit` | the flow's wire RC, fitted to sign-off's extraction of both levels' routed layouts |
| `make handoff` | every hand-off view of both levels, with its manifest, in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off runs and the own checks (hours); every step runs even when one before it fails, and `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
