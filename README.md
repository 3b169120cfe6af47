# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level, final database of release 1.3 (run jrx-clean-5)](runs/jrx-clean-5.png)

![Partition jrx_link, final database of release 1.3 (run jrx_link-clean-5)](runs/jrx_link-clean-5.png)

## RTL freeze

RTL freeze is declared at commit `ecaf8f2` (MAP_SOURCES = 16). The outlines are fixed with it:

| level | outline | die_area_um2 |
|---|---|---|
| `jrx_link` | 1,411.2 x 823.2 um rectangle | 1,161,699.84 |
| `jrx` | L of six vertices in a 4,265.6 x 2,902.4 um box, notched at the north-east | 12,380,477.44 as a box (6.185 mm2 inside the L) |

Four RTL changes have been made since, each with its row in the design review table
(`doc/design_review.rst`). Ports and the register map are unchanged by all four.

| change | commit | review row | what it does |
|---|---|---|---|
| registered partial reads | `91b3d8e` | S1 | both levels' read multiplexers register one partial word per group and OR them a cycle later; link and corner register responses leave one cycle later (22 and 10 cycles) |
| lane registers in the lane's band | `b783d96` | S2 | each lane's snapshots, read selects and partial word sit in `jrx_lane_regs` in its band, so one 16-bit word crosses the SRAM stack |
| lane receive mends | `591bedd` | F1, F2, F3 | a code outside the 8b/10b table is no control character; the slot stage arms from the state that the word after next is processed in; errors count on the aligned word in its own state |
| release of a taken /R/ | `9fc87e0` | F2 | the hold on a taken /R/ ends when that /R/ reaches the state machine, so a lane back in CGS takes the next /R/ |

The bench runs `lane_faults`, `resets`, `offsets` and `ilas_fail` test the mends and fail on the RTL
before them (record `lane-receive-tests`).

## Targets and results

**No layout of the current RTL is signed off.** The current RTL carries all four changes above.
Its latest layout run, `clean-10`, was in the partition's routing stage when this README was
written (see below), and the top has no layout on the partition's final views.

The last finished, signed-off layout is **release 1.3, commit `9507e5e`** (record `clean-5`,
`signoff run --release` in record `release-4`: SIGNOFF PASS at both levels, locked limits compared).
Its RTL predates commits `591bedd` and `9fc87e0`, so release 1.3 carries these faults of the lane
receive path:

- F1: a code outside the 8b/10b table with a control character's 6b block is taken as a control
  character, so a corrupted frame-end octet can leave as an undone /F/ with a clear error marker;
- F2, first part: an ILAS whose /R/ comes within two words of four /K/ is taken from its second
  multiframe and fails;
- F3: disparity and not-in-table errors are counted one to two words past a change of lane state.

The hang of F2 (a lane left in CGS after an ILAS cut off in its first word) came with the first mend
and is not in release 1.3.

### Run clean-10: the current RTL, not finished

Record `clean-10`: both levels from synthesis on the committed files of `a6cba0c`, at four threads
and eight for the detailed routes, on a new build machine (15 cores). No database of it has been
through the partition's ECO or a sign-off.

| level | stage reached | figures |
|---|---|---|
| `jrx_link` | routing stage | with 30 passes in its first session: 245 markers after 5 passes, 66 after 10 (51 minutes), 19 after 30 (2 h 34 min); stopped in its first antenna round. Started again from the global route stage with 10 passes a session (`ab9bd21`): 245 and 66 markers after 5 and 10 passes (55 minutes), then in its first antenna round when this README was written |
| `jrx` | placement; a trial on the partition's tree-stage views through the routing stage and the ECO's first round | placed setup +0.047 ns; trial: global route stage end setup +0.016 ns, hold +0.089 ns (estimate); routing stage 8 Metal3 shorts at `u_link0`'s north-east corner and 3 antenna nets left for the ECO. With the partition's first 30-pass route as its sign-off stand-in, the all-register skew read 0.817 ns at slow (limit 0.6), of which 0.600 ns inside each partition; the ECO's first round trimmed it to 0.674 ns (its prediction 0.675 ns) and ended with 0 markers and 0 antenna nets |

On this machine a partition detailed route from fresh guides takes one to two and a half hours, so
a full `make signoff` (routing stage, up to three ECO rounds that each route the partition afresh,
then the top) takes well over six hours. Commits `ab9bd21` (ten passes a session in the
routing stage, about 100 minutes less) and `cde9dd5` (the ECO buffers a net that its fresh global
route takes over a limit before routing it, so that a round does not leave it for the next) aim at
that; the first has run through its routing stage's first session, the second only in trials.

### Release 1.3 (`9507e5e`), the last signed-off layout

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` on jrx-clean-5 | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 0 to 2 buffer stages | `make check-strobe` on jrx-clean-5 | met |
| Scan shift through every chain | pass | 20 chains at the top and 4 in the partition, 1,990 shift cycles; all 12,666 and 2,568 flip-flops on the chains | `make check-scan` on jrx-clean-5 | met |
| No unknown control output after reset | pass | pass on the RTL and the final netlists | `make check-xprop` on jrx-clean-5 | met |
| Gate-level simulation, all runs, four starts | pass | pass on both levels' final netlists | sign-off `gatesim`, clean-5 | met |
| Partition utilization | 52% | 54.1% placed (within 3 points) | `make check-utilization` on jrx_link-clean-5 | met |
| Partition setup, extracted, slow corner | >= 0 | +0.074 ns | jrx_link-clean-5 | met |
| Partition hold, extracted, fast corner | >= 0 | +0.061 ns | jrx_link-clean-5 | met |
| Partition slew and capacitance | Liberty limits | none over | jrx_link-clean-5 | met |
| Partition clock slew | 150 ps at the typical corner | within the limit at every register (sign-off `clocks`) | jrx_link-clean-5 | met |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.097% | jrx_link-clean-5 | met |
| Partition power on the sustained workload | figure | 46.41 mW | jrx_link-clean-5 | reported |
| Top setup, extracted, slow corner | >= 0 | +0.134 ns | jrx-clean-5 | met |
| Top hold, extracted, fast corner | >= 0 | +0.044 ns | jrx-clean-5 | met |
| Top slew and capacitance | Liberty limits | none over | jrx-clean-5 | met |
| Top antenna | clean | none over at sign-off | jrx-clean-5 | met |
| Top antenna, stricter deck | ratio 220 | three gates above 220, all inside the kit's 256x16 SRAMs of `u_link2`: 271.4 at (501.17, 523.83) um, 249.8 and 228.1 | the commands of `make top-antenna-strict` on the GDS of jrx-clean-5 | open |
| Top power on the sustained workload | figure | 228.13 mW, with 46.41 mW for each partition from its own run | jrx-clean-5 | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | clean; IR 0.82% | jrx-clean-5 | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup +0.062 ns func/slow, hold +0.044 ns shift/fast and +0.061 ns func/fast | `make check-flat-timing` on jrx-clean-5 | met |
| Partition model against flat timing at its pins | reported | optimistic by up to 0.670 ns setup (func/slow, `u_link3/phy_b[0]`) and 0.127 ns hold (func/fast, `u_link2/phy_b[0]`) | `make compare-model-flat` on release 1.3 (`release-4`) | reported; open |
| Hold buffers | < 10% of cell area | jrx_link 2.88%, jrx 0.14% | `make check-hold-share` on jrx-clean-5 | met |
| Insertion delay | 5.1 ns | 4.109 ns slow, 1.878 ns fast, routed | `make check-clock-tree` on jrx-clean-5 | met |
| Skew between partition taps | 150 ps | 35 ps slow, 69 ps fast, routed | `make check-clock-tree` on jrx-clean-5 | met |
| Skew over all flops | 0.6 ns | 0.341 ns slow, 0.302 ns fast, routed | `make check-clock-tree` on jrx-clean-5 | met |
| Clock trunks on Metal5 and TopMetal1 | layers | 9 trunk pieces over 25 um off those layers: eight on Metal4 (up to 401 um), one on Metal2 | `make check-layers` on jrx-clean-5 | missed after three attempts; open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` on jrx-clean-5 | met |
| Top cell count | about 14,000 | 14,409 synthesized | sign-off `size`, jrx-clean-5 | as estimated |
| Partition cell count | about 15,000 | 15,356 synthesized | sign-off `size`, jrx_link-clean-5 | as estimated |

Figures of the current RTL and bench that need no layout:

| target | limit | measured | run | state |
|---|---|---|---|---|
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 27 and 18, jrx 29 and 18 (RTL of `9fc87e0`, bench of `f2aeebb`) | sign-off `mutants`, CI of `bad2cad` | met |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.70% and 99.58% of branches (RTL of `9fc87e0`, bench of `f2aeebb`) | sign-off `coverage`, CI of `bad2cad` | met |

Open items with their figures stand in `signoff/pending`.

## What is open

- **The current RTL has no signed-off layout** (clean-10 above). The partition has to finish its
  routing stage and ECO rounds; each ECO round takes the wires off every net and routes the
  partition afresh, since a new session's pin access does not match the routed wires (review row
  R33). In record `clean-9` the second round's fresh routes put two register outputs across the
  SRAM stack over 300 fF, and the third round, with strong drivers on them, stood at 4 Metal2
  markers beside a clock net of lane a; the ECO now moves the cells at such markers and routes their
  nets again in the same session (`9690ee8`), and buffers a net that its fresh global route takes
  over a limit (`cde9dd5`); neither has yet run in a round. The top has then to be laid out on the
  partition's final views. Its trial on tree-stage views went through the ECO's first round with 0
  markers and 0 antenna nets, but the all-register skew stayed at 0.674 ns at slow (limit 0.6),
  since each partition's registers spread over 0.600 ns on the partition's first route (0.412 ns
  in the sign-off run of clean-9's second round, 0.345 ns estimated at its tree stage); that spread
  is not traced.
  The top has not been through a sign-off on the current RTL.
- **Trunks off their layers:** 9 pieces on release 1.3, eight on Metal4 (up to 401 um) and one on
  Metal2, after three attempts (`jrx-route-7`, `jrx-route-8`). The trunk stage
  (`flow/jrx/trunk_route.tcl`, `make top-trunk`, then `TOP_ROUTE_INPUT=6_3_trunk`) routes them on
  Metal5 and TopMetal1, but the detailed router drops the plain wires of the special nets that hold
  them, so the default flow leaves it out. The script stays in the tree, outside the default build and
  CI; its last run was at `f6c73da` (`jrx-route-8t`).
- **Stricter antenna deck:** three gates above a ratio of 220 on release 1.3's GDS, all inside the
  kit's 256x16 SRAMs of `u_link2`, whose view gives their inputs a gate area and no diode area.
- **Slew at the partition pins:** the bound of 1.00, 0.75 and 0.50 ns is not met on any layout
  (1.670 ns at slow on release 1.3) and is not a pin limit of the model (R24, `jrx-bound-1`).
- **Partition timing model:** release 1.3's model overstates setup slack at the partition's pins by
  up to 0.670 ns at slow; the flow's derated tables (R25) are not yet in a signed-off layout. Flat
  timing is the judge of the top.
- **Top hand-off model:** `make compare-top-model-flat` fails on phy_lane, sync_n and the scan ports
  (R26).
- **Mutant survivors:** five at the partition and three at the top, each with its reason in
  `tests/cases/mutants.txt`; the reasons are judged from the RTL, not proven.
- **Review row I1:** a re-arm written while the link is enabled can move the release strobe under
  released lanes. The interface requires the enable bit at 0 for a re-arm; the RTL does not enforce
  it.
- **Repeatability:** two clean runs at two paths gave equal md5 at every stage (`clean-6`); OpenROAD
  writes one bit of some records differently after `repair_antennas` in some runs, with the same DEF
  and guides (`repeat-1`).

What is done (specification, models, RTL, bench, constraints, both flows and the project's own
checks) is listed, with its evidence, in the design review table and the run records; the layout
figures of every earlier run stand in `runs/runs.csv`.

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
| `make link-gds link-handoff` | the partition to GDS through up to three ECO rounds, each followed by a search for open nets (a round that finds nothing to mend writes its input unchanged), and its hand-off views |
| `make top-gds` | the top to GDS on the partition's final views, through two ECO rounds, each with its check in a session of its own (`TOP_FINAL_INPUT=7_2_route` finishes the routed database) |
| `make top-antenna-strict` | the top's GDS read with the kit's antenna deck made stricter, items listed by ratio |
| `make compare-model-flat` | partition pin slacks by the Liberty model against flat timing, both modes and corners, with bars of +0.020 and -0.150 ns per pin group |
| `make check-partition-slew` | the worst slew of every partition pin group in the top at slow and fast against the bound of `constraints/partition_pins.tcl`, with its `-bad` twin |
| `make stage-md5` | md5 of every stage database of both levels, and of its DEF and guides, as `make signoff` writes it to `build/stage_md5.txt` |
| `make compare-top-model-flat` | top port slacks by the hand-off Liberty model (`FLAT_HANDOFF`) against flat timing under the hand-off SDC, both modes and corners, with bars of +0.020 and -0.150 ns; `compare-top-model-flat-bad` feeds it a model with the `cfg_in_data` setup values 0.5 ns low |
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
