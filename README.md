# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level, final database of release 1.2 (run jrx-clean-3e)](runs/jrx-clean-3e.png)

![Partition jrx_link, final database of release 1.2 (run jrx_link-clean-3a)](runs/jrx_link-clean-3a.png)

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

Release 1.2 is commit `28000c7`. `signoff run --release` gives **SIGNOFF PASS** on both levels,
with the locked limits compared (record `release-3`):

- `jrx_link`, run `jrx_link-clean-3a`;
- `jrx`, run `jrx-clean-3e`, on that partition's final views.

The design is signed off at both levels. Both databases come from clone a of clean checkout 3
(record `clean-3`):

- The partition was built by `make signoff` from a clean checkout of `f5b5621`.
- The top's ECO in that checkout stopped three times on a buffer sized for the antenna rule and
  moved by legalization (review row R15).
- With `5e09aac` it inserts a buffer instead. Make rebuilt the top from its first ECO round, on
  its routed database.
- Among the files that build a stage, only the top's ECO has changed since `f5b5621`, so every other stage is that
  commit's.

Release 1.2 replaces release 1.1 (`a249ad1`, top `jrx-clean-3d` on clone b's partition) and
release 1.0 (`e80e95a`). It carries one miss of the project's own checks: clock trunk pieces off
Metal5 and TopMetal1, after three attempts. That miss is listed under open items and in
`signoff/pending`.

Figures of the release:

- `jrx_link`: setup +0.134 ns and hold +0.060 ns on extracted parasitics, 46.35 mW, IR drop 0.098%.
- `jrx`: setup +0.054 ns and hold +0.066 ns, 227.90 mW, IR drop 0.82%.
- Flat timing over both levels passes in both modes at both corners, with every ring hop and
  partition port.
- All-flop skew is 0.593 ns at slow against 0.6 ns, which meets the limit. It missed by 4 ps on
  clone b's layout (release 1.1).
- 11 pieces of the clock trunks run off their layers.
- The partition's Liberty model is optimistic against flat timing at its pins, by up to 0.607 ns
  of setup slack at slow (`make compare-model-flat` on the release databases).
- The stricter antenna deck finds five gates above its ratio in the release GDS, worst 1,572.9.
- The model and the antenna gates are listed under open items.
- `make handoff` wrote the 22 hand-off views from the release databases.

The earlier signed-off runs of the working build, `jrx_link-route-10` and `jrx-route-12`, are
kept in `runs/`. The table names the run of every figure.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` on jrx-clean-3e | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 0 to 2 buffer stages | `make check-strobe` on jrx-clean-3e | met |
| Scan shift through every chain | pass | 20 chains at the top and 4 in the partition, 1,990 shift cycles | `make check-scan` on jrx-clean-3e | met |
| No unknown control output after reset | pass | pass on the RTL and the final netlists | `make check-xprop` on jrx-clean-3e | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 26 and 18, jrx 29 and 18 (RTL with S2) | sign-off `mutants`, CI | met |
| Coverage | 90% of lines and branches | 100% and 99.35% at both levels (RTL with S2) | sign-off `coverage`, CI | met |
| Gate-level simulation, all runs, four starts | pass | pass on both levels' final netlists | sign-off `gatesim`, release-3 | met |
| Partition utilization | 52% | 54.1% placed (within 3 points) | `make check-utilization` on jrx_link-clean-3a | met |
| Partition setup, extracted, slow corner | >= 0 | +0.134 ns (-0.659 ns before S1 and S2) | jrx_link-clean-3a | met |
| Partition hold, extracted, fast corner | >= 0 | +0.060 ns | jrx_link-clean-3a | met |
| Partition slew and capacitance | Liberty limits | none over | jrx_link-clean-3a | met |
| Partition clock slew | 150 ps at the typical corner | within the limit at every register (sign-off `clocks`) | jrx_link-clean-3a | met |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.098% | jrx_link-clean-3a | met |
| Partition power on the sustained workload | figure | 46.35 mW | jrx_link-clean-3a | reported |
| Top setup, extracted, slow corner | >= 0 | +0.054 ns (-1.486 ns before S1) | jrx-clean-3e (jrx-route-6) | met |
| Top hold, extracted, fast corner | >= 0 | +0.066 ns | jrx-clean-3e | met |
| Top slew and capacitance | Liberty limits | none over | jrx-clean-3e | met |
| Top antenna | clean | none over at sign-off (110 nets before S1) | jrx-clean-3e | met at sign-off |
| Top antenna, stricter deck | ratio 220 | five gates above 220: 1,572.9 at (845.71, 426.03) um, 767.0, 249.4, 241.8 and 228.3 (one gate, 1,564.2, on jrx-clean-3d) | the commands of `make top-antenna-strict` on the GDS of jrx-clean-3e | open |
| Top power on the sustained workload | figure | 227.90 mW, with 46.35 mW for each partition from its own run | jrx-clean-3e | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | clean; IR 0.82% | jrx-clean-3e | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup +0.054 ns func/slow, hold +0.060 ns func/fast and shift/fast; every ring hop and port met | `make check-flat-timing` on jrx-clean-3e | met |
| Partition model against flat timing at its pins | reported | model optimistic by up to 0.607 ns setup (func/slow, `u_link3/phy_b[20]`) and 0.287 ns hold (0.637 and 0.278 ns on releases 1.0 and 1.1); causes in `jrx_link-model-1` | `make compare-model-flat` on the databases of release 1.2 (`release-3`) | reported; open |
| Hold buffers | < 10% of cell area | jrx_link 3.07%, jrx 0.11% | `make check-hold-share` on jrx-clean-3e | met |
| Insertion delay | 5.1 ns | 4.349 ns slow, 1.907 ns fast, routed | `make check-clock-tree` on jrx-clean-3e | met |
| Skew between partition taps | 150 ps | 33 ps slow, 57 ps fast, routed | `make check-clock-tree` on jrx-clean-3e | met |
| Skew over all flops | 0.6 ns | 0.593 ns slow, 0.325 ns fast, routed (0.609, 0.604 and 0.604 ns on clone b's layout: jrx-clean-3b, 3c, 3d) | `make check-clock-tree` on jrx-clean-3e | met |
| Clock trunks on Metal5 and TopMetal1 | layers | 11 trunk pieces over 25 um off those layers: six on Metal4, two on Metal3 (up to 574 um), three on Metal2 (8 on jrx-clean-3d) | `make check-layers` on jrx-clean-3e | missed after three attempts; open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` on jrx-clean-3e | met |
| Top cell count | about 14,000 | 14,409 synthesized with S2 | sign-off `size`, jrx-clean-3e | as estimated |
| Partition cell count | about 15,000 | 15,356 synthesized with S2 | sign-off `size`, jrx_link-clean-3a | as estimated |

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
- Top ECO: a buffer sized for the antenna rule has all its nets routed again, and a net over a
  slew or capacitance limit on sign-off's extraction gets a strong buffer at its driver (review
  row R15).
- Partition flow from a clean checkout: the ECO holds the nets across the SRAM stack (review row
  R12), open nets are found by extraction and routed again (R13), and the top's grid follows only
  full-width supply pins (R14).
- Layout: both levels SIGNOFF PASS, with the release bars and the locked limits (release 1.2,
  `jrx_link-clean-3a`, `jrx-clean-3e`; releases 1.1 and 1.0 on clone b's layout before it), and
  flat timing, tap skew, insertion and all-flop skew met (0.593 ns at slow).
- Top ECO: the tap trim aims at the all-register skew on the register windows read flat, with
  two-move plans and dummy loads (review row R16); a net that the marker moves route over the
  antenna rule gets a diode round (review row R17); a buffer that keeps an antenna ratio gets a
  strong buffer inserted before it instead of being sized and moved (review row R15).
- Hand-off views of both levels (`make handoff`), written from the release databases (22 files,
  records `handoff-release-1`, `release-2` and `release-3`), and the project's own checks, each refusing its broken input.

Open, with figures in `signoff/pending` where they are targets:

- **All-flop skew depends on the layout.** Release 1.2 meets it, at 0.593 ns at slow
  (`jrx-clean-3e`, clone a's layout, whose partition spreads its registers over 0.573 ns). On clone
  b's layout the same flow gave 0.604 ns (`jrx-clean-3d`, release 1.1), since that partition
  spreads its registers over 0.578 ns. The partition's window leaves the taps about 25 ps, which is
  close to what the ECO's trim can predict. The window comes from the partition's tree: lane a's
  clock gate drives a 306 um net, at 0.895 ns slew, to the root of its register tree in the other
  band. A short net from each gate to a strong buffer would widen the margin; that needs new runs
  of the partition and the top.
- **Trunks off their layers: 11 pieces on `jrx-clean-3e`**, release 1.2: six on Metal4, two on
  Metal3 (up to 574 um on `trunk_north_1_net`) and three on Metal2 (8 on `jrx-clean-3d`, 7 on
  `jrx-clean-3b`, 11 on `jrx-route-12`). The
  trunk stage routes them on Metal5 and TopMetal1, but the detailed router drops the plain wires of
  the special nets that hold them, so the flow leaves it out by default. Three attempts are
  recorded (`jrx-route-7`, `jrx-route-8`).
- **Stricter antenna deck:** on the GDS of release 1.2 (`jrx-clean-3e`) five gates stand above a
  ratio of 220: 1,572.9 at (845.71, 426.03) um, 767.0 at (841.72, 411.63) um, and 249.4, 241.8 and
  228.3. On release 1.1's GDS one gate did (1,564.2 at (845.71, 414.03) um), at the same spot. On
  `jrx-route-12` three did, the worst 1,561 on the partition's
  `scan_in[1]` delay cell in `u_link2`, whose pin faces the channel between `u_link2` and `u_link1`.
  That channel has no rows, so the pin's diodes were legalized 532 and 551 um away; holding the
  diodes in the strip registers' region (a trial from the global route, not kept) moved none of
  them. The two gates of that run inside u_link2's 256x16 SRAMs read 208.5 and 201.4 on release 1.1's GDS, under
  220. Those gates lie 105 to 118 um from the SRAMs' pin edge, inside the kit's macro, which gives
  its inputs a gate area and no diode area.
- **Partition timing model:** it overstates the setup slack at the partition's pins by up to
  0.607 ns at slow against flat timing on the databases of release 1.2 (`release-3`; 0.637 ns on those of releases 1.0 and 1.1). Flat timing is the judge of the top here. Run
  `jrx_link-model-1` found the causes: the input checks are taken at an ideal input edge, one SPEF
  serves every corner without sign-off's capacitance scale, and `write_timing_model` leaves the
  timing derate out of the input checks. A trial script brought every group's setup optimism to
  0.001 ns or less, but it left some pins pessimistic by up to 0.5 ns at slow, since it takes the
  largest input slew that any copy sees; it is not in the flow. A model that changes also changes
  the views that the top is built and signed off on.
- **Review row I1:** a re-arm written while the link is enabled can move the release strobe under
  released lanes. The interface requires the enable bit at 0 for a re-arm; the RTL does not enforce
  it.
- **The top's global route** ends 1.2 to 1.9 ns short of setup on its own estimate in both clones
  of `clean-3`, so its ECO does the closing (from -0.558 ns on sign-off's extraction to +0.062 ns
  in clone b), not a touch-up.
- **Reproduction from a clean checkout.** The partition's tree stage is not repeatable: from one
  placed database (identical md5) runs mirrored 7,861, 7,862 and 7,861 cells with different
  databases, and the two clones of `clean-3` closed two layouts, so every clean run closes a
  different layout. The earlier clean runs found these faults, all fixed in the release:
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
