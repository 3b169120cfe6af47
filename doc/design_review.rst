=============
Design review
=============

The plan's review before any design work read only the requirements and the plan, worked concrete
cases through it step by step and kept only faults that a failing case could show (DR1 to DR11). The
later cases (C1 to C5) came from a second reading of the plan as it stood after those fixes, M1 to M3
from the protocol models of the link bring-up (notes in Link bring-up protocol models), L1 from the
partition's routing runs, S1 from the sign-off runs, I1 from checking the interface document
against the RTL and F1 to F3 from a top-level simulation of the lane receive path against the
specification. Every fix except that of I1 is part of the specification and the RTL.

The states are those of the RTL as it stands. All twelve bench runs pass on it (``signoff run
signoff/jrx.toml --only design,bench``), and ``make model`` finds no error in either model. The bench
runs on the final netlists passed in the sign-off of the release runs, jrx_link-clean-3b and
jrx-clean-3d (``gatesim``, record release-2), jrx_link-clean-3a and jrx-clean-3e (record release-3), and
jrx_link-clean-5 and jrx-clean-5 (record clean-5). Layout figures are from the named runs.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 21 24 14

   * - Id
     - Case
     - Severity
     - Fix
     - State
     - Covered by
   * - DR1
     - During code-group sync every symbol is /K/, so the comma matches at four offsets 10 bits apart.
       Locking any one of them puts the /R/ in slot 1, 2 or 3 in three bring-ups of four, so multiframes
       straddle buffer words and the ILAS octets are read one slot off.
     - high
     - Lock only the offset modulo 10 during code-group sync and choose the slot at the first /R/ so
       that it lands in octet 0. A later /R/ or /A/ out of place is flagged.
     - Fixed. offsets passes, and lane_faults flags an extra /R/ and /A/ in the ILAS.
     - offsets, lane_faults
   * - DR2
     - At P = 256 with lane 7 a few cycles behind lane 0, a check of the write address modulo P at the
       strobe passes both lanes although lane 7 reads the previous multiframe.
     - high
     - Count each lane's gap from the write of word 0 to its first read, require every gap in range on
       one strobe, raise all SYNC~ on one LMFC boundary at start-up, and make a rejoining lane show its
       start-up gap.
     - Fixed. Both runs pass.
     - skew_gap, partial_resync
   * - DR3
     - The register that retimes the reset in each region was a scan cell driving asynchronous resets,
       so shifting a 0 through it cleared the region in mid-shift. A soft reset bit would do the same.
     - high
     - Put the ``test_mode`` bypass after the last retiming register and hold the soft resets off in
       ``test_mode``.
     - Fixed. check-scan passes on run jrx-route-6 (20 chains, 1,945 shift cycles).
     - check-scan
   * - DR4
     - With two lanes swapped on the board, or a transmitter at F = 4, K = 5 against a receiver at F =
       2, K = 10, the ILAS check flags the fault but the lanes are still released as good data.
     - medium
     - A failed check keeps the lane unready, sets a sticky error and makes the link request SYNC~ low.
     - Fixed. ilas_fail passes.
     - ilas_fail
   * - DR5
     - With a threshold of 16 and a burst of 16 errors, the 32-bit counters still read 16 after the
       resync, so a level compare holds SYNC~ low for ever and an edge compare never fires again.
     - medium
     - Compare the threshold with a separate count that is cleared when the lane enters code-group sync.
     - Fixed. error_bursts and lane_faults pass.
     - error_bursts, lane_faults
   * - DR6
     - With 16 sources per output octet chosen by parity, an F = 1 sample split over two lanes at the
       same slot uses two inputs of equal parity and can't fill an output octet pair.
     - medium
     - Candidate groups of whole links (8 per link, 16 per link pair), and the specification lists the
       framings each size supports.
     - Fixed for the built S of 16, where layouts passes. S of 8 and 32 are not simulated, since the
       bench runs the built size only.
     - layouts
   * - DR7
     - With scrambling on, an error in one octet corrupts the next two, whose markers stayed clear.
       Without scrambling, an /F/ restored from a bad octet came out with a clear marker.
     - medium
     - A restored octet takes its source's marker, and with descrambling on each marker is also set on
       the next two octets, across words.
     - Fixed. error_markers passes.
     - error_markers
   * - DR8
     - Offsetting every top tap by the whole partition insertion puts a large top cluster's flops 0.55
       to 0.75 ns after the partition flops, against the 0.6 ns skew limit.
     - medium
     - Offset each top tap by the partition insertion less its own cluster's insertion, and report every
       flop's arrival.
     - Fix in the tree script, target missed. check-clock-tree on run jrx-route-6 gives 0.768 ns over
       all flops at the slow corner (u_link3 lane a to the mapper table) against 0.6, and 0.220 ns
       between taps against 0.150. Open, listed as pending.
     - check-clock-tree
   * - DR9
     - A partition of 1,300 by 950 um needs 22.3 um² per cell at 52% utilization, well above what the
       kit's cells average, so the outline can't reach its utilization.
     - low
     - Keep the 1,300 um width that the SRAM row needs and take the height from synthesis (893.76 um).
     - Superseded by L1. check-utilization passes at 53.9% as placed (run jrx-route-6 with
       jrx_link-route-4).
     - check-utilization
   * - DR10
     - The SRAM hold figure came from the address. DIN needs about 1.0 ns and the address 1.16 to 1.38
       ns at high clock slew, more than one delay cell gives.
     - low
     - Plan two delay cells per write-port and address pin (about 2% of the cell area) and keep the SRAM
       clock slew low.
     - Fixed. check-hold-share passes at 2.21% of the cell area in jrx_link and 4.60% in jrx (run
       jrx-route-6), and the partition meets hold (+0.050 ns, run jrx_link-route-4).
     - check-hold-share
   * - DR11
     - Partition taps branch at the root, so a ring hop loses 5% of both insertions on hold, 300 ps at
       3.0 ns, where only one side had been counted. Two insertion figures were also in use.
     - low
     - One insertion figure (3.0 ns) and a hold budget of 10% of the uncommon insertion plus tap skew
       plus uncertainty, about 0.5 ns.
     - Fixed for the ring. check-flat-timing on run jrx-route-6 passes every ring hop and partition port
       in both modes and corners (worst ring hold 0.692 ns). The check fails as a whole on the setup of
       S1 (-1.485 ns) and on hold at shift/fast at scan_in[17] (-0.032 ns).
     - check-flat-timing
   * - C1
     - At P = 32 one link fails its ILAS at start-up. While it re-initializes the other lanes' gaps keep
       growing, so no start-up check ever passes and no link is released.
     - high
     - Until a start-up decision passes, restart all enabled links together on any sync request, gap
       error or write to RBD, K or F.
     - Fixed. ilas_fail passes.
     - ilas_fail
   * - C2
     - A link whose PHY word boundary moved across a resync shows a gap one word different and is
       refused, although its latency is right.
     - medium
     - Accept a rejoin gap within one word of the start-up gap, and keep one spare word at both start-up
       limits (gap 2 to P-2).
     - Fixed. partial_resync accepts a relock one word later at the same latency, and framing does so at
       P = 256.
     - partial_resync, framing
   * - C3
     - Depending on the edge to which the gap was counted, the upper limit allowed a read and a write of
       one address at the same edge in every cycle.
     - medium
     - Count the gap from SRAM edge to SRAM edge.
     - Fixed. skew_gap refuses gaps P and P-1.
     - skew_gap
   * - C4
     - A link soft reset through asynchronous reset pins changes running logic on reset-to-output arcs
       that timing does not check.
     - medium
     - Apply the soft reset synchronously at the D inputs, with the affected clock gates held open.
     - Fixed. Both runs pass.
     - resets, partial_resync
   * - C5
     - At F = 1, K = 20 (P = 5) the round trip from ``stat_ready`` to ``rel_enable`` is longer than the
       multiframe, so the release can't be decided in time.
     - medium
     - The top measures each lane's gap from the time it captures ``stat_ready`` and the LMFC, and
       releases on a later strobe that all lanes share.
     - Fixed. framing starts up at P = 5, and ilas_fail passes.
     - framing, ilas_fail
   * - M1
     - A restart written a few cycles before the lanes write word 0 finds word 0 already sent. At P = 5
       and RBD = 3, SYNC~ is low for its minimum of 6 cycles and rises again, the cancelled word 0 is
       written after the rise and captured with a gap of 5, and the start-up is refused on healthy
       links. With other skews it is accepted on cancelled data.
     - high
     - Count a capture only on a ``stat_ready`` rise at least 4P cycles after the link's SYNC~ rose,
       with the SYNC~ round trip at most 4P + L - 3 cycles (integration notes), and treat a falling
       ``stat_ready`` of a captured or released lane as a sync request.
     - Fixed. make model finds no error in the release model (4,720,056 states), and offsets passes.
     - release model (make model), offsets
   * - M2
     - A transmitter that restarts on its own sends four /K/, and its lane drops ``stat_ready`` without
       ``stat_sync_req``, so the link keeps ``rel_enable``. At P = 5 and RBD = 1 the lane relocks two
       words later and is released again at a gap of 1 against a reference of 3, with no gap error.
     - high
     - A falling ``stat_ready`` of a captured or released lane counts as a sync request from its link,
       so the link loses ``rel_enable`` and rejoins through the gap check.
     - Fixed. make model finds no error in either model, and partial_resync passes.
     - message and release models (make model), partial_resync
   * - M3
     - Between an accepted start-up decision and the strobe that releases it, a lane is neither released
       nor waiting for a capture, so a falling ``stat_ready`` rule that looks only at released lanes
       misses a fall in that window.
     - medium
     - Keep each lane's capture bit until its link's SYNC~ falls, so the rule covers the window.
     - Fixed. make model finds no error in the message model (33,015,516 states).
     - message model (make model)
   * - L1
     - At 1,300.32 um wide the partition's end corridors are 52 um, and the 476 nets between the bands
       need nearly every upright track there. Detailed routing stood at 1,984 markers after four rounds.
     - medium
     - Widen the partition to 1,411.2 um (end corridors of 107 um) and lower it to 823.2 um, which keeps
       the area and the 52% utilization. This departs from the width kept in DR9.
     - Fixed. Run jrx_link-route-2b routed the new outline to 0 markers, runs jrx_link-route-3 and
       jrx_link-route-4 pass DRC and LVS, and check-utilization passes.
     - runs jrx_link-route-2b to jrx_link-route-4, check-utilization
   * - S1
     - Setup on extracted parasitics at the slow corner fails on both register read paths. In the
       partition (run jrx_link-route-4) the path from ``u_regs/read_index`` through the read multiplexer
       to ``u_ring/ring_out_data`` spans both lane bands and detours through the SRAM stack's corridors
       (-0.659 ns, 35 endpoints). In the top (run jrx-route-6) the read address in ``u_top_regs`` fans
       out through buffer trees to gap, gap_ref and status sources across the regions and on to
       ``resp_data`` (-1.486 ns, 146 endpoints).
     - high
     - Register one partial read word per register group and lane band, and per source group in the top,
       and OR the partial words into the response register in the next cycle. Responses from a link take
       22 cycles and from the corner registers 10, one more than before. Writes, W1C clears and counter
       snapshots keep their cycle.
     - RTL changed, setup not confirmed. Every bench run checks the new latencies of the interface and
       passes on the RTL. No routed run or gate-level run of the changed RTL is in the repository yet.
       The last figures (-0.659 ns in jrx_link-route-4, -1.486 ns in jrx-route-6) come from before the
       change.
     - every bench run at both levels, setup in the next routed runs
   * - S2
     - With S1 the partial read words of both lanes were registered in ``u_regs``, which sits in the north
       band, so every bit of lane b's status, counters, snapshots and ILAS capture (about 260 nets)
       still crossed the SRAM stack's corridors to reach them. Global routing overflowed there for the
       first time since the outline was widened (3 to 382 edges), and the detailed router stood at
       3,216 markers after five passes (run jrx_link-route-5).
     - high
     - Move each lane's snapshots, read selects and partial read word into a module of its own,
       ``jrx_lane_regs`` (``u_regs_a``, ``u_regs_b``), which the flow places in the lane's band by name.
       Only the 16-bit partial word and the ring node's access signals cross the stack. The register map,
       the latencies of S1 and the ports are unchanged.
     - RTL changed. Bench and coverage pass at both levels. The mutants in the new module's snapshot
       logic survived at first, since no run counted 65,536 errors on one counter, and error_bursts now
       checks non-zero snapshots (mutants 26 of 30 and 29 of 30). Global routing no longer overflows
       (0 edges, setup -0.018 ns at global route). The configuration registers then packed the
       north mouth of the middle corridor, so the flow places them in the south band. The detailed
       route had not reached 0 markers on S2 when this table was last updated (run
       jrx_link-route-6).
     - every bench run at both levels, error_bursts, jrx_link-route-6
   * - I1
     - With P = 16, RBD = 10 and every lane released at a gap of 8, a SYSREF edge comes 8 cycles out of
       phase and sets the phase error. The host writes the re-arm bit with the enable bit at 1 (top
       CONTROL 0x0FF5), which the register map allowed. The next SYSREF edge loads the LMFC 8 cycles
       late, the strobe moves with it and every released read address returns to 0 at the moved strobe,
       so every gap becomes 16 = P and each lane reads and writes one SRAM address at one edge.
       smp_valid stays high, no status bit is set (STATUS bit 0 stays set through a re-arm), and every
       later rejoin is refused against the old reference gaps.
     - medium
     - No RTL change, since the RTL is frozen. The interface requires the re-arm to be written with the
       enable bit at 0, as the bench does when it reframes, and states the outcome otherwise. A fix in
       the RTL would restart all links on an LMFC load while enabled and show the armed state in STATUS.
     - Open in the RTL. The rule and the outcome stand in the interface (Collisions and ordering,
       SYSREF).
     - none. No run loads the LMFC while the enable bit is 1, and framing re-arms with it at 0.
   * - F1
     - A corrupted symbol 110000 1000 (K28.7's 6b block with the 4b block of the other disparity) in a
       frame-end octet leaves as the previous frame's last octet with a clear marker, as an /F/ would.
       The decoder set its control flag for any code with a control character's 6b block, in the
       table or not.
     - high
     - A code that is not in the table is never a control character (``591bedd``).
     - Fixed. lane_faults sends fourteen such codes at every octet and in the ILAS and fails on the
       RTL before the fix.
     - lane_faults
   * - F2
     - A transmitter restart from DATA with one or two words of /K/ before the /R/ fails the ILAS. The
       slot stage looks two words ahead of the state machine and took the /R/ only while the state
       machine was already in CGS, so it missed the first /R/. An ILAS cut off by four /K/ right after
       its /R/ word left the lane in CGS for good, since the slot stage held its taken /R/ as long as
       it stayed armed.
     - high
     - The state machine tells the slot stage whether the word after its next one is taken in CGS, and
       the hold on a taken /R/ ends when that /R/ reaches the state machine (``591bedd``, ``9fc87e0``).
     - Fixed. resets and offsets restart lanes at four symbol slots with one, two and three words of
       /K/, and with an ILAS cut off after its /R/ word, on released and unreleased links and with the
       enable bit at 0. They fail on the RTL before each fix.
     - resets, offsets
   * - F3
     - After a failed ILAS a not-in-table symbol in the first data words is counted. Disparity and
       not-in-table errors were counted on the decoded word two words ahead of the state of the word
       that gated them.
     - medium
     - Errors are counted on the aligned word with the state it is processed in, and words decoded
       during a soft reset carry no errors (``591bedd``).
     - Fixed. ilas_fail counts errors at the ILAS end and in the first two data words at four slots,
       and fails on the RTL before the fix.
     - ilas_fail, resets
   * - R1
     - The partition's lane b outputs miss their budget by 0.532 ns (run jrx_link-route-4): the path
       from ``u_read_b``'s register to the pin runs 1,200 um, and the port budgets had been set before
       any flat figure existed.
     - medium
     - Port registers go to the row next to their pins (lane data and error registers stay beside
       their SRAM), and each port budget is split from the flat timing of the worst path through it
       (Partition ports in the specification).
     - Placed and globally routed on the old RTL: lane b output slack +0.217 ns at global route
       (-1.829 ns before). Not routed on S1.
     - jrx_link-route-5 (global route only)
   * - R2
     - OpenROAD's abstract of the partition carries no antenna values, so top nets into partition
       inputs can break the antenna rule in the GDS while the flow's check passes; the top's final
       database had 110 antenna nets (run jrx-route-6).
     - medium
     - A diode beside every partition input and every gate that a partition output drives before
       global routing, repair on the guides, and diode rounds after the detailed route that fail the
       stage on any net left.
     - On the jrx-route-6 placement: 0 antenna nets at sign-off's antenna check; the stricter deck
       finds 5 gates over 200 inside u_link1 and u_link2. Not yet on a database with S1.
     - jrx-route-7 (trial on the jrx-route-6 databases)
   * - R3
     - The top's tree was balanced at its taps only, against a stated partition insertion written
       into rewritten Liberty, so the east cluster's registers arrived 0.77 ns after u_link3's lane a
       registers (all-flop skew 0.768 ns against 0.6, run jrx-route-6).
     - high
     - The tree reads only the partition's final views and balances each cluster tap so that its
       registers sit in the middle of the partitions' register window (the views' minimum and maximum
       clock tree path), with the partition taps trimmed at slow and fast together.
     - Placement estimate: all-flop skew 0.424 ns slow and 0.291 ns fast, tap skew 35 and 44 ps. Not
       yet measured on a routed top.
     - ``make top-tree`` (jrx-route-7); routed in the next run
   * - R4
     - Repeaters placed by length at the tree stage on nets that go round a partition land in the
       band in front of the partition's PHY edge, and their routes cross the partition: the detailed
       router stalled at 560 to 730 shorts in five trials (run jrx-route-7).
     - high
     - No length repeaters at the tree stage, cells stranded in the bands go back beside their pins
       at placement, and a fresh global route follows the last incremental pass.
     - No signal net has a TopMetal1 guide; global route -0.064 ns setup, +0.151 ns hold. The
       detailed route of that run was not finished in the session.
     - jrx-route-7
   * - R5
     - The partition's tree stage gives each clock buffer a band by its name when it lies in neither
       band. The tree builder's own buffers match neither lane's name, so those over the SRAM stack's
       keep-out that drive lane b went to the north band, up to 305 um away. The partition's
       registers' clock arrivals then spread over 1.03 ns at the slow corner, its tree-stage view
       over 0.707 ns, and the top's all-flop skew could not meet 0.6 ns (0.741 ns estimate, run
       jrx-route-8); setup at global route read -0.525 ns.
     - high
     - A clock buffer outside both bands joins the nearer band (``flow/jrx_link/cts_fences.tcl``).
     - On the same placement: spread 0.63 ns, view window 0.399 ns, global route -0.193 ns setup and
       +0.080 ns hold, and the top's tree estimate 433 ps all-flop skew at slow and 328 ps at fast.
     - jrx_link-route-7, ``make top-tree``
   * - R6
     - The partition's tree builder puts a clock buffer between its loads and its driver, so some
       buffers that drive only registers of one band sat in the other band or over the SRAM stack;
       the registers behind them saw a long clock wire, 216 ps of clock slew at the typical corner at
       ``u_read_b/released`` against 150 ps (sign-off of jrx_link-route-7).
     - medium
     - Before the bands are given, every clock buffer whose loads all lie on one side of the stack
       goes to the middle of its loads, in rounds so that a parent follows its children
       (``link_clock_to_loads`` in ``flow/jrx_link/cts_fences.tcl``).
     - Fixed: 1 of 15 such buffers left across the stack; sign-off's clock checks pass
       (jrx_link-route-8).
     - jrx_link-route-8
   * - R7
     - The partition's placement stage sends a cell outside both bands to the band its name picks.
       ``buffer_ports`` puts the input buffers at the PHY pins on the south edge, outside the bands,
       and by name they join the north band: 42 of 204 port buffers lie across the stack from all
       they connect, and ``phy_a[24]`` runs up across the stack and back to its register beside the
       pin (-0.038 ns at sign-off, jrx_link-route-8).
     - medium
     - The ECO moves each port buffer that lies across the stack from all it connects to the
       middle of its connections, and estimates their nets again from the new placement before
       the timing repair. The nearer-band rule at placement (jrx_link-route-9) cleared the buffers
       too, but that run's ECO stopped three times on an OpenROAD crash (signal 11 in the global
       router's callback), so placement keeps the rule by name.
     - Fixed: 39 buffers moved, 19 hold buffers for the shorter PHY input paths, setup +0.230 ns
       and hold +0.054 ns at sign-off, SIGNOFF PASS (jrx_link-route-10).
     - jrx_link-route-8e, jrx_link-route-9, jrx_link-route-10
   * - R8
     - The top's global-route hold repair used a margin of 0.2 ns on every endpoint, for a gap
       between global route and extraction seen on partition inputs. It put 998 hold buffers on the
       mapper's scan inputs (1,243 endpoints, the worst at +0.087 ns before the repair) in the
       mapper's rows, and setup fell from +0.052 to -1.229 ns by the stage's end (jrx-route-9).
     - high
     - A margin of 0.05 ns on every endpoint and 0.15 ns more as hold uncertainty at the
       partitions' clock pins while the repair runs; setup is repaired again on the fresh routes.
     - Fixed: no hold buffer needed at global route, setup -0.082 ns at the stage's end and +0.035
       ns on sign-off's extraction of the detailed route (jrx-route-10).
     - jrx-route-10, jrx-route-11
   * - R9
     - The top's ECO failed on the routes it made itself. Its electrical repair, started by one
       capacitance violation, also buffered nets that break the fanout limit only through their
       diodes (which sign-off does not count as fanout), and some of the new nets were routed on
       TopMetal1 straight over a partition (25 markers). Two nets kept their Metal2 antenna ratio
       (236 and 610 against 200) through three diode rounds, since the router ran 830 and 680 um of
       Metal2 up to the gate and a diode that joins above Metal2 does not count there. And the
       router of the ECO's session kept two markers at the old pin of a cell that the ECO had moved
       (jrx-route-11).
     - high
     - The repair holds nets that are over the fanout limit by their diodes alone; a gate that
       still breaks the antenna rule after a diode round goes behind a strong buffer (a buffer gate
       is sized to sg13g2_buf_16, another gate gets a sg13g2_buf_8 beside it); markers that the
       diode rounds leave get the marker moves; the ECO's result is checked by a detailed route
       in a session of its own (``flow/jrx/eco_check.tcl``), which fails on any marker.
     - Fixed: the ECO's check reads 0 markers, 0 unrouted and 0 antenna nets, and sign-off passes
       routing, LVS, antenna and electrical (jrx-route-11).
     - jrx-route-11
   * - R10
     - The top's tree balances the partition clock pins on its placement estimate (35 ps apart at
       slow), but the routes added 24 to 131 ps per branch, most on the branch with the longest pad
       chain. Routed tap skew was 126 ps at slow, and with each partition's own register window of
       about 0.56 ns flat, all-flop skew was 0.664 ns against 0.6 (jrx-route-11).
     - medium
     - The top's ECO times the partition clock pins on sign-off's extraction and trims the taps:
       each tap's moves (take off the pad that drives the tap buffer, size it from sg13g2_buf_1 to
       _8, or put a buffer before the tap buffer) are timed alone, and the combination with the
       smallest spread at slow is made, with the spread at fast held within 0.12 ns.
     - Fixed: tap skew 20 ps at slow and 61 ps at fast, all-flop skew 0.581 ns at slow and 0.389 ns
       at fast, insertion 4.348 ns (jrx-route-12).
     - jrx-route-12, ``make check-clock-tree``
   * - R11
     - The ECO's repair estimates the nets it changes from their placement. On the routes of
       jrx-route-12 one round read +0.084 ns on a mapper endpoint where sign-off of its routes found
       -0.030 ns, a sized fanout buffer's nets having come out longer than estimated.
     - medium
     - The top's ECO runs a second round on sign-off's extraction of the first (``7_4_eco``).
     - Fixed: sign-off setup +0.083 ns and hold +0.016 ns, SIGNOFF PASS (jrx-route-12).
     - jrx-route-12
   * - R12
     - From a clean checkout the partition's tree differed by one mirrored cell from the working
       build, and its ECO read +0.135 ns where sign-off found -0.627 ns (jrx_link-clean-1). The
       repair had resized the driver of a net across the SRAM stack; the net was routed again round
       the stack with 396 fF of wire against 139 fF, which the repair's placement estimate did not
       see.
     - high
     - The partition's ECO holds the nets across the SRAM stack and their cells during its repair,
       so that their routes stay as extracted, runs its repair inside an incremental global route
       (a resize outside one stopped OpenROAD with signal 11 in a second round), and runs a second
       round on sign-off's extraction of the first.
     - Open until a clean run passes. On the databases of jrx_link-clean-1 the second round took
       sign-off from -0.627 to -0.091 ns (jrx_link-clean-1r). On the partition of
       jrx_link-clean-2, continued by hand with the fixes, round 1 gave +0.052 ns at sign-off's
       extraction and round 2 SIGNOFF PASS at +0.100 ns and +0.062 ns hold (jrx_link-clean-2c).
       The repair now sizes and swaps pins only (a buffering move stopped round 2 with RSZ-0074).
       Fixed: in both clones of clean checkout 3 the ECO held 270 to 279 nets, its first round
       read +0.125 and +0.134 ns on sign-off's extraction, and the partition passed sign-off.
     - jrx_link-clean-1, jrx_link-clean-1r, jrx_link-clean-2c, jrx_link-clean-3a, jrx_link-clean-3b
   * - R13
     - The partition's routing stage left a net open (net8988, one of its eight loads unreached)
       with no marker on it. Its check finds only nets with no wire, so the open reached the ECO,
       whose input extraction sign-off refused (jrx_link-clean-2).
     - high
     - ``flow/jrx_link/opens.tcl`` lists nets with partial parasitics from an extraction with the
       kit's RCX rules, in a session of its own, after the detailed route and after each ECO round;
       their wires are taken off and routed again, three times at most, and the stage fails on any
       left.
     - Open until a clean run passes. The search lists net8988 on that run's routed database and
       no net on complete ones (jrx_link-clean-1r, and after both ECO rounds of jrx_link-clean-2c);
       its route left no open net, and the continued partition passed sign-off
       (jrx_link-clean-2c). Fixed: in both clones of clean checkout 3 the search ran inside the
       routing stage and after each ECO round, found no open net, and the partition passed
       sign-off.
     - jrx_link-clean-2, jrx_link-clean-2c, jrx_link-clean-3a, jrx_link-clean-3b
   * - R14
     - The partition's abstract carries a short VDD pin on TopMetal1 over its SRAM stack. The top's
       floorplan and grid stages counted it as a strap of the supply pattern, put u_link3 13.44 um
       off u_link2's pattern, and the grid stage stopped (PDN-0233) in the first top built from a
       clean checkout (jrx_link-clean-2). The working build's synthesis had read an older abstract.
     - high
     - Only pins across the partition's whole width set the pattern.
     - Fixed: from the clean clone's synthesis u_link3 goes to 1,466.22 um, 0.000 um off, and the
       grid stage passes (build/topF, commit ``4b17288``).
     - jrx_link-clean-2
   * - R15
     - The top's ECO sizes a buffer whose input net keeps breaking the antenna rule to
       sg13g2_buf_16 and legalizes it again, but only its input net lost its wires. In clone b of
       clean checkout 3 the four buffers' output nets kept their old pin ends: the router reported
       nothing and sign-off's extraction of the first round found them open. In clone a the router
       stopped on the same case (DRT-0206 on the net of a sized wire buffer).
     - high
     - Every signal net of a sized buffer loses its wires and is routed again (``6771311``).
     - Fixed. With ``6771311`` the first round's extraction of clone b has no open net. In clone a
       the router still stopped with DRT-0206 on the output net of a wire buffer that was sized and
       then moved 16.1 um by legalization, three times. Since ``5e09aac`` such a buffer gets a
       sg13g2_buf_16 inserted before it instead, and clone a's ECO routed clean (jrx-clean-3e,
       release 1.2).
     - jrx-clean-3a, jrx-clean-3b, jrx-clean-3e
   * - R16
     - The all-register skew of the release 1.0 run was 0.609 ns at slow against 0.6 ns. Each
       partition's own registers spread over 0.578 ns at slow in the top's context, and the top's
       own registers lie within that window. The ECO's tap trim balanced the partition clock pins
       alone, one move per tap, and left the taps 24 ps apart at their pins.
     - medium
     - Each ECO round reads the register windows of its input database, flat over both levels on
       sign-off's extraction (``clock_window.tcl``). It predicts the all-register skew of each
       combination from the pin arrivals, and a tap takes a plan of two moves in sizes up to
       sg13g2_buf_16 (``a298e98``, ``0470966``). After the plans, dummy loads on the taps' input nets
       give finer steps (``a38fd18``).
     - Met on clone a's layout: 0.593 ns (jrx-clean-3e, release 1.2, 0.574 ns predicted). On clone
       b's layout it was 0.604 ns on jrx-clean-3c and jrx-clean-3d (release 1.1), against 0.596 ns
       predicted, so the margin depends on the layout. The partition's own window (0.573 and
       0.578 ns) leaves the taps about 25 ps. Its cause lies in the partition's tree: lane a's clock
       gate drives a 306 um net to the root of its tree. With the partition's balance stage (R18)
       the all-register skew is 0.341 ns at slow (jrx-clean-5, release 1.3; trim predicted 0.330 ns).
     - jrx-clean-3c, jrx-clean-3d, jrx-clean-3e, jrx-clean-5 (``make check-clock-tree``)
   * - R17
     - The top ECO's marker moves route their nets again with no diode round after them. In the
       first run of the new tap trim they routed ``net2701`` in the mapper over the antenna rule on
       Metal4 (335.75 against 200), and the stage stopped.
     - medium
     - A net that the marker moves leave over the rule gets a diode round, twice at most
       (``e4a8242``).
     - Fixed: jrx-clean-3c and jrx-clean-3d end both rounds with 0 antenna nets.
     - jrx-clean-3c, jrx-clean-3d
   * - R18
     - The partition's registers spread over 0.569 and 0.578 ns at slow on sign-off's extraction
       (0.410 ns on the tree stage's estimate), which left the top's tap trim about 25 ps against the
       all-register skew limit. The tree builder had brought the other branches to lane a's by chains
       of 12 and 15 sg13g2_buf_16, which extraction made 0.12 ns faster, while lane a's clock gate
       (sg13g2_slgcp_1) drove a 312 um net across the SRAM stack that extraction made 0.11 ns slower.
     - medium
     - After the tree builder and the band legalization, a gate whose net reaches 150 um gets a
       sg13g2_buf_16 beside it; a gate that clocks 100 registers or more gets sg13g2_buf_16 ahead of
       its clock pin while the window narrows; the earliest registers get a buffer ahead of them while
       that narrows it by 5 ps or more (``flow/jrx_link/cts_balance.tcl``, ``6e37c15``).
     - Met: window 0.279 ns on the estimate and 0.313 ns on sign-off's extraction
       (jrx_link-clean-5), all-register skew 0.341 ns at slow over both levels (jrx-clean-5), with
       partition setup +0.074 ns and hold +0.061 ns.
     - jrx_link-tree-1, jrx_link-clean-5, jrx-clean-5 (``make check-clock-tree``)
   * - R19
     - The top's global route stage ended 1.2 to 1.9 ns short of setup on its estimate, where its
       repair had left -0.021 ns: the last fresh route, which keeps signals off TopMetal1, took new
       paths that nothing repaired (u_link2's ``scan_out[0]`` at 0.81 pF and 5.1 ns slew, the
       configuration read path at -0.577 ns). Sign-off's extraction of the detailed route read
       -0.558 ns, and the ECO did the closing.
     - medium
     - The electrical and setup repair run once more, incrementally, on the last fresh routes and
       ahead of their diodes (``6e37c15``).
     - Met at global route: the stage ends at -0.013 ns on its estimate (jrx-clean-5; -0.041 ns in
       the trial on jrx-clean-3e's tree database). Sign-off's extraction of the detailed route reads
       -0.099 ns, and the ECO's two rounds take it to +0.134 ns; the ECO still closes about 0.1 to
       0.23 ns.
     - jrx-groute-1, jrx-clean-5
   * - R20
     - The top's ECO inserted a sg13g2_buf_16 before a gate for the antenna rule (R15), and the
       detailed router stopped on its output pin with DRT-1231 (no access point) in every session,
       although pin access reported none missing (clean checkout 4, ``5e6dea3``).
     - high
     - The ECO's routes run with the router's log copied; on DRT-1231 the named cell moves three
       sites along its row, then three the other way, then six, with every other cell locked, and the
       route runs again; any other error or a fourth stop fails the stage (``45a572a``, after release
       1.3).
     - Fixed: the checkout continued with the change routed both ECO rounds to 0 markers and passed
       sign-off (jrx-clean-4c). Release 1.3 (jrx-clean-5) did not meet the case and ran without the
       change.
     - clean-4, jrx-clean-4c
   * - R21
     - A clean ``make signoff`` of ``e8f0105`` on a second machine gave the partition another tree
       database from the same placed database, and its verdict differed. ``optimize_mirroring``
       mirrored 7,858 or 7,859 cells on one database, depending on what the session had run before,
       and after ``repair_antennas`` the database file differs from run to run in one bit of 932
       records while its DEF and guides are equal (record repeat-1).
     - high
     - ``optimize_mirroring`` is left out of the partition's placement and tree stages. ``make
       signoff`` lists every stage database's md5 and the md5 of its DEF and guides
       (``scripts/stage_md5.sh``).
     - Fixed: two clean runs of ``3772830`` at two paths gave the same md5 at all 24 stage databases of both levels (record clean-6). The bit after ``repair_antennas`` did not differ there; the digests stand for it.
     - repeat-1, clean-6
   * - R22
     - On the same rebuild the partition failed sign-off on ``u_regs_a/read_partial[6]``, which drove
       391.8 fF at slow (limit 300 fF) and gave ``u_regs/_606_`` a slew of 2.541 ns. The net crosses
       the SRAM stack, and the partition's ECO kept every such net as routed, so neither round
       repaired it.
     - high
     - The ECO buffers every net over a slew, capacitance or fanout limit on sign-off's extraction at
       its driver, nets across the stack included, and fails when its repair leaves one. The
       rebuild's layout was not at hand, so the detour itself was not traced (on ``jrx_link-clean-5``
       the net runs 330 um straight across the stack).
     - In the flow: in clean-6 both rounds found no such net and left none. Not traced where it arises.
     - clean-6
   * - R23
     - The partition's abstract had no antenna figures, so the top's sign-off left the partition's
       inputs unchecked and the top's antenna repair could not see them.
     - medium
     - Both abstracts carry ANTENNAGATEAREA and ANTENNADIFFAREA on every signal pin, summed from the
       cells and diodes on the pin's net (``flow/jrx_link/lef_antenna.tcl``). ``partition_diodes`` stays,
       since no run without it was made.
     - In the flow: on release 1.3's top with the new abstract, sign-off's antenna item no longer names the partition's inputs as unchecked; clean-6 stopped before the top's sign-off.
     - clean-6
   * - R24
     - Nothing bounded the slew at the partition pins: up to 1.67 ns at slow on the PHY pins and 1.54 ns
       on the ring outputs of release 1.3.
     - medium
     - A bound of 1.00, 0.75 and 0.50 ns (Slew at the partition pins), the partition's output drivers
       sized for 0.25 pF, and ``make check-partition-slew``. As a pin limit of the model, the top's
       repair to it overflowed the global route (record jrx-bound-1), so it is not yet one.
     - Open: bound and check in place, not yet a pin limit; the top does not meet it (1.670 ns at slow on release 1.3).
     - jrx-bound-1, clean-6
   * - R25
     - The partition's Liberty model was up to 0.670 ns optimistic for setup against flat timing at
       its pins (ideal input edges, one SPEF for every corner, no derate in the checks).
     - high
     - Each input check is a table over input slew from the derated paths, at the corner's capacitance
       scale, with unloaded outputs (``flow/jrx_link/model.tcl``); ``make compare-model-flat`` holds
       bars of +0.020 and -0.150 ns.
     - Partly met: on release 1.3's databases every input group lies within +0.006 and -0.047 ns at fast and within the bars at slow where the pins' slew is inside the table; the outputs read up to +0.093 ns optimistic for hold at slow. Not yet compared on a new layout.
     - jrx-bound-1, clean-6
   * - R26
     - The top's own hand-off Liberty was not compared with flat timing.
     - medium
     - ``make compare-top-model-flat``, with the same bars.
     - Partly met: with the top model's derated check tables (``f36cd5c``) cfg_in, sysref and rst_n lie within the bars on release 1.3's databases; phy_lane, sync_n and the scan ports do not.
     - clean-6
   * - R27
     - The top ECO's tap trim timed the nets it rewired on an extraction that no longer matched them
       (STA-1651 in every ECO session).
     - medium
     - The trim reads a copy of the extraction with those nets' networks rebuilt, and the ECO stage
       fails on STA-1651.
     - Fixed: no STA-1651 in the first ECO rounds of clean-6 or in the trial on ``jrx-clean-5``.
     - clean-6
   * - R28
     - Clock trunks leave Metal5 and TopMetal1 (9 pieces on release 1.3, 13 on the rebuild). The
       earlier attempts aimed at the detailed router.
     - low
     - The global route stage writes each trunk's guides by layer after every step
       (``reports/trunk_guides.txt``). In the trials of jrx-bound-1 and in clean-6 the trunks' upright runs
       lie on Metal4 from the first global route, before any step that changes the clock range.
     - Open: the cause lies in the first global route, not in the repair steps; a TopMetal1 derate of 0 left the same runs (trial on ``jrx-clean-5``'s tree database). Range 7 to 13 pieces over the layouts seen.
     - jrx-bound-1, clean-6
   * - R29
     - In clean-6 the partition's outputs missed hold at fast in sign-off (-0.036 ns func, -0.097 ns
       shift), since the flow SDC's 0.25 pF output load served hold as well, and the tree builder hung
       a register on a branch net across the SRAM stack (238 ps of clock slew at typ).
     - high
     - The heavier load applies to the max side only, and registers beside tree buffers get a leaf
       buffer after the tree builder (``36130de``, ``bb86ba2``).
     - In the flow; not yet through a clean run (trial t3b: six nets, window 0.342 ns).
     - clean-6
   * - R30
     - In clean-6 ``branch_band_2_net``, 530 um along the south edge, was routed up TopMetal1 and back,
       0.536 ns of wire, and 39 strip registers arrived 0.6 ns late (all-register skew 1.084 ns after
       the trim). The band tap's pads had been snapped onto the five full band rows and legalized up to
       560 um apart.
     - high
     - A band tap's pads go in front of its first branch repeater, in the strip at the feed, folded
       between the repeater and the feed (``c98854f``).
     - Fixed at global route: on the placement of 591bedd the first global route keeps
       ``branch_band_2_net`` within 30 um of its pins, and the tree's estimate is unchanged.
     - clean-7
   * - R31
     - In clean-6 the top ECO's first round routed ``net3795`` on TopMetal1 over a partition, and its
       check stopped on 6 markers. The incremental route gives signal nets the clock range's top layer.
     - high
     - Every incremental route and diode repair of the top ECO holds both layer ranges to Metal5
       (``9561785``), as the routing stage already did for its diode repair.
     - In the flow; judged by the top ECO of clean-7.
     - clean-7
   * - R32
     - On the placement of 591bedd the top's first global route ended with 331 overflowed edges after
       50 rounds, 108 of them on TopMetal1 where the pad chains' clock nets must turn, and the stage
       stopped (GRT-0116). TopMetal1 was the only upright layer of the clock range, and a cluster tap's
       chain ran past its feed and piled its pads at the strip's row ends.
     - high
     - Placement at density 0.50 with a check on the placer's convergence (R34); a chain longer than the
       way to its feed is laid in lanes across its tap; clock nets that drive buffers route on Metal4 to
       TopMetal1, with no Metal5 derate (``5d81935``, record jrx-groute-2).
     - Fixed at global and detailed route: 0 overflowed edges at the first global route, and a trial
       through the routing stage on the partition's tree-stage views ended with 0 markers and 5
       antenna nets for the ECO. The trunks' upright runs stay on Metal4 (R28).
     - jrx-groute-2
   * - R33
     - In clean-7 the partition ECO's hold repair stopped with RSZ-3009 on port drivers and on a port
       buffer moved back across the SRAM stack, whose registers are held for the nets across the stack.
       The ECO's route then stopped on DRT-1231 at an SRAM pin and stood at 238 markers, most on the
       clock nets. A new session routing the routing stage's own database, with no ECO change, met the
       same: the router finds its pin access again in each session, and with the wires in place found
       no point on that pin and other points on the clock buffers' pins than their wires end on.
     - high
     - Every endpoint within 0.05 ns of hold at either corner gets its own delay cell ahead of the hold
       repair, its net released if held (``57f90b4``, ``b1b9760``); a port buffer moves only where its
       path is short of setup (``04382c8``); the ECO takes the wires off every net and routes the
       partition again from a fresh global route (``02de17c``), and a later round that finds nothing
       to mend writes its database unchanged (``25a368b``).
     - Fixed: the first rounds of clean-8 and clean-9 ended with 0 markers and no open net.
     - clean-8, clean-9
   * - R34
     - At density 0.45 the top's global placer diverged at iteration 1840 (HPWL ten times over), 138 of
       the mapper's cells landed in the notch outside the L, and the repair put in 59,861 buffers.
     - high
     - Placement at density 0.50, and the stage fails on a placer message of divergence or revert
       (GPL-0998, GPL-0999, GPL-1010) and on any cell centre outside the L (``a9536ae``).
     - Fixed: converged at iteration 2063 with 4,436 buffers; the outline check failed on the diverged
       trial database (139 cells) and passed on the converged one.
     - jrx-place-7
   * - R35
     - The GDS of clean-11 breaks the kit's NW.b and M2.b along the line where the partition's two
       SRAM rows touch (y = 439.37 um, and the same line in each partition of the top): the kit's SRAM
       layouts carry NWell to the edge opposite their pins and Metal2 to 0.03 um of it. Sign-off's drc
       takes the SRAMs and the partitions as black boxes and passed it.
     - high
     - The rows stand apart, lane b's lowered and lane a's where it stood, with obstructions
       on the signal layers in the gap; ``check_floorplan`` holds the gap; ``make check-macro-edges``
       and ``check-top-macro-edges`` run the kit's decks with the extra rules on bands along the
       macro edges (``6771d47``, ``39e3531``, ``da574ba``). At 0.84 um apart the routed partition
       of clean-12 passed ``check-macro-edges`` but failed sign-off 1.6d's drc on NW.b1 (PWell
       between NWell regions of different nets, 1.8 um; 200 markers in the gap), so the gap is
       now 1.89 um and ``check_floorplan`` wants 1.80 um at least.
     - Open: the 1.89 um gap has reached its global route stage, not routed; its placed GDS has no
       NW.b1 under sign-off's drc (jrx_link-clean-13).
     - clean-12
   * - R36
     - Under the kit's antenna deck made stricter, clean-11's GDS has two address nets of u_data_a's
       SRAM at 270 and 265 on Metal3 and the net into ``u_link2/ring_in_data[15]`` at 261 on Metal4,
       against 200. The SRAM's view leaves out its own wire, up to 41% of the limit, and a partition
       input's net carries the top's wire to gates inside the partition.
     - high
     - A diode beside each SRAM input that no tie cell drives and each partition input port, before
       the partition's global route (``6771d47``); ``make link-antenna-strict`` and ``make
       top-antenna-strict`` fail above a ratio of 220 (``da574ba``).
     - In the flow (291 diodes at the global route stage of clean-12a); not yet through a GDS.
     - clean-12
