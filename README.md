# Antioquia-JRX

Antioquia-JRX is the eight-lane JESD204B subclass 1 receive subsystem of the converter bridge chip, in IHP
SG13G2 at 137.5 MHz. Four hardened two-lane partitions (`jrx_link`, two 256x32 and two 256x16 two-port SRAMs
each) align, decode and buffer the lanes; the top level (`jrx`) holds SYSREF and the LMFC, the release
controller that frees all eight elastic buffers on one LMFC edge, the octet-to-sample mapper (256 sample bits
per cycle), the four SYNC~ outputs with partial resynchronization, and the configuration decoder that reaches
the partitions over a 16-bit ring. The specification is `doc/plan.rst`, with the ports and registers in
`doc/interface.rst`.

![Top level, final database of run jrx-clean-11](runs/jrx-clean-11.png)

![Partition jrx_link, final database of run jrx_link-clean-11](runs/jrx_link-clean-11.png)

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

**The current flow has not been built to GDS.** Run `clean-11` (record `runs/clean-11.rst`, files
of `1963b1c`) gave SIGNOFF PASS for `jrx_link` and for `jrx` with the locked limits compared, flat
timing over both levels passed, and the all-register skew was 0.445 ns at slow. Its GDS breaks the
kit's rules all the same, as reported on a build of `8eb2095` from a clean checkout with the kit's
decks on cut areas of the GDS: NW.b and M2.b along the line where the partition's two SRAM rows
touch, in the partition and in each partition of the top, and three nets above the antenna limit
under the kit's antenna deck made stricter. The sign-off of that time did not show these.

The flow then put the SRAM rows 0.84 um apart, with a diode beside each SRAM input and each
partition input port (`6771d47`, `39e3531`). That partition (`jrx_link-clean-12`, record
`runs/clean-12.rst`) was routed through two ECO rounds: 0 markers and 0 antenna nets, setup
-0.002 ns and hold +0.046 ns at fast on sign-off's extraction. Its GDS passed `check-macro-edges`
(0 markers) and `link-antenna-strict` (no net above the limit), but sign-off 1.6d, which runs the
kit's NWell rules over the whole layout with the SRAMs, failed its drc on NW.b1 (PWell between
NWell regions of different nets, 1.8 um) at 200 places in the gap. The flow now keeps the rows
1.89 um apart (`b60a44c`); that layout (`jrx_link-clean-13`) has reached its global route stage
(setup +0.055 ns, hold -0.008 ns at fast, estimates, 0 overflow) and has not been routed, and
the top has not been built on either. The figures below are clean-11's unless a row names another
run; clean-11's layout is not clean (see What is open).

The previous signed-off layout, release 1.3 (commit `9507e5e`, record `clean-5`), predates the lane
receive mends, so it carries faults F1, the first part of F2, and F3 of the review table.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Partition setup, extracted, slow corner | >= 0 | +0.194 ns | jrx_link-clean-11 sign-off | met |
| Partition hold, extracted, fast corner | >= 0 | +0.016 ns | jrx_link-clean-11 sign-off | met |
| Partition slew, capacitance, fanout | Liberty limits | none over | jrx_link-clean-11 sign-off | met |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.111% | jrx_link-clean-11 sign-off | met by sign-off |
| Partition GDS under the kit's decks at the SRAM edges, with the extra rules | clean | NW.b and M2.b along the SRAM rows' line on clean-11 (reported on a build of `8eb2095`); clean-12's routed database (7_4_eco) streamed to GDS: 0 markers, while sign-off 1.6d's drc found NW.b1 at 200 places in its 0.84 um gap | `make check-macro-edges` and `signoff run --only drc,lvs,antenna` on `runs/trials/clean-12/stage_gds.sh`'s GDS of 7_4_eco | open: the flow's 1.89 um gap is not routed (its placed GDS: no NW.b1 under sign-off's drc, 0 markers under `check-macro-edges`) |
| Partition GDS under the stricter antenna deck | ratio 220 | no net above 200 on clean-12's routed database (7_4_eco) streamed to GDS; 270 and 265 on Metal3 (u_data_a's SRAM address) on clean-11 (reported on a build of `8eb2095`) | `make link-antenna-strict` | open: not run on a final GDS of the current flow |
| Partition power on the sustained workload | figure | 47.04 mW | jrx_link-clean-11 sign-off | reported |
| Top setup, extracted, slow corner | >= 0 | +0.115 ns | jrx-clean-11 sign-off | met |
| Top hold, extracted, fast corner | >= 0 | +0.049 ns | jrx-clean-11 sign-off | met |
| Top slew, capacitance, fanout | Liberty limits | none over | jrx-clean-11 sign-off | met |
| Top DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.875% | jrx-clean-11 sign-off | met by sign-off |
| Top GDS under the kit's decks at the partition edges, and the stricter antenna deck | clean; ratio 220 | NW.b of the partitions' SRAM rows; 261 on Metal4 into `u_link2/ring_in_data[15]`, on clean-11 (reported on a build of `8eb2095`) | `make check-top-macro-edges`, `make top-antenna-strict` | open: the top is not built on the current flow |
| Top power on the sustained workload | figure | 230.71 mW, with 47.04 mW for each partition from its own run | jrx-clean-11 sign-off | reported |
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup +0.115 ns func/slow; hold +0.069 ns func/fast, +0.049 ns shift/fast | `make check-flat-timing` on clean-11 | met |
| Insertion delay | 5.1 ns | 4.326 ns slow, 1.948 ns fast | `make check-clock-tree` on clean-11 | met |
| Skew between partition taps | 150 ps | 79 ps slow, 77 ps fast | `make check-clock-tree` on clean-11 | met |
| Skew over all flops | 0.6 ns | 0.445 ns slow, 0.291 ns fast | `make check-clock-tree` on clean-11 | met |
| Hold buffers | < 10% of cell area | jrx_link 2.28%, jrx 0.24% | `make check-hold-share` on clean-11 | met |
| Partition utilization | 52% | 54.3% placed (within 3 points) | `make check-utilization` on clean-11 | met |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` on clean-11 | met |
| Clock trunks on Metal5 and TopMetal1 | layers | 18 pieces of 39 trunk nets over 25 um on Metal4, up to 353 um | `make check-layers` on clean-11 | missed after three attempts; open |
| Slew at the partition pins | 1.00, 0.75, 0.50 ns | 1.748 ns at slow (`u_link2/scan_in[2]`), 29 of 828 pins over | `make check-partition-slew` on clean-11 | open |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` on clean-11 | met |
| Release strobe: one register to every partition input, buffers only | structure | one register (`u_sysref.rel_strobe`) | `make check-strobe` on clean-11 | met |
| Scan shift through every chain | pass | 20 chains at the top and 4 in the partition, 2,017 shift cycles; all 12,802 and 2,602 flip-flops on the chains | `make check-scan` on clean-11 | met |
| No unknown control output after reset | pass | pass on the RTL and on the synthesized netlists | `make check-xprop` on clean-11 | met |
| Gate-level simulation, all runs, four starts | pass | pass on both levels' final netlists | sign-off `gatesim`, clean-11 | met |
| Top cell count | about 14,000 | 14,409 synthesized | sign-off `size`, jrx-clean-11 | as estimated |
| Partition cell count | about 15,000 | 15,553 synthesized | sign-off `size`, jrx_link-clean-11 | as estimated |

Figures of the current RTL and bench that need no layout:

| target | limit | measured | run | state |
|---|---|---|---|---|
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 27 and 18, jrx 29 and 18 (RTL of `9fc87e0`, bench of `f2aeebb`) | sign-off `mutants`, CI of `bad2cad` | met |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.70% and 99.58% of branches (RTL of `9fc87e0`, bench of `f2aeebb`) | sign-off `coverage`, CI of `bad2cad` | met |

Open items with their figures stand in `signoff/pending`.

## What is open

- **The layout of the current flow:** the partition with its SRAM rows 1.89 um apart has reached
  its global route stage (`jrx_link-clean-13`: setup +0.055 ns, hold -0.008 ns at fast,
  estimates; its placed GDS has no NW.b1 under sign-off's drc), not routed,
  and the top has not been built on it (record `clean-12`). The rows 0.84 um apart of
  `jrx_link-clean-12` routed clean through two ECO rounds but failed sign-off's NW.b1 in the gap;
  its third ECO round (setup -0.002 ns to mend) was stopped. Until a build of the current flow,
  no layout of the current RTL is clean under the kit's decks.
- **Sign-off's reach:** sign-off 1.6d runs the kit's NWell rules over the whole partition, SRAMs
  included, so NW.b and NW.b1 between the SRAM rows are now sign-off's; whether it judges M2.b
  between the SRAMs' own metal has not been tested. At the top it has not been run. Its antenna
  check reads the SRAMs' views, which give their inputs a gate area and no wire, so
  `link-antenna-strict` and `top-antenna-strict` stand in (rows with reasons starting 'tool:' in
  `signoff/pending`), with `check-top-macro-edges` for the partitions' edges at the top.
  `check-macro-edges` missed NW.b1 between rows 0.84 um apart, and counts no marker within 2 um of
  a band's cut, where the cut leaves slivers.
- **One `make signoff` from a clean checkout** has not been run on `1963b1c`. Run `clean-11` built
  every stage in order in the working folder, each from the database of the one before, and went
  back to the top's ECO once after the change of `1963b1c` (record `clean-11`).
- **Trunks off their layers:** 18 pieces of 39 trunk nets over 25 um lie on Metal4 in clean-11, up
  to 353 um (9 pieces on release 1.3), after three attempts (`jrx-route-7`, `jrx-route-8`). The
  trunk stage (`flow/jrx/trunk_route.tcl`, `make top-trunk`, then `TOP_ROUTE_INPUT=6_3_trunk`)
  routes them on Metal5 and TopMetal1, but the detailed router drops the plain wires of the special
  nets that hold them, so the default flow leaves it out. The script stays in the tree, outside the
  default build and CI; its last run was at `f6c73da` (`jrx-route-8t`).
- **Slew at the partition pins:** the bound of 1.00, 0.75 and 0.50 ns is not met on any layout
  (1.748 ns at slow on clean-11, 29 of 828 pins over) and is not a pin limit of the model (R24,
  `jrx-bound-1`).
- **Repeaters of the top's global route stage:** its repair leaves some repeaters far outside the
  box of their connections (128 buffers and inverters over 100 um on clean-11's routed top). The
  ECO moves only those on paths with less than 0.2 ns of setup slack (`1963b1c`).
- **Stricter antenna deck:** three gates above a ratio of 220 on release 1.3's GDS, all inside the
  kit's 256x16 SRAMs of `u_link2`, whose view gives their inputs a gate area and no diode area, and
  three nets above it on clean-11 (see above). On the routed partition of clean-12, with the SRAM
  input diodes, no net was above 200; the top has not been read on a partition with them.
- **Partition timing model:** release 1.3's model overstated setup slack at the partition's pins by
  up to 0.670 ns at slow. `make compare-model-flat` has not been run on clean-11, whose views carry
  the flow's derated tables (R25). Flat timing is the judge of the top.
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
| `make top-antenna-strict`, `make link-antenna-strict` | each level's GDS read with the kit's antenna deck made stricter, items listed by ratio; fails above 220 (`antenna-strict-bad` is its broken input) |
| `make check-macro-edges`, `make check-top-macro-edges` | the kit's DRC decks, main and extra rules, on bands of 6 um along the partition's SRAM edges and the top's partition edges, cut out of the GDS; `check-macro-edges-bad` lowers lane a's SRAM row onto lane b's |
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
