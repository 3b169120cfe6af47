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

RTL freeze is declared at commit `ecaf8f2` (MAP_SOURCES = 16). Later RTL changes need a reason from a
report, a review or a failing test, and the four made since are given below (S1 in commit `91b3d8e`). The outlines are fixed with it:

| level | outline | die_area_um2 |
|---|---|---|
| `jrx_link` | 1,411.2 x 823.2 um rectangle | 1,161,699.84 |
| `jrx` | L of six vertices in a 4,265.6 x 2,902.4 um box, notched at the north-east | 12,380,477.44 as a box (6.185 mm2 inside the L) |

Four RTL changes have been made after the freeze. The first is for setup at sign-off (review item S1). At the partition,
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

The third (commit `591bedd`, review rows F1 to F3) mends three faults of the lane receive path that a
top-level simulation showed against the specification. A code outside the 8b/10b table with a control
character's 6b block was taken as a control character, so a corrupted frame-end octet could be undone
as an /F/ with a clear error marker. The slot stage, which looks two words ahead of the lane's state
machine, missed an /R/ that came within two words of the fourth /K/, so an ILAS after one or two words
of /K/ failed. Disparity and not-in-table errors were counted one to two words past each change of lane
state. The decoder now flags no control character outside the table, the state machine tells the slot
stage whether the word after its next one is taken in CGS, and the errors are counted on the aligned
word in the state it is processed in. Ports, registers and latencies are unchanged. The bench runs
`lane_faults`, `resets`, `offsets` and `ilas_fail` test the three faults and fail on the RTL before the
mend (record `lane-receive-tests`).

The fourth (commit `9fc87e0`, review row F2) mends a hang in the same slot stage. A lane that took an
/R/ in CGS and went back to CGS on four /K/ that ended in the next word, as after an ILAS cut off by a
transmitter restart or a /K/ turned into /R/ by a line error, never took another /R/, so its link never
came up again. The hold on a taken /R/ now ends when that /R/ reaches the state machine. The `offsets`
and `resets` runs send such cut-off ILAS on released and unreleased links and with the enable bit at 0,
and fail on the RTL before the mend.

## Targets and results

Release 1.3 is commit `9507e5e`. Both levels were built by one `make signoff` from a clean
checkout of `6e37c15`, with nothing held, continued or rebuilt by hand (record `clean-5`); commit
`9507e5e` adds only that run's records, pictures and sign-off figures. `signoff run --release`
gives **SIGNOFF PASS** on both levels, with the locked limits compared (record `release-4`):

- `jrx_link`, run `jrx_link-clean-5`;
- `jrx`, run `jrx-clean-5`, on that partition's final views.

Release 1.3's layout was signed off at both levels, but its RTL carries the lane receive faults that
commits `591bedd` and `9fc87e0` mend (F1 to F3 above). **No layout of the current RTL is signed off**:
the partition of record `clean-9` fails sign-off on two register outputs over their capacitance limit,
and the top has no complete sign-off on it (see below). Release 1.3 replaces release 1.2 (`28000c7`, databases
of clone a of clean checkout 3), release 1.1 (`a249ad1`) and release 1.0 (`e80e95a`). Two flow
changes came with it:

- The partition's tree stage balances the gated branches and the earliest registers after the
  tree builder. The partition's own register window at slow fell from 0.569 ns (release 1.2) to
  0.313 ns on sign-off's extraction, and the all-flop skew from 0.593 to 0.341 ns (record
  `jrx_link-tree-1`, review row R18).
- The top's global route stage repairs its last fresh routes. It now ends 13 ps short of setup on
  its estimate, where it ended 1.2 to 1.9 ns short, and sign-off's extraction of the detailed
  route reads -0.099 ns, where it read -0.558 ns (record `jrx-groute-1`, review row R19).

The release carries one miss of the project's own checks: clock trunk pieces off Metal5 and
TopMetal1, after three attempts. That miss is listed under open items and in `signoff/pending`.

Figures of the release:

- `jrx_link`: setup +0.074 ns and hold +0.061 ns on extracted parasitics, 46.41 mW, IR drop 0.097%.
- `jrx`: setup +0.134 ns and hold +0.044 ns, 228.13 mW, IR drop 0.82%.
- Flat timing over both levels passes in both modes at both corners, with every ring hop and
  partition port.
- All-flop skew is 0.341 ns at slow against 0.6 ns.
- 9 pieces of the clock trunks run off their layers.
- The stricter antenna deck finds three gates above its ratio in the release GDS, worst 271.4,
  all inside the kit's 256x16 SRAMs of `u_link2`.
- The partition's Liberty model is optimistic against flat timing at its pins, by up to 0.670 ns
  of setup slack at slow (`make compare-model-flat` on the release databases).
- `make handoff` wrote the 22 hand-off views from the release databases.

### The current RTL in layout: run clean-9, not signed off

The partition was built from synthesis on the RTL of `9fc87e0` (record `clean-9`). Its routing stage
left 38 markers, and two ECO rounds ended with 0 markers, no antenna net and no open net. Each ECO
round takes the wires off every net and routes the partition again from a fresh global route,
because a new session's pin access does not match the wires of the routed database (review row R33).
Sign-off of the second round's final database passes every check but one:

| figure | `jrx_link-clean-9` |
|---|---|
| setup, extracted, slow | +0.056 ns |
| hold, extracted, fast | +0.025 ns |
| capacitance | 2 pins over: 378.9 and 343.1 fF against 300 (`u_regs/g_expect[4].u_expect/value[0]` and `value[5]`) |
| power, IR drop | 47.16 mW, 0.110% |
| all-flop skew, clock slew | 0.412 ns at slow, 68 ps |
| DRC, LVS, antenna, routing | clean |
| verdict | SIGNOFF FAIL (electrical), 29 checks passed |

The two nets cross the SRAM stack and carried 0.13 and 0.14 pF on the extraction that the second
round read. Its fresh routes made them longer, so the flow now runs a third round on the second's
extraction (`mk/flow_link_backend.mk`), which writes its input unchanged when it finds nothing to
mend. Its first run stopped on a held driver (RSZ-3003), which the ECO now releases for the
insertion. The run with that mend put strong drivers on both nets, and its fresh detailed route then
held 4 Metal2 spacing markers beside a clock net of lane a from its 20th pass through its 60th of 64,
with passes of up to about 90 minutes; it had not finished when this README was written (record
`clean-9`).

At the top, the first global route now ends with 0 overflowed edges (record `jrx-groute-2`, review
row R32): pad chains longer than the way to their feed are laid in lanes across their tap, and clock
nets that drive buffers may use Metal4 as well as Metal5 and TopMetal1. A trial through the routing
stage on the partition's tree-stage views ended with 0 markers and 5 antenna nets for the ECO. On the
partition's final views of its second round, the top routed with 0 markers, but the ECO's tap trim
read an all-register skew of 1.105 ns at slow (limit 0.6 ns) and found no move that lowered it. That
top went through both ECO rounds to GDS, and its sign-off run, stopped before DRC because the
partition's views will change, had failed only on setup at one endpoint (-0.242 ns, `phy_lane2[18]`
to `u_link1/phy_a[18]`). The causes were traced on its final database (record `jrx-skew-1`): 39
strip registers of `u_link2` stood in the edge band under its channel, where the legalization had put
them after the band clearing, and their clock branch was routed round `u_link2` (0.4 ns late); the
top's own clusters came out -0.19 to +0.43 ns from the tree stage's estimate; and the input net of
`u_link1/phy_a[18]` was routed round `u_link1` (945.6 fF) from a crowded band. Commit `07ca4a7` clears
the bands again after the legalization and trims the top's cluster taps in the ECO. On the second
round's views its trials reached the end of the global route stage (no band tap, 0 overflowed edges,
setup -0.018 ns on the estimate); no routed top of it exists yet. The top has not been through flat
timing, its own checks or a complete sign-off on the current RTL.

### After release 1.3: repeatable runs and partition views, not yet signed off

Two clean checkouts of `3772830` at two paths, run side by side (record `clean-6`), gave the same
md5 at all 24 stage databases of both levels, from synthesis to the top's first ECO round. Before,
the partition's tree stage gave four databases in eight runs of one placement, since
`optimize_mirroring` depended on what its session had run (record `repeat-1`); the flow no longer
runs it, and `make signoff` lists every stage database's md5 with the md5 of its DEF and guides in
`build/stage_md5.txt`. The same commit brought:

- the partition's ECO repairing slew, capacitance and fanout on sign-off's extraction, nets across
  the SRAM stack included, and failing on any it leaves (review row R22);
- antenna figures on all 205 signal pins of the partition's abstracts (R23);
- a slew bound at the partition pins of 1.00, 0.75 and 0.50 ns, with `make check-partition-slew`
  (R24, not yet met and not yet a pin limit, record `jrx-bound-1`);
- a partition timing model with derated input checks as tables over input slew, compared with flat
  timing against bars of +0.020 and -0.150 ns by `make compare-model-flat` (R25), and
  `make compare-top-model-flat` for the top's hand-off model (R26, with its fix in `f36cd5c`);
- the tap trim timing the nets it rewires on parasitics of their own, and the ECO failing on
  STA-1651 (R27);
- a report of the clock trunks' guides after every global-route step (R28).

Neither run signed off. The partition failed on hold at fast at 10 of 98 outputs (-0.036 ns func,
-0.097 ns shift) and on one register's clock slew (238 ps at typ); both causes are fixed in the flow
after the runs (R29) but not yet run clean. The top's first ECO round stopped on 6 markers of a
signal routed on TopMetal1 (R31), and a clock branch along the south edge was routed up TopMetal1
and back, leaving 39 strip registers 0.6 ns late (R30). Release 1.3 stays the signed-off release.

The first clean run of the session before, of `5e6dea3` (record `clean-4`), stopped in the top's ECO on a
pin without an access point (DRT-1231). The fix came after release 1.3's commit (review row R20).
The earlier signed-off runs are kept in `runs/`. The table names the run of every figure. The coverage and
mutant figures are of the current RTL and bench; every layout figure is of release 1.3's runs, whose RTL
predates the lane receive mend.

| target | limit | measured | run | state |
|---|---|---|---|---|
| Sustained throughput | 256 bits/cycle | 256 | sign-off `bench`, both levels | met |
| Release to sample output, equal on all lanes | 8 cycles | 7 on every lane, RTL and final netlists | `make check-latency` on jrx-clean-5 | met |
| Release strobe: one register to every partition input, buffers only | structure | one register, 0 to 2 buffer stages | `make check-strobe` on jrx-clean-5 | met |
| Scan shift through every chain | pass | 20 chains at the top and 4 in the partition, 1,990 shift cycles; all 12,666 and 2,568 flip-flops on the chains | `make check-scan` on jrx-clean-5 | met |
| No unknown control output after reset | pass | pass on the RTL and the final netlists | `make check-xprop` on jrx-clean-5 | met |
| Mutants caught | 26 of 30, and 14 of 20 in control | jrx_link 27 and 18, jrx 29 and 18 (RTL of `9fc87e0`, bench of `f2aeebb`) | sign-off `mutants`, CI of `bad2cad` | met |
| Coverage | 90% of lines and branches | 100% of lines at both levels, 99.70% and 99.58% of branches (RTL of `9fc87e0`, bench of `f2aeebb`) | sign-off `coverage`, CI of `bad2cad` | met |
| Gate-level simulation, all runs, four starts | pass | pass on both levels' final netlists | sign-off `gatesim`, clean-5 | met |
| Partition utilization | 52% | 54.1% placed (within 3 points) | `make check-utilization` on jrx_link-clean-5 | met |
| Partition setup, extracted, slow corner | >= 0 | +0.074 ns (-0.659 ns before S1 and S2) | jrx_link-clean-5 | met |
| Partition hold, extracted, fast corner | >= 0 | +0.061 ns | jrx_link-clean-5 | met |
| Partition slew and capacitance | Liberty limits | none over | jrx_link-clean-5 | met |
| Partition clock slew | 150 ps at the typical corner | within the limit at every register (sign-off `clocks`) | jrx_link-clean-5 | met |
| Partition DRC, LVS, antenna, routing, IR | clean, 1.5% | clean; IR 0.097% | jrx_link-clean-5 | met |
| Partition power on the sustained workload | figure | 46.41 mW | jrx_link-clean-5 | reported |
| Top setup, extracted, slow corner | >= 0 | +0.134 ns (-1.486 ns before S1) | jrx-clean-5 (jrx-route-6) | met |
| Top hold, extracted, fast corner | >= 0 | +0.044 ns | jrx-clean-5 | met |
| Top slew and capacitance | Liberty limits | none over | jrx-clean-5 | met |
| Top antenna | clean | none over at sign-off (110 nets before S1) | jrx-clean-5 | met at sign-off |
| Top antenna, stricter deck | ratio 220 | three gates above 220, all inside the kit's 256x16 SRAMs of `u_link2`: 271.4 at (501.17, 523.83) um, 249.8 and 228.1 (five on jrx-clean-3e, worst 1,572.9 on a scan input gate) | the commands of `make top-antenna-strict` on the GDS of jrx-clean-5 | open |
| Top power on the sustained workload | figure | 228.13 mW, with 46.41 mW for each partition from its own run | jrx-clean-5 | reported |
| Top DRC, LVS, routing, IR | clean, 1.5% | clean; IR 0.82% | jrx-clean-5 | met |
| Flat timing over both levels, every ring hop and partition port | >= 0 | setup +0.062 ns func/slow, hold +0.044 ns shift/fast and +0.061 ns func/fast; every ring hop and port met | `make check-flat-timing` on jrx-clean-5 | met |
| Partition model against flat timing at its pins | reported | model optimistic by up to 0.670 ns setup (func/slow, `u_link3/phy_b[0]`) and 0.127 ns hold (func/fast, `u_link2/phy_b[0]`) (0.607 and 0.287 ns on release 1.2); causes in `jrx_link-model-1` | `make compare-model-flat` on the databases of release 1.3 (`release-4`) | reported; open |
| Hold buffers | < 10% of cell area | jrx_link 2.88%, jrx 0.14% | `make check-hold-share` on jrx-clean-5 | met |
| Insertion delay | 5.1 ns | 4.109 ns slow, 1.878 ns fast, routed | `make check-clock-tree` on jrx-clean-5 | met |
| Skew between partition taps | 150 ps | 35 ps slow, 69 ps fast, routed | `make check-clock-tree` on jrx-clean-5 | met |
| Skew over all flops | 0.6 ns | 0.341 ns slow, 0.302 ns fast, routed (0.593 ns on jrx-clean-3e; 0.604 ns on clone b's layout and on jrx-clean-4c) | `make check-clock-tree` on jrx-clean-5 | met |
| Clock trunks on Metal5 and TopMetal1 | layers | 9 trunk pieces over 25 um off those layers: eight on Metal4 (up to 401 um), one on Metal2 (11 on jrx-clean-3e) | `make check-layers` on jrx-clean-5 | missed after three attempts; open |
| Plain channels, TopMetal2 spacing | 40 um; 5 um | 39.84 um; 0 places | `make check-channels`, `make check-tm2-spacing` on jrx-clean-5 | met |
| Top cell count | about 14,000 | 14,409 synthesized with S2 | sign-off `size`, jrx-clean-5 | as estimated |
| Partition cell count | about 15,000 | 15,356 synthesized with S2 | sign-off `size`, jrx_link-clean-5 | as estimated |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed:

- Specification and documents: the specification, the interface (every port and register, with the
  outcome of every collision), the review table and the integration notes.
- The lane receive faults F1 to F3, mended in the RTL (`591bedd`, `9fc87e0`) and tested by the bench, which
  fails on the RTL before the mend.
- Models and RTL: the protocol models (`make model`) and the whole RTL at full size, with four changes
  after the freeze (S1, S2 and the two lane receive mends).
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
- Layout: both levels SIGNOFF PASS from one `make signoff` of a clean checkout, with the release
  bars and the locked limits (release 1.3, `jrx_link-clean-5`, `jrx-clean-5`; releases 1.2, 1.1
  and 1.0 before it), and flat timing, tap skew, insertion and all-flop skew met (0.341 ns at slow).
- Top ECO: the tap trim aims at the all-register skew on the register windows read flat, with
  two-move plans and dummy loads (review row R16); a net that the marker moves route over the
  antenna rule gets a diode round (review row R17); a buffer that keeps an antenna ratio gets a
  strong buffer inserted before it instead of being sized and moved (review row R15); a cell whose
  pin has no access point is moved along its row and routed again (review row R20, after release
  1.3).
- Partition tree: the gated branches and the earliest registers are balanced after the tree
  builder, which took the partition's register window from 0.569 to 0.313 ns (review row R18).
- Top global route: the last fresh routes are repaired, and the stage ends within 13 ps of setup
  on its estimate (review row R19).
- Hand-off views of both levels (`make handoff`), written from the release databases (records
  `handoff-release-1`, `release-2`, `release-3` and `release-4`), and the project's own checks,
  each refusing its broken input.

Open, with figures in `signoff/pending` where they are targets:

- **Trunks off their layers: 9 pieces on `jrx-clean-5`**, release 1.3: eight on Metal4 (up to
  401 um on `trunk_north_1_net`) and one on Metal2 (11 on `jrx-clean-3e`, 8 on `jrx-clean-3d` and
  `jrx-clean-4c`, 7 on `jrx-clean-3b`). The trunk stage routes them on Metal5 and TopMetal1, but
  the detailed router drops the plain wires of the special nets that hold them, so the flow leaves
  it out by default. Three attempts are recorded (`jrx-route-7`, `jrx-route-8`).
- **Stricter antenna deck:** on the GDS of release 1.3 (`jrx-clean-5`) three gates stand above a
  ratio of 220: 271.4 at (501.17, 523.83) um, 249.8 at (450.17, 528.49) um and 228.1 at
  (461.39, 536.89) um. All three lie inside `u_link2`'s 256x16 SRAMs, whose kit view gives their
  inputs a gate area and no diode area; on earlier GDS files two such gates read 208.5 and 201.4.
  The scan input gate of `u_link2` that read 1,572.9 on release 1.2's GDS (a pin facing the
  row-less channel to `u_link1`, its diodes legalized over 500 um away) is not among them on this
  layout; nothing in the flow changed for it, so it may return on another layout.
- **Partition timing model:** release 1.3's model overstates the setup slack at the partition's
  pins by up to 0.670 ns at slow (`release-4`). The flow now writes derated check tables over input
  slew (R25); on release 1.3's databases the input groups meet the bars where the slew is inside the
  table, and the outputs read up to 0.093 ns optimistic for hold at slow. No signed-off layout is
  built on it yet. Flat timing is the judge of the top.
- **Slew at the partition pins:** the bound is not met on any layout yet (1.670 ns at slow on
  release 1.3) and is not a pin limit of the model (R24, `jrx-bound-1`).
- **Top hand-off model:** `make compare-top-model-flat` fails on phy_lane, sync_n and the scan ports
  (R26).
- **Current RTL not in a signed-off layout (`clean-9`):** the partition fails sign-off on two
  register outputs over 300 fF after its second ECO round; the third round that the flow now runs
  for it has not finished a run. On the second round's views the top's routed all-register skew
  reads 1.105 ns at slow against 0.6 ns (`clean-9`), not yet traced, and one input path misses
  setup by 0.242 ns. The top has not been through a complete sign-off, flat timing or its own
  checks on the current RTL. The fixes of the band pads (R30) and the ECO's layer range (R31) have
  not been through a sign-off.
- **Mutant survivors:** five at the partition and three at the top (CI of `bad2cad`), each with its
  reason in `tests/cases/mutants.txt`; the reasons are judged from the RTL, not proven.
- **Review row I1:** a re-arm written while the link is enabled can move the release strobe under
  released lanes. The interface requires the enable bit at 0 for a re-arm; the RTL does not enforce
  it.
- **The top's ECO is more than a touch-up:** the global route now ends within 13 ps on its
  estimate, but sign-off's extraction of the detailed route reads -0.099 ns (-0.120 ns after the
  first round) and the ECO's rounds close it to +0.134 ns (`jrx-clean-5`).
- **Repeatability:** fixed in the flow; two clean runs at two paths gave equal md5 at every stage
  (`clean-6`). OpenROAD writes one bit of some records differently after `repair_antennas` in some
  runs, with the same DEF and guides (`repeat-1`); the stage list gives both md5s for that reason.
- **Earlier faults of clean runs**, all fixed:
  - `jrx_link-clean-1` (clean clone of `87c5855`): the partition's sign-off failed on setup,
    -0.627 ns; the ECO now holds the nets across the SRAM stack and runs two rounds (review row
    R12).
  - `jrx_link-clean-2` (clean clone of `0f75f81`): the detailed route left net8988 open with no
    marker on it; the routing stage and each ECO round now look for open nets by extraction
    (review row R13). The top's grid stage stopped on a short VDD pin of the partition's abstract
    (review row R14, `4b17288`).
  - Clean checkout 3 (`f5b5621`): the top's ECO stopped on a buffer sized for the antenna rule and
    moved by legalization (review row R15).
  - Clean checkout 4 (`5e6dea3`): the top's ECO stopped on a pin without an access point
    (DRT-1231) on a buffer it had inserted, in every session (review row R20).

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
