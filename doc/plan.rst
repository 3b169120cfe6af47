===========================
Antioquia-JRX specification
===========================

Antioquia-JRX is the eight-lane JESD204B subclass 1 receiver of the converter bridge chip. It takes four
two-lane links from the converter front end, 40 bits per lane per cycle at 5.5 Gb/s, aligns and decodes
each lane, buffers each lane for one multiframe and releases all eight buffers on one LMFC edge, so the
samples leave with a fixed latency. The output is 256 sample bits, 16 control bits and a valid flag in
every cycle. It is built in IHP SG13G2 at 137.5 MHz.

The design has two levels. The lane partition ``jrx_link`` receives one two-lane link and is hardened once
and placed four times. The top level ``jrx`` holds the partitions, the SYSREF and LMFC logic, the release
controller, the octet-to-sample mapper, the four SYNC~ outputs and the configuration decoder, which reaches
the partitions through a 16-bit ring.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``jrx``, with partition instances ``u_link0`` to ``u_link3``
   * - Partition
     - ``jrx_link``, two lanes called lane a (even lane) and lane b (odd lane)
   * - Lanes of a partition
     - ``u_linkN`` carries lanes 2N (lane a) and 2N+1 (lane b) and drives ``sync_n[N]``
   * - Clock, both levels
     - ``link_clk``, port and SDC clock
   * - Modes
     - ``func`` and ``shift``
   * - SRAM wrappers
     - ``jrx_ram_256x32`` on RM_IHPSG13_2P_256x32_c2_bm_bist, ``jrx_ram_256x16`` on
       RM_IHPSG13_2P_256x16_c2_bm_bist
   * - Mapper size parameter
     - ``MAP_SOURCES`` (S below), 8, 16 or 32, planned 32

The ports and registers are specified in the interface document, and the integration notes cover the
hook-up at the chip.


Clock and modes
===============

There is one clock, ``link_clk``, and no asynchronous clock. SYSREF and the other inputs are sampled on
it. Two modes are timed, each with ``test_mode`` and ``scan_en`` held by case analysis.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 15 30

   * - Mode
     - ``link_clk``
     - ``test_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 137.5 MHz, period 7.272 ns
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 25 MHz, period 40 ns
     - 1
     - 1
     - scan shift

Clock uncertainty is 220 ps for setup and 50 ps for hold in both modes.

In this document cycle n is the clock period that follows rising edge n, and a register "is high in cycle
n" when edge n loaded it.


Data flow
=========

Each lane delivers one 40-bit PHY word per cycle, four 10-bit symbols. The partition finds the comma
alignment, decodes the four symbols, checks code-group sync and the ILAS, undoes character replacement,
optionally descrambles and writes one 32-bit data word and 16 marker bits per cycle into the lane's
elastic buffer, at the word's position in the lane's multiframe. The top counts the LMFC from SYSREF and,
once every enabled lane has its first data multiframe in its buffer, sends one release strobe to all four
partitions on a fixed LMFC phase. From then on each released lane reads one word per cycle with the same
read phase, so the lane skew is removed. The lane words cross to the top, where the mapper places the 32
released octets of a cycle into the 32 octets of the sample output.

The host reaches the registers of both levels by two-word configuration packets on ``cfg_in_*``, and
gets a two-word response on ``cfg_out_*``. The top executes requests for its own registers and sends the
others around the ring from the top through ``u_link0``, ``u_link1``, ``u_link2`` and ``u_link3`` back to
the top.


Lane receive path
=================

Bit and octet order
-------------------

Bit 0 of a PHY word is received first. A 10-bit symbol is abcdei fghj with a received first. An octet
HGFEDCBA is coded with EDCBA in abcdei and HGF in fghj, by the standard 8b/10b tables, and the running
disparity starts negative. The lane's data word holds four octets with the earliest, octet 0, in bits
[7:0] and octet s in bits [8s+7:8s].

The control characters are those of JEDEC JESD204B, section on the data link layer:

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - Character
     - Code
     - Octet
     - Use
   * - /K/
     - K28.5
     - 0xBC
     - code-group sync
   * - /R/
     - K28.0
     - 0x1C
     - start of an ILAS multiframe
   * - /A/
     - K28.3
     - 0x7C
     - end of an ILAS multiframe, replaced multiframe end in data
   * - /Q/
     - K28.4
     - 0x9C
     - start of the link configuration data
   * - /F/
     - K28.7
     - 0xFC
     - replaced frame end in data

Comma search and word alignment
-------------------------------

The comma search looks at the previous word and the start of the current one at all 40 bit offsets, for
both disparities of K28.5. During code-group sync every symbol is /K/, so a comma shows at four offsets
10 bits apart and only the offset modulo 10 is locked then. At the first /R/ after each code-group sync the
symbol slot is chosen so that /R/ lands in octet 0 of a word, and the lane's bit offset (0 to 39) is fixed.
From then on every multiframe starts in octet 0 of a word, because K·F is a multiple of 4. The words
before the /R/ hold only /K/, so moving the word boundary there loses no data. The locked offset can be
read in the ALIGN register.

A later /R/ or /A/ that is not at its place sets the lane's sticky position error and counts as an
unexpected control character.

Decode, disparity and counters
------------------------------

The four symbols of a word are decoded together. The running disparity runs across the four symbols and on
from the previous word, and it follows every sub-block as the 8b/10b code defines it, symbols that are not
in the table included. A symbol that is not in the table never also counts as a disparity error. Each lane
counts three kinds of error in 32-bit saturating counters, with up to four increments per cycle, one per
symbol:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Counter
     - Counts a symbol that
   * - Disparity
     - has the wrong running disparity
   * - Not in table
     - is not in the 8b/10b tables
   * - Unexpected
     - is a control character where none is expected (below)

A control character is unexpected in the data phase unless it is /F/ at a frame-end octet that is not a
multiframe end, or /A/ at a multiframe-end octet. An /F/ at a multiframe end is therefore unexpected, and
it is marked and left as it is. In the ILAS every control character that is not at its place counts. In
both phases a /K/ that belongs to a run of four or more is not counted, since such a run is the
transmitter restarting, and every other /K/ counts. Disparity and not-in-table errors are counted in CGS,
ILAS and DATA, and unexpected characters in ILAS and DATA. Nothing is counted while the lane searches
(see the lane states below), and the cut-off at a change of state falls on a word boundary.

The counters are statistics. They are cleared only by a write through the ring, by ``rst_n`` and by the
link's soft reset. A clear in the same cycle as new errors leaves the count of that cycle's errors. The
octet error marker is set for a not-in-table symbol, a disparity error and an unexpected control
character. The data of a not-in-table octet is undefined, so only its marker is checked.

Lane states
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - State
     - Meaning
     - Left for
   * - HUNT
     - no comma found since reset
     - CHECK at the first K28.5
   * - CHECK
     - searching, counting consecutive /K/
     - CGS after four consecutive /K/
   * - CGS
     - code-group sync, offset held
     - ILAS at the first /R/, FAIL at the error threshold
   * - ILAS
     - receiving the four ILAS multiframes
     - DATA after the fourth if the check passed, else FAIL. CGS after four consecutive /K/, FAIL at the
       error threshold. If the fourth /K/ falls in the last word of the ILAS, the lane goes to CGS and no
       ILAS error is set
   * - DATA
     - data phase, writing the elastic buffer
     - CGS after four consecutive /K/ (the transmitter restarts), FAIL at the error threshold
   * - FAIL
     - ILAS check failed or error threshold reached
     - CHECK at the next K28.5

The lane searches in HUNT, CHECK and FAIL. While it searches, the locked phase moves to a new comma
phase unless the locked phase also shows a comma, and from CGS on the phase is held. When four /K/ end
the data phase, the word that holds the fourth /K/ is still written to the buffer. The lane has
code-group sync (status bit cgs) in CGS, ILAS and DATA. A FAIL lane comes back only through fresh /K/
symbols, which the transmitter sends once SYNC~ is low.

ILAS check
----------

The ILAS is four multiframes of K·F octets. Each starts with /R/ at octet 0 and ends with /A/ at its last
octet. The second multiframe has /Q/ at octet 1 and the 14 link configuration octets at octets 2 to 15,
laid out as in JEDEC JESD204B, section on the link configuration data:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Octet
     - Fields (bits)
   * - 0
     - DID [7:0]
   * - 1
     - ADJCNT [7:4], BID [3:0]
   * - 2
     - ADJDIR [6], PHADJ [5], LID [4:0]
   * - 3
     - SCR [7], L-1 [4:0]
   * - 4
     - F-1 [7:0]
   * - 5
     - K-1 [4:0]
   * - 6
     - M-1 [7:0]
   * - 7
     - CS [7:6], N-1 [4:0]
   * - 8
     - SUBCLASSV [7:5], N'-1 [4:0]
   * - 9
     - JESDV [7:5], S-1 [4:0]
   * - 10
     - HD [7], CF [4:0]
   * - 11
     - RES1 [7:0]
   * - 12
     - RES2 [7:0]
   * - 13
     - FCHK [7:0]

The check passes when all of these hold:

* /R/, /Q/ and /A/ are at their places in all four multiframes, none missing and none extra. A stray
  /K/ or /F/ in the ILAS only counts as unexpected.
* Octets 0 to 12 equal the configured expected octets (ILAS_EXPECT), except that the LID field of octet 2
  is compared with the lane's configured lane ID (LANE_ID). Bits that belong to no field are compared too.
* Octet 13 equals FCHK, the sum modulo 256 of the field values of the received octets 0 to 12: DID, BID,
  ADJCNT, LID, PHADJ, ADJDIR, L-1, SCR, F-1, K-1, M-1, N-1, CS, N'-1, SUBCLASSV, S-1, JESDV, CF, HD, RES1
  and RES2. Bits that belong to no field are left out of the sum.

Note that the sum is over fields, not octets. For example, with LID 3, SCR 1, L-1 1, F-1 1, K-1 31, M-1 1,
N-1 15, N'-1 15, SUBCLASSV 1, JESDV 1 and every other field 0, octet 3 is 0x81 but adds 2 to the sum, and
FCHK is 70 (0x46).

The 14 received octets are kept in capture registers, readable on the ring as ILAS_CAPTURE. A failed check
puts the lane in FAIL, where it never becomes ready, sets its sticky ILAS error bit and makes the link
raise ``stat_sync_req``, so the link re-initializes.

Multiframe position and markers
-------------------------------

The lane counts its position in the multiframe, 0 to P-1 words, from the word whose octet 0 holds the
first /R/. Word 0 of the first data multiframe follows the fourth ILAS multiframe. Each octet gets four
marker bits, stored in the 256x16 memory beside its data:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bit
     - Marker
   * - 4s+0
     - error
   * - 4s+1
     - frame end (octet F-1 of a frame)
   * - 4s+2
     - multiframe end (octet 3 of word P-1)
   * - 4s+3
     - replaced (/F/ or /A/ undone)

Undoing /F/ and /A/
-------------------

Character replacement is undone in the data phase only. Without scrambling, /F/ at a frame end and /A/ at
a multiframe end are replaced by the last octet of the previous frame, after that octet's own
restoration. For F = 1 and F = 2 this chains inside one word, and for F of 8 or more the previous frame's
last octet is several words back, so the lane keeps it in a register. The register follows the frame ends
through the ILAS too, so the predecessor of the first data frame is the last octet of the ILAS, the /A/
with octet value 0x7C and its own marker. The restored octet takes the error marker of the octet that it
copies. With scrambling, /F/ becomes 0xFC and /A/ becomes 0x7C, and the octet
keeps its own error marker. In both cases its replaced marker is set.

Descrambling
------------

Descrambling uses 1 + x^14 + x^15, 32 bits per cycle, in the data phase when it is enabled (CONTROL
bit 3 of the link). The serial order is the octets in time order, each octet from bit 7 down to bit 0. With
s[n] the scrambled stream and d[n] the data, d[n] = s[n] xor s[n-14] xor s[n-15]. The descrambler's
register is fed with every octet value after decode and replacement undo in all lane states, ILAS octets
and control characters included (by their octet values), so the first data octets come out right.

A wrong scrambled bit corrupts the data bits 14 and 15 places later, so with descrambling on each octet's
error marker is also set on the next two octets, across word boundaries. An error in octet 3 of a word
therefore marks octets 0 and 1 of the next word.

Writing the elastic buffer
--------------------------

In DATA the lane writes one word per cycle into its 256x32 memory and the word's 16 markers into its
256x16 memory, at its multiframe position. Port A writes and port B reads. ``stat_ready`` of the lane is a
register that goes high at the edge that writes word 0 and stays high while the lane is in DATA.

The receive path has a fixed latency. A word whose first bit (bit a of octet 0) is on the partition's PHY
pins in cycle m is written into the buffer at edge m+12. The PHY input register takes edge m+1, and the
comma search, decode, slot selection, state machine, replacement undo and descrambler take the rest. With
the release pipeline below, word 0 written at edge W leaves on ``smp_*`` at edge W+g+5, so an octet on the
PHY pins in cycle m reaches the sample outputs at edge m+17+g.

The read side checks the markers that it reads. A multiframe-end marker away from octet 3 of address
P-1, or a frame-end marker that disagrees with F, sets the lane's sticky read alignment error.


Supported framings
==================

F (octets per frame) is 1, 2, 4, 8, 16, 32, 64, 128 or 256, and K (frames per multiframe) is such that
K·F is at most 1,024 octets, K·F is a multiple of 4 and K lies from ceil(17/F) to 32. The multiframe is
P = K·F/4 words, from 5 to 256. The registers hold F-1 (8 bits) and K-1 (5 bits). All four links share
K, F and the LMFC. The reset values are F = 2 and K = 32 (P = 16).

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - F
     - K
     - P
   * - 1
     - 20, 24, 28, 32
     - 5 to 8
   * - 2
     - even, 10 to 32
     - 5 to 16
   * - 4
     - 5 to 32
     - 5 to 32
   * - 8
     - 3 to 32
     - 6 to 64
   * - 16
     - 2 to 32
     - 8 to 128
   * - 32
     - 1 to 32
     - 8 to 256
   * - 64
     - 1 to 16
     - 16 to 256
   * - 128
     - 1 to 8
     - 32 to 256
   * - 256
     - 1 to 4
     - 64 to 256

Three framings mark the corners. F = 1, K = 20 gives the shortest multiframe, P = 5, with each 16-bit
sample split over the two lanes of a link. F = 2, K = 32 is the reset value, P = 16, with each sample
inside one lane. F = 256, K = 4 gives the longest, P = 256, which fills the buffer.


Elastic buffer and release
==========================

Release pipeline
----------------

The LMFC counter runs from 0 to P-1. The top's strobe register is high in the cycles in which the LMFC
counter reads RBD, the configured release buffer delay. One top register drives ``rel_strobe`` to an input
register in every partition, with buffering only between them. For a strobe that the strobe register holds
in cycle S, the edges are:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Register
     - Where
   * - S
     - release strobe
     - top, corner region
   * - S+1
     - release input (``rel_strobe`` and ``rel_enable`` sampled together)
     - partition, beside its release pins
   * - S+2
     - SRAM port B samples read address 0, which comes straight from the S+1 registers
     - partition
   * - S+3
     - read data, which is the lane output register (``lane_*``)
     - partition, at the SRAM pins
   * - S+4
     - strip register
     - top strip beside the partition, kept for the near lanes too
   * - S+5
     - mapper input
     - top east region
   * - S+6
     - mapper middle
     - top east region
   * - S+7
     - ``smp_*`` output registers
     - top east region, at the pins

Release to sample output therefore takes 7 edges of the 8 allowed, and all lanes pass through the same
registers.

A lane is released on an edge S+1 that samples ``rel_strobe`` and ``rel_enable`` both high while the lane
is ready, and from then on its read address is 0 at every edge S+2. The release ends at an edge that
samples ``rel_enable`` low, or when the lane stops being ready, and a lane that is not released gives
octets of zero with their error markers set. The interface document gives the partition's side of this
cycle by cycle.

The gap
-------

The write of word 0 happens at SRAM edge W. The gap is counted from SRAM edge to SRAM edge:

    g = (S+2) - W,

where S is the first strobe with S+2 > W, so g lies from 1 to P. From then on the lane reads each word g
cycles after writing it. A read and a write of the same address at the same edge happen exactly when g is
P, and a gap from 1 to P-1 keeps them apart. The SRAMs have no collision handling, so this rule is what
makes the read data defined.

The top measures the gap itself, from the time at which it captures ``stat_ready``. The partition's
``stat_ready`` is high in cycle W, the top's strip register has it in cycle W+1 and the release
controller's capture register in cycle T = W+2. With d = T - S_last, the cycles since the most recent
strobe cycle S_last at or before T, the gap is g = 4 - d when d is 3 or less, and g = P + 4 - d
otherwise. This needs no round trip from the partition, so it works at P = 5.

Take P = 16 and RBD = 10, with strobes in cycles 10, 26, 42 and so on. A lane writes word 0 at edge 31.
The first strobe with S+2 > 31 is cycle 42, so g = 44 - 31 = 13. The top captures the lane in cycle 33,
the last strobe was in cycle 26, d = 7 and g = 16 + 4 - 7 = 13. A lane that writes word 0 at edge 43
instead has g = 1 (strobe 42), and one that writes at edge 44 has g = 16 and would read address 0 at the
edge that writes it.

Start-up
--------

At start-up all enabled links are brought up together:

1. The top holds every enabled SYNC~ low until every enabled link has ``stat_sync_req`` low (code-group
   sync), every enabled lane has ``stat_ready`` low and the minimum SYNC~ low time has passed.
2. All enabled SYNC~ then rise together in a cycle in which the LMFC counter reads 0, so every transmitter
   starts its ILAS on the same multiframe.
3. In cycle S+4 after each strobe S, if any enabled lane has been captured since SYNC~ rose, every
   enabled lane must have been captured and have a gap from 2 to P-2. This keeps one spare word at both
   ends.
4. If so, the gaps are stored as reference gaps and ``rel_enable`` rises for every enabled link. Each
   partition releases on the next strobe, which has the same read phase.
5. If not, the lanes at fault get their sticky gap error bits and the start-up restarts: every enabled
   SYNC~ goes low and the captures are cleared.

Until a start-up decision passes, any enabled link that raises ``stat_sync_req`` after SYNC~ rose, and
any write to RBD, K or F, also restarts all enabled links together. A failing link therefore cannot
leave the others waiting with gaps that grow while it re-initializes.

A capture counts only if the capture register sees the lane's ``stat_ready`` rise at least 4P cycles
after the cycle in which the top's SYNC~ register for its link rose. That register is one edge ahead of the
``sync_n`` pin, so with R the first cycle in which the pin is high, the capture register must rise in cycle
R+4P-1 or later, which means word 0 written at edge R+4P-3 or later. An earlier rise is ignored, and a lane
whose ``stat_ready`` is still high when the blanking ends is not captured. The ILAS alone takes 4P cycles,
so a genuine word 0 can never come earlier. What the blanking removes is data that a restart has
already cancelled but that was on its way from the transmitter. For example, at P = 5 with RBD = 1, a
restart written seven cycles before word 0 would be written finds word 0 already sent. SYNC~ is low for
its minimum of 6 cycles and rises again, and word 0 of the cancelled bring-up is then written and, without
the blanking, captured with gaps that belong to the old bring-up.

The blanking is safe only if such stale data arrives before it ends. Let D be the round trip from a
SYNC~ edge at the pin, through the transmitter, to the lane's buffer write, counted from the edge that
turns the pin low to the edge that writes the first word sent after the transmitter saw it low. A stale
word 0 was sent before the transmitter saw SYNC~ low, so it is written at edge Y+D-1 or earlier, with Y the
first low cycle of the pin. SYNC~ cannot rise again before the minimum low time L has passed, so R is Y+L
or later, and the blanking ignores every write before edge R+4P-3. The stale word 0 is therefore ignored
whenever

    D <= 4P + L - 3.

That is 4P plus the minimum low time, less the three cycles of the top's own registers (the capture
register two edges after the write and the corner SYNC~ register one edge ahead of the pin). Take F = 1,
K = 20, so P = 5 and L = ceil(14/4) + 1 = 5. D may be at most 22 cycles (160 ns). The partition takes 12 of
them from the PHY pins to the buffer write, which leaves 10 cycles (72.7 ns) for the pad, the board, the
transmitter and the PHY. A genuine word 0 needs no bound, since it follows 4P cycles of ILAS that start
after the transmitter has seen SYNC~ high. The integration notes give the requirement for the chip.

A lane one multiframe late shows why the gap is counted from the write of word 0 and not modulo P. Take
P = 256 and RBD = 0. Lane 0 writes word 0 at edge S-2 and lane 7, five cycles later, at edge S+3. The read
of address 0 at edge S+2 finds word 0 of the new multiframe in lane 0 but the previous multiframe's word 0
in lane 7, so the two lanes would be released a whole multiframe apart. Compared modulo P at the strobe,
lane 7's write address (253) looks far ahead of its read address and would pass. With the gap, lane 0 has
g = 4 and lane 7 has g = 255, above P-2, so nothing is released and lane 7 is flagged. The top also sees
lane 7 only in cycle S+5, after the check in cycle S+4. Moving RBD to 3 gives gaps of 7 and 2, and both
lanes are released on the same multiframe.

Partial resync and rejoin
-------------------------

Once running, a link that raises ``stat_sync_req`` loses ``rel_enable`` at once and its SYNC~ goes low,
while the other links keep releasing. After the minimum low time, and once the link has code-group sync
and its enabled lanes have ``stat_ready`` low, its SYNC~ rises alone in a cycle in which the LMFC counter
reads 0. Each of its enabled lanes is captured and must show a gap within one word of its reference (the
absolute difference of g and g_ref at most 1). The check is made in cycle S+4 after a strobe, as at
start-up, and every enabled lane of the link must have been captured by then. The word boundary of a PHY
can move across a resync, which moves word 0 by one cycle without changing the latency of the octets, and
the tolerance accepts it. With reference gaps from 2 to P-2, a rejoin gap stays from 1 to P-1 and free of
collisions.

If both lanes pass, ``rel_enable`` returns and the link is released on the next strobe, at its old read
phase and latency. If a lane fails, it gets its sticky gap error bit and the link resyncs again.

A lane can fall back to CGS without its link raising ``stat_sync_req``, when four /K/ arrive in ILAS or
DATA. If that lane is captured or released, the top treats its falling ``stat_ready`` exactly as a sync
request from its link. A lane stays captured from its capture until its link's SYNC~ falls, so the rule
also covers the cycles between an accepted decision and the first strobe of the release, when the lane
is neither released nor waiting for a capture.

The following restart all links as at start-up, with the references cleared: a write to RBD or to the
top's FRAMING, a write to the top's CONTROL that sets the restart bit or changes the lane enable mask, and
the top's enable bit at 0. A link can therefore join the running links only through such a restart, since
it has no reference gaps otherwise.

Note that the gap gives the read phase, not the number of the multiframe. A rejoining link whose lanes
arrive a whole multiframe later than at start-up shows the same gaps and is released a multiframe late.
This can only happen if the SYNC~ path to the transmitter or the lane latency changes by a multiframe,
which the deterministic latency rules of JEDEC JESD204B (section on subclass 1) leave to the system.

Minimum SYNC~ low time
----------------------

On every resync or restart SYNC~ stays low for at least ceil((5F + 9)/4) + 1 cycles. Five frames and nine
octets is the shortest low time that the transmitter must take as a synchronization request and not as an
error report (JEDEC JESD204B, section on code-group synchronization), and we add one cycle of margin.
SYNC~ then stays low until the code-group sync and ``stat_ready`` conditions above hold. The minimum is 5
cycles at F = 1, 6 at F = 2, 9 at F = 4 and 324 at F = 256, counted at the ``sync_n`` pin from its first
low cycle.


SYSREF, LMFC and SYNC~
======================

``sysref`` is registered once on ``link_clk``. A rising edge is seen in cycle t when the register is high in
cycle t and was low in cycle t-1. The first edge seen while armed loads the LMFC counter so that it reads
0 in cycle t+1, and sets LMFC aligned. The logic is armed after reset and by the re-arm bit of the top's
CONTROL register. A later edge is only checked: if the counter would not read 0 in cycle t+1 (it reads P-1
in cycle t when in phase), the SYSREF phase error bit is set and the counter is not moved. SYSREF edges must
therefore be a whole number of multiframes apart.

SYNC~ for link N is low while the top is not enabled, the LMFC is not aligned, link N is not enabled or
the release controller holds it low (start-up, resync, restart). It rises only in a cycle in which the
LMFC counter reads 0, since the ``sync_n`` register and the counter change at the same edge. A link is
enabled when either of its lanes is set in the top's lane enable mask. The host keeps that mask equal to
the lane enable bits of the links.


Mapper
======

The mapper takes the 32 released octets of a cycle, input octet 4L+s for octet s of lane L, and fills the
32 output octets. An output octet j takes input octet (j/S)·S + entry[j], where entry[j] is its table entry
masked to log2(S) bits, so the S candidates of output octet j are one group of S inputs:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - S
     - Candidates of output octet j
     - Framings supported
   * - 32
     - all 32 input octets
     - every framing, with any placement of the samples
   * - 16
     - outputs 0 to 15 from links 0 and 1, outputs 16 to 31 from links 2 and 3
     - every framing whose samples stay within links 0 and 1 or within links 2 and 3
   * - 8
     - outputs 8N to 8N+7 from link N only
     - every framing whose samples stay within one link, both same-lane and cross-lane octet pairs

A sample of a two-lane link always lies within that link, so every framing of the supported table
works with S = 8, with each link's samples kept in its own eight output octets. The larger values only
allow samples to move between links' output octets. Throughput is 256 bits per cycle for all three values of S.

``smp_data[8j+7:8j]`` is output octet j, ``smp_ctrl[k]`` is the OR of the error markers of output octets 2k
and 2k+1. ``smp_valid`` is the OR of the eight lanes' ``lane_valid``, carried through the strip, mapper
input, mapper middle and output registers beside the data, so it is high exactly in the cycles whose
``smp_data`` holds a released word of at least one lane. It ignores the table, so it can be high while
some output octets still come from lanes that are not released (0 with their error markers set), for
example in the few cycles between one lane of a link dropping its release and the other. Both selection
stages take their bits of an entry in the same cycle, so every octet of one output cycle uses one table
state. The reset table gives entry[j] = j mod S, which passes every input octet
straight through.

For example, at F = 2 a sample is octets 0 and 1 (or 2 and 3) of one lane, most significant first. To put
it in ``smp_data[16k+15:16k]`` with the low octet at 2k, we set entry[2k] to the lane's octet 1 and
entry[2k+1] to its octet 0. At F = 1 the most significant octet of sample s of link N is octet s of lane
2N and the least significant is octet s of lane 2N+1, so with S = 8, entry[8N+2s+1] = s and
entry[8N+2s] = 4+s.


Configuration and ring
======================

A configuration request is two 16-bit words on ``cfg_in_data``, a header and a data word, and its response
is two words on ``cfg_out_data`` in consecutive cycles. Requests for node 0 are executed in the top. A
request for link N travels the ring as a two-word message with a hop count of N+1, which each link node
decrements, and the node that sees a hop count of 1 executes it and sends back a response that the other
nodes pass on. A broadcast write to every link carries hop count 7 and is executed by each node in turn.
One request is outstanding at a time, and a request that arrives while one is pending is dropped and
counted. The formats, the registers, the response latency of every target and the outcome of all
collisions are in the Antioquia-JRX interface (sections Configuration packets, Ring, and Collisions and
ordering).

Each ring node registers its input and its output. The read multiplexers of a link and of the corner
registers span registers far apart, so their read data is registered once more as one partial word per
register group, and the partial words are ORed into the response register in the next cycle. In a link
there are three partial words. The configuration word is read in ``u_regs``, and each lane's status,
counters, snapshots and ILAS capture are read in that lane's ``jrx_lane_regs`` (``u_regs_a``,
``u_regs_b``), which is placed in the lane's own band. Only the 16-bit word of lane b and the ring node's
access signals then cross the SRAM stack. This stage was added after the RTL freeze, because both read paths missed
setup on extracted parasitics at the slow corner. In the partition the path from ``u_regs/read_index``
through the read multiplexer to ``u_ring/ring_out_data`` crosses both lane bands and the SRAM stack's
corridors (-0.659 ns, run jrx_link-route-4). In the top the read address in ``u_top_regs`` fans out
through buffer trees to the gap, gap_ref and status sources and on to ``resp_data`` (-1.486 ns, run
jrx-route-6). The stage makes a response from a link take 22 cycles and one from the corner registers 10,
one more than before. The east registers (6 cycles), broadcast writes (21) and invalid requests (4) keep
their latency, and writes, W1C clears and counter snapshots keep their cycle. The first form of the
change registered both lanes' partial words in ``u_regs``, in the north band, so every bit of lane b's
registers crossed the SRAM stack, and global routing overflowed in its corridors (run jrx_link-route-5).
The per-lane module replaced it (review item S2).


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 15 15

   * - Reset
     - Applied
     - Clears
     - Minimum length
     - In ``test_mode``
   * - ``rst_n``
     - asynchronous assertion, deassertion synchronized in two stages in the top, then retimed by one
       more register in each partition and each top region
     - all state of both levels
     - 2 cycles of ``link_clk`` with the clock running
     - every reset follows the pin, through a bypass after the last retiming register
   * - Link soft reset
     - CONTROL bit 0 of a link, a level, applied synchronously at the D inputs with the affected clock
       gates held open
     - the link's lanes, counters, ILAS captures, sticky bits and release state
     - 1 cycle
     - held off

``rst_n`` low for two rising edges clears everything, because the assertion is asynchronous and the SRAM
contents are never read before they are written again. The partition's ``rst_n`` port receives the top's
synchronized reset. Counting the first rising edge with the pin high as edge 1, the internal resets end at
edge 3. A configuration word sampled at edge 4 or later (driven in cycle 3 or later) is taken, and earlier
words are ignored and not counted.

A link soft reset leaves the link's configuration registers and its ring node running, so a request to a
link in soft reset is answered normally. While it lasts the link raises ``stat_sync_req`` and holds
``stat_ready`` low. It changes no running logic through asynchronous reset pins, because those
reset-to-output arcs would be untimed. In ``test_mode`` no scan cell drives a reset during shift, since
the bypass and the holding off of the soft resets take every retiming register and configuration bit out
of the reset paths.


Clock gating
============

Clock gates are sg13g2_slgcp_1 cells behind the ``jrx_clock_gate`` wrapper, with ``scan_en`` on the test
enable. They gate the ILAS capture registers, the configuration registers of both levels, the mapper
table, the counters and the whole receive path of a disabled lane, its SRAMs included. Every gate in a
partition is also open while its reset is asserted, and a soft reset holds the gates of the logic that it
clears open. The top's gates of its configuration registers and mapper table open only for a write, which
is enough because those registers clear asynchronously. A simulation must therefore give ``rst_n`` a
falling edge, or they keep their start values.

A disabled lane stops reading, and its ``stat_ready`` falls, in the same cycle. Its receiver, counters and
captures freeze with the values they had, so a counter clear sent to a disabled lane does nothing. A lane
that is enabled again starts from that frozen state, so the host applies a link soft reset with it.


Scan
====

Every flop is on a scan chain. Each partition has four chains and the top four of its own, 20 in all,
inserted by the flow. In the RTL the scan outputs are tied low.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Top port bits
     - Chains
   * - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - ``u_linkN.scan_in[3:0]``, ``u_linkN.scan_out[3:0]``
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - the top's own four chains

Shift runs at 25 MHz with ``test_mode`` and ``scan_en`` high. The SRAM BIST pins are held inactive, A_DLY
and B_DLY are tied to 1 as the SRAM datasheet requires, and the bit masks are tied high.


Error handling
==============

The special cases above come together here, with what the host sees.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - ILAS check fails
     - lane in FAIL, never ready, sticky ILAS error (lane STATUS bit 8), link raises ``stat_sync_req``
   * - Error threshold reached
     - lane in FAIL, link resyncs. The threshold count is a separate 8-bit saturating count of all three
       error kinds. It counts in CGS, ILAS and DATA, is cleared when the lane enters CGS and held at 0 in
       HUNT, CHECK and FAIL. A threshold of 0 turns it off
   * - /R/ or /A/ out of place
     - sticky position error (lane STATUS bit 9), counted as unexpected
   * - Markers disagree with the framing on read
     - sticky read alignment error (lane STATUS bit 10)
   * - Start-up gap outside 2 to P-2, or a lane not captured at the check
     - sticky gap error (top GAP_ERROR), restart of all enabled links
   * - Rejoin gap more than one word from the reference
     - sticky gap error, the link resyncs again
   * - SYSREF edge out of phase
     - sticky SYSREF phase error (top STATUS bit 1), LMFC not moved
   * - Request while one is pending
     - request dropped without a response, DROPPED counts it

The resync threshold uses its own count because the 32-bit counters are cleared only by the host. A level
compare on them would hold SYNC~ low for ever after one burst, and an edge compare would not fire again.


Floorplan
=========

Partition
---------

Each partition holds four SRAMs. The RM_IHPSG13_2P_256x32_c2_bm_bist is 702.83 by 136.97 um and the
RM_IHPSG13_2P_256x16_c2_bm_bist is 419.95 by 136.97 um, by their LEF views in the IHP SG13G2 kit, so one
lane's pair side by side with at most 40 um between them is a row of 1,162.78 um. The channel check
(``make check-channels``) measures 39.73 um between each pair in run jrx_link-clean-3b. With a corridor at
each end the partition is 1,411.2 um wide, which leaves about 124 um at each end of the row, or 107 um
between the SRAM keep-outs and the core edge. All 476 nets between the two bands cross the stack in the
two end corridors and the 20 um between the SRAM columns, on the upright layers Metal2 and Metal4 alone.
A first outline 1,300.32 um wide left corridors of 52 um, where those nets needed nearly every upright
track, and its detailed routing was still at 1,984 markers after four rounds of ten minutes. Both sides of
the outline are multiples of 3.36 um, so that the pins stay on the routing grid in R0 and when turned.

The two lanes' SRAM rows sit back to back across the middle, starting on a row boundary that also lies on
the global router's 7.2 um grid. Lane a's row is mirrored (MX) so that its pins face north, and lane b's
row is placed R0 with its pins facing south. The kit's SRAM layouts carry NWell up to the edge opposite
their pins and Metal2 to 0.03 um of it, so two rows that touch there break the kit's NW.b (0.62 um) and
M2.b (0.21 um), and sign-off reads the NWell of the two rows as regions of different nets, between which
the kit's NW.b1 wants 1.8 um of PWell. Lane a's row therefore stands 1.89 um above lane b's, less than a
row's height, so no row lies in the gap, and obstructions on Metal1 to Metal4 keep signal wires out of it.
The floorplan check holds the gap between 1.80 and 3.78 um. ``make check-macro-edges`` runs the kit's
decks, with the extra rules, on bands along the SRAMs' edges; it finds NW.b and M2.b where the rows touch,
and not NW.b1 between rows 0.84 um apart, which sign-off finds. Lane b's logic fills the south band and lane a's the north
band, each held in its band by a fence. The PHY pins of both lanes are on the south edge, ``phy_a`` in its
west 250 um and ``phy_b`` from 290 um on, and lane a's PHY bits reach the north band through the west
corridor. Lane b's outputs leave from the east 300 um of the north edge, which they reach through the east
corridor. Every other pin is on the north edge, which faces the top strip, with the clock pin at its
middle.

The port registers are placed by the flow. After a first global placement, which the pin placer needs,
every register that drives an output port or takes an input port at its D pin is moved to the row next to
its pin. Along each edge they fill the outer row in pin order and spill into the next row in where a
spot is taken. A register that lands in the other band joins that band's fence, and all of them stay
fixed through the timing-driven placement that follows. The lane data and error registers are the
exception, because they take SRAM read data with about 1.3 ns of the cycle left (see SRAM timing), so
they stay beside their SRAM.

The height comes from the utilization of 52%, counted as cells and SRAMs over the core. The four SRAMs
cover 2 x (96,266.6 + 57,520.6) = 307,574 um². The first synthesis, with every flop counted as a scan flop,
projected 577,602 um² of cells and SRAMs, or 51.1% of the core below. The outline is 1,411.2 by 823.2 um
(1,161,699.84 um²). After the 6.72 um core margin and rounding to whole rows, the core is 1,397.76 by
808.92 um, or 1,130,676 um², and the placed partition of run jrx_link-clean-3b fills 54.1% of it
(``make check-utilization``), inside the target of 52 plus or minus 3 points. The SRAMs take 26.5% of the
outline. The outline is fixed with the RTL freeze (see the end of this document).

Top
---

The die is an L of six vertices, notched at the north-east for the chip's clock-conditioning block, with
the south leg the longer. Each leg holds a row of partitions, 823.2 um deep, behind a 30 um edge band that
keeps rows for the port buffers in front of the PHY edges, with a top strip of 150 um along its inner
edge, so a leg is 30 + 823.2 + 150 = 1,003.2 um wide. Along the south edge the partitions are 39.84 um
apart, which is 40 um brought onto the placement grid, the east region starts 40 um east of ``u_link0``,
and ``u_link3`` sits 10 to 40 um above ``u_link2`` (below). In runs jrx-clean-3b, 3d and 3e the channel check measures
39.84 um between the partitions along the south edge and 25.20 um between ``u_link2`` and ``u_link3``,
against the limit of 40 um. The strips meet at the notch's inner corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Place (um, origin at the south-west corner, as placed)
   * - ``u_link2``
     - south-west corner, turned (R270) so that its PHY edge faces west, x 30.24 to 853.44, y 29.82 to
       1,441.02
   * - ``u_link3``
     - above ``u_link2`` with its PHY edge west, y 1,466.22 to 2,877.42 (below)
   * - ``u_link1``
     - south edge, R0, x 893.28 to 2,304.48, y 29.82 to 853.02
   * - ``u_link0``
     - south edge, R0, x 2,344.32 to 3,755.52
   * - Strips
     - y 853.2 to 1,003.2 along the south leg and x 853.2 to 1,003.2 along the west leg, with the strip
       registers and repeaters for the lane outputs, ring, strobe and status lines
   * - Corner region
     - where the strips meet at the notch's inner corner, holding the reset synchronizer, the SYSREF and
       LMFC logic, the release controller, the strobe register and the top's registers
   * - East region
     - east of ``u_link0`` from x 3,795.52, holding the mapper, the configuration decoder and the output
       registers

The east region is sized for the top's own cells at 45% density. The synthesized top has 209,224 um² of
cells once synthesis buffers are removed, which need 209,224 / (0.45 x 1,003.2) = 463 um, rounded up to
470 um. The south leg is therefore 30 + 823.2 + 40 + 1,411.2 + 40 + 1,411.2 + 40 + 470 = 4,265.6 um long.
The west leg is 30 + 2 x 1,411.2 + 40 + 10 = 2,902.4 um tall, with only the 10 um halo at the north end.
The die is 4,265.6 by 2,902.4 um, with 4,265.6 x 1,003.2 + 1,003.2 x 1,899.2 = 6.185 mm² inside the L.

``u_link3`` is placed R270 or MXR90, 10 to 40 um above ``u_link2``, in whichever orientation and gap put
its TopMetal1 supply pins on the 75.6 um pattern of ``u_link2``'s, because the top's TopMetal2 straps must
lie over both. In the database of run jrx-route-12 it is R270, 25.2 um above ``u_link2`` and on the
pattern, which leaves 25.0 um at the north end.

In the database the L is the die area itself. The floorplan is initialized with the six vertices as the die
polygon, whose bounding box is the 4,265.6 by 2,902.4 um rectangle, and with a six-vertex core whose
corners sit on the row and site grid at least 4 um inside the outline. Rows exist only inside the core
polygon, so the notch has none. Rows are then removed under each partition and its 10 um halo, in the
40 um channels between partitions (which also carry placement blockages), and between ``u_link3`` and the
north edge, where no strap could power them. Each partition is covered by a TopMetal1 obstruction, since
its own grid is on that layer.

The strip registers, which capture the partitions' lane, ring and status outputs, are placed by the flow
beside the partition pins that drive them. Over each upright partition they fill four rows along its north
edge, and beside each turned partition a band 100 um wide along its east edge, from the height of the
south strip upward, because the turned partition's pins below that face a channel without rows. They are
held through global placement, which would otherwise pull the west partitions' registers halfway to the
mapper. A region ``strip_registers`` over the same rows then keeps them there through every later
legalization, and a clock tree buffer that lands in those rows joins it. The region is created only after
global placement, since the placer diverges on a region whose cells are all held.

The edge bands in front of the PHY edges keep their rows for the port buffers and diodes. After the
repairs, a cell in a band that reaches no port or partition pin in that band, directly or through other
band cells, goes back beside its other pins outside the band; scan, enable and reset pins, and nets of
more than eight pins, anchor nothing. A cell that the global placement leaves in a channel between
partitions, which has no rows, reaches a band only in the legalization: in run clean-9, 39 strip
registers of ``u_link2`` stood in the band under its channel with a clock tap of their own, whose branch
was routed round ``u_link2`` and clocked them 0.4 ns after every other register (record jrx-skew-1). So
the bands are cleared again after the legalization, the electrical and setup repair run once more for
the wires that those moves leave, and the bands are cleared a last time.

Inside the partition, a diode stands beside every SRAM input that no tie cell drives and beside every input
port, placed before the global route. The SRAM's view gives its inputs a gate area and no wire, but its
own wire takes up to 41% of the antenna limit, and an input port's net carries the top's wire to gates
inside the partition, which neither level's check sees whole. ``make link-antenna-strict`` and ``make
top-antenna-strict`` read the GDS with the kit's antenna deck made stricter (a diode counts only from
0.16 um2, and a driver only from the metal that joins it) and fail above a ratio of 220.

OpenROAD's abstract of the partition carries no antenna figures, so the top protects the partition edges itself.
Before global routing it places a diode (sg13g2_antennanp) beside each partition input pin and beside each
gate that a partition output drives, and again on the nets that repair gives the partition edge. After the
detailed route it checks the antenna rule and, in up to three rounds, adds diodes where the routes break
it and routes the affected nets again. An antenna net that the rounds leave goes on to the ECO, whose
routing and diode rounds fail on any that remain (the detailed route of run jrx-route-12 left one). The
partition clock pins get their diodes with the other partition inputs. When the trunk routing stage is
run (see Clock tree), they get them in that stage instead, because the routing stage leaves the held
trunk nets alone.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 35 65

   * - Pins
     - Side
   * - ``phy_lane0`` to ``phy_lane3``
     - south edge, in front of ``u_link0`` (lanes 0, 1) and ``u_link1`` (lanes 2, 3)
   * - ``phy_lane4`` to ``phy_lane7``
     - west edge, in front of ``u_link2`` (lanes 4, 5) and ``u_link3`` (lanes 6, 7)
   * - ``smp_*``, ``cfg_*``, ``rst_n``, ``scan_*``, ``test_mode``
     - east edge of the south leg
   * - ``sync_n``
     - north end of the west leg, with its registers
   * - ``link_clk``, ``sysref``
     - the notch's inner corner


Clocking
========

Clock tree
----------

The top's tree is built by our own script from the floorplan. The root buffer (sg13g2_buf_16) sits at the
``link_clk`` pin (1,013.3, 1,003.2), 10 um east of the notch's inner corner. Two trunks leave it along the
center lines of the strips, east at y 928.1 and north at x 928.3, with a sg13g2_buf_16 at every feed point
and at most 400 um between buffers. The taps are a buffer beside each partition clock pin and one at the
centroid of each of the top's leaf clusters, which are the east region, the strip beside each partition,
the north end of the west leg and the corner region. Each tap is fed from the trunk where it projects onto
the strip's center line, through repeaters on its branch and a chain of pads (sg13g2_buf_2, about 30 um
apart) ahead of the tap buffer, whose number sets the tap's delay. The tree builder then puts the leaf
trees under the cluster taps and under every clock gate. In the floorplan above the partition clock pins
are about 430 um (``u_link2``), 740 um (``u_link1``), 1,330 um (``u_link3``) and 2,190 um (``u_link0``) of
Manhattan distance from the root, so the pads bring the shorter branches up to the longest.

The balance aims at the partitions' registers, not at their clock pins. The partition views give the
earliest and latest register arrival after the clock pin as the min and max clock tree paths of
``link_clk``, which in the views written from the final database of run jrx_link-clean-3b are 2.115 to
2.597 ns at the slow corner and 0.955 to 1.192 ns at the fast corner. The script stops on a view without
them. At the slow corner every partition tap is brought to one common arrival, and every cluster tap to that
arrival plus the middle of the partitions' window less the cluster's own measured insertion, so that the
top's registers sit in the middle of the partitions'. Pad delay and pad wire delay scale differently from
slow to fast, so the partition taps are then trimmed in both, to agree at the fast corner as well. Pads
ahead of each clock gate bring its registers to the mean of the cluster's free-running registers. Inside a
partition the SRAM clock pins are balanced with the flops.

The trunks are routed with the signals. The routing stage holds clock nets that drive buffers (the trunks,
branches and the upper levels of the leaf trees) to Metal5 and TopMetal1 at global route, and the last
level reaches its registers on the signal layers. The detailed router takes one layer range for every net,
and the signal range reaches Metal4. In run jrx-clean-5, the run of release 1.3, the layers check finds
9 pieces of the 36 trunk nets longer than 25 um off Metal5 and TopMetal1. Eight are on Metal4, up to
401 um (``trunk_north_1_net``), and one is on Metal2 (``tap_u_link2_net``, 140 um). Three belong to
``clk_root_net``. Runs jrx-clean-3e (release 1.2) and jrx-clean-3d (release 1.1) had 11 and 8. This is
an open item after three attempts. A stage of its own (``make
top-trunk``) routes the trunk nets on Metal5 and TopMetal1 before the signal route and holds them as
special wires, but the flow leaves it out by default. With the trunks held along the strips and the strip
registers held in the strips, global routing overflowed in the strip over ``u_link1`` and the detailed
route stalled at about 300 markers (run jrx-route-7), and in a variant of run jrx-route-8 the detailed
router dropped the plain wires of the held trunk nets. ``TOP_ROUTE_INPUT=6_3_trunk`` takes the stage.

The tree stage balances the taps on its placement estimate, and the routes then add a different delay to
each branch. In run jrx-route-11, without a trim, they added 24 to 131 ps per branch, most on the branch
with the longest pad chain (``u_link1``), and the routed tap skew came to 126 ps at slow. The top's ECO
therefore trims the partition taps on sign-off's extraction of the routed database, and it aims at the
skew over all registers.

Each partition's own registers spread over 0.313 ns at slow in the top's context (release 1.3; 0.573 and
0.578 ns before the partition's balance stage, below), and the top's registers lie within that window.
Each ECO round reads the register
windows of its input database over both levels flat on sign-off's extraction (``clock_window.tcl``). It
takes each partition's window as an offset from its clock pin's arrival, and predicts the skew over all
registers from the pin arrivals.

A tap takes a plan of two moves:

- the pad that drives its tap buffer is kept, taken off or sized (sg13g2_buf_1 to sg13g2_buf_16);
- then a buffer is put before the tap buffer, or not (sg13g2_buf_2 to sg13g2_buf_16).

One fresh read of the extraction times one plan on every tap together, since the branches part above the
pads. The combination with the smallest predicted skew at slow is made, while the taps stay within 0.12 ns
of each other at both corners. After the plans, dummy loads of 2.7 to 21 fF on each tap buffer's input net
(sg13g2_inv_1 to sg13g2_inv_8, sg13g2_buf_4 to sg13g2_buf_16, outputs open, as the tree stage's own
``clkload`` cells) give finer steps, and those that lower the prediction are kept. The trim runs inside
the ECO's incremental route, so that the nets it makes get guides. The ECO runs two rounds, the second on
sign-off's extraction of the first. In runs jrx-clean-5 (release 1.3), jrx-clean-3e (release 1.2,
clone a's layout) and jrx-clean-3d (release 1.1, clone b's) the rounds predicted these figures at the slow
corner, each read before the round's trim and predicted after it:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ECO round
     - Spread of the partition clock pins
     - Skew over all registers
   * - 1, jrx-clean-5
     - 0.089 to 0.020 ns
     - 0.409 to 0.323 ns
   * - 2, jrx-clean-5
     - 0.034 to 0.024 ns
     - 0.341 to 0.330 ns
   * - 1, jrx-clean-3e
     - 0.135 to 0.015 ns
     - 0.699 to 0.576 ns
   * - 2, jrx-clean-3e
     - 0.030 to 0.020 ns
     - 0.608 to 0.574 ns
   * - 1, jrx-clean-3d
     - 0.127 to 0.025 ns
     - 0.714 to 0.586 ns
   * - 2, jrx-clean-3d
     - 0.051 to 0.015 ns
     - 0.634 to 0.596 ns

In jrx-clean-3d the first round's routes moved ``u_link3``'s tap 43 ps early, and the second round's
changes added 8 ps to ``u_link2``'s latest register, since timing on the extraction sees a dummy load's
pin but not the wire to it; the routed skew came out at 0.604 ns there and at 0.593 ns in jrx-clean-3e
(see below).

The partition trim moves the partitions' taps only, against the top's registers as one window. In run
clean-9 the routed arrivals of the top's own clusters moved from the tree stage's estimate by -0.19 to
+0.43 ns at slow: the long pad chains of the small clusters came out faster, the leaf trees of
``south_u_link1`` and ``east`` slower, and the top's registers alone spread over 0.665 ns (record
jrx-skew-1). After the partition trim the ECO therefore trims the top's cluster taps as well. It reads
each cluster's register window on the extraction, with the late arrivals that the windows' file uses, and
checks that together they give that file's top window. Then, one pad at a time, the cluster whose
registers are the latest loses the pad that drives its tap buffer, or the earliest gains a sg13g2_buf_2
before its tap buffer, while the predicted skew over all registers at slow falls and that at fast stays
within the larger of its value before and 0.5 ns. A pad's shift is predicted from its own delay, and a
cluster moves by 0.35 ns at most in a round; the second round reads the result again. A cluster trim
that finds the top's registers timed apart from the windows' file is left out, with a line in the log.
No routed layout of this trim has been signed off yet.

The tree script reports the arrival at every tap and register at the slow and fast corners on placement
parasitics, with a partition's registers counted from its pin's arrival plus the view's window.
``make check-clock-tree`` measures the routed tree flat over both levels with sign-off's netlists and
extraction. The two give these figures for run jrx-clean-5, the top of release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Figure
     - Limit
     - Tree stage estimate, slow
     - Tree stage estimate, fast
     - Routed, slow
     - Routed, fast
   * - Insertion delay, largest
     - 5.1 ns
     - 3.856 ns
     - 1.783 ns
     - 4.109 ns
     - 1.878 ns
   * - Skew between partition taps
     - 150 ps
     - 35 ps
     - 35 ps
     - 35 ps
     - 69 ps
   * - Skew over all registers
     - 0.6 ns
     - 341 ps
     - 305 ps
     - 341 ps
     - 302 ps

The estimate is taken from the tree stage's summary report and the routed figures from the check's logs.
The estimate counts the 2,394 top registers and each partition's window, and the check counts the 12,666
flops of both levels. At the slow corner the routed skew over all registers meets its limit with 259 ps
to spare, from ``u_strip3``'s ``lane_a_data_q[4]`` at 3.768 ns to the lane a registers of ``u_link1`` at
4.109 ns. In release 1.2 (jrx-clean-3e) it was 0.593 ns, and on clone b's layout 0.604 ns (jrx-clean-3d,
release 1.1, and jrx-clean-4c).

The partition's own window set that margin: 0.569 ns at slow on sign-off's extraction in clone a's
partition (jrx_link-clean-3a) and 0.578 ns in clone b's. The tree builder balances the gated branches
coarsely. Lane a's clock gate (``u_gate_a/u_gate``, sg13g2_slgcp_1) drove ``clk_a`` over 312 um, across
the SRAM stack, to the root of lane a's register tree, with a 0.82 ns edge on the estimate, and the
builder brought the ungated branch and lane b's to it by chains of 12 and 15 sg13g2_buf_16. Extraction
made the chains 0.12 ns faster and the gate's net 0.11 ns slower, so the window grew from 0.410 ns on
the tree stage's estimate to 0.569 ns (record jrx_link-tree-1).

The partition's tree stage therefore balances after the tree builder and the band legalization
(``flow/jrx_link/cts_balance.tcl``):

- a clock gate whose output net reaches 150 um gets a sg13g2_buf_16 beside it;
- a gate that clocks 100 registers or more gets sg13g2_buf_16 ahead of its clock pin, one at a time,
  while the window over all registers narrows (four ahead of lane a's gate and one ahead of lane b's in
  jrx_link-clean-5);
- the earliest registers get a sg13g2_buf_2 ahead of them while that narrows the window by 5 ps or more.

In jrx_link-clean-5 the window is 0.279 ns on the stage's estimate and 0.313 ns on sign-off's extraction
(2.478 to 2.791 ns after the partition's clock pin at slow), set by the ungated branch (2.484 to
2.789 ns) and lane a's (2.486 to 2.791 ns).

We planned 3.0 ns of insertion, about 1.5 ns of top trunk and 1.5 ns in the partition, and the hold
budget below rests on that figure. The routed insertion is higher, because the partition's registers lie
up to 2.597 ns after its clock pin (views of run jrx_link-clean-3b).

Hold across boundaries
----------------------

The partition taps branch apart at the root, so a path between two partitions, or between a partition and
the top, has its whole insertion outside the common path. Hold on it loses 5% of both the launch and the
capture insertion, 10% of 3.0 ns or 300 ps. With 150 ps of tap skew and 50 ps of hold uncertainty, every
ring hop and every path across a partition edge needs 0.3 + 0.15 + 0.05 = 0.5 ns of minimum delay. At
the 5.1 ns limit the same sum would be 0.71 ns.

The constraints split the 0.5 ns between the levels by direction. Every partition output has a minimum
output delay of -0.5 ns in both modes, so the partition must not change it until 0.5 ns after the mean
clock arrival, on top of the 50 ps hold uncertainty that every check carries. Every partition input has a
minimum input delay of 0, so the partition is only asked to hold data that changes at the mean clock
arrival. A hop from one partition to the next therefore gets its margin from the launching partition,
and the top provides the margin on its own paths into a partition (release, the first ring hop, the reset
and the PHY words) through its hold repair. The top's own ports have minimum delays of 0. Flat timing
checks the sum.

SRAM timing
-----------

The SRAM's clock-to-output is 5.32 ns at the slow corner. Of the 7.272 ns period, 0.22 ns of uncertainty,
5% derating of the SRAM delay (0.27 ns) and the register's setup (about 0.15 ns) leave about 1.3 ns, so
read data goes straight into the lane output register within a few tens of microns of the pins.

The write port needs about 1.0 ns of hold on DIN at the slow corner, and the address 1.16 to 1.38 ns at 0.35
to 0.6 ns of clock slew. One delay cell (sg13g2_dlygate4sd3_1) gives 0.54 to 0.66 ns, so we plan two on each
register-driven SRAM input: 48 data, 32 address and 8 enable pins per lane, 704 in all. The 1,408 cells of
16.3 um² each take about 23,000 um², about 2% of the cell area against the 10% limit on hold buffers. The
partition's tree keeps the SRAM clock slew low, since the address hold grows with it. In run
jrx_link-clean-3b the hold buffers take 3.04% of the partition's cell area (``make check-hold-share``).

Power
=====

The partition routes signals on Metal1 to Metal4. Its grid is Metal5 straps, which also cross the SRAMs'
Metal4 supply pins, and TopMetal1 straps, which are the partition's supply pins. VDDARRAY is tied to VDD.
The top routes signals up to Metal5 and its clock trunks mostly on Metal5 and TopMetal1 (see Clock tree),
with power on TopMetal1 and TopMetal2. Its TopMetal2 straps cross the TopMetal1 pins of ``u_link0`` and
``u_link1`` and lie over those of the turned ``u_link2`` and ``u_link3`` at the same pitch.

The static IR limit of 3% per rail is shared as 1.5% in the partition and 1.5% in the top, because the
drops of the two levels add. The top is fed only at the outline ends of its TopMetal2 straps, where the
chip's grid meets it, and its IR analysis places the sources there and nowhere else.

Sign-off's static analysis, with ideal supplies at each level's supply pins (the TopMetal1 pins of
the partition and the TopMetal2 strap ends of the top), gives the drops below for the release runs of
both levels, each on its worse rail. Together they use less than a third of the 3%.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Run
     - IR drop
     - Limit
   * - ``jrx_link``
     - jrx_link-clean-5 (0.098% on jrx_link-clean-3a, 0.080% on jrx_link-clean-3b)
     - 0.097%
     - 1.5%
   * - ``jrx``
     - jrx-clean-5 (0.82% on jrx-clean-3b, 3d and 3e too)
     - 0.82%
     - 1.5%

TopMetal2 lines wider than 5 um keep 5 um apart wherever they run side by side for more than 50 um (rule
TM2.bR of the SG13G2 Layout Rules), in straps and rings too. We measure this on the final layout with our
own script.


Timing budgets
==============

Top ports
---------

Budgets count from the top's register nearest the mean clock arrival over the top's own registers. In the
top's own run the partitions are macros, whose registers the mean cannot see, and the flat run takes the
same set, so both pick the same register (``u_mapper.in_octet[24]`` at the slow corner in run
jrx-route-12). Counted over both levels' registers the mean came about 0.15 ns earlier, which moved every
top budget by that much.
Every input is driven by sg13g2_buf_4 and every output loads 10 fF, except ``sync_n``, which loads 50 fF
because it runs to a pad.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Ports
     - Budget
     - Register
   * - ``phy_lane*``
     - input 2.9 ns
     - PHY input register of the partition
   * - ``sysref``
     - input 3.3 ns
     - SYSREF register, corner region
   * - ``cfg_in_*``
     - input 3.3 ns
     - decoder input, east region
   * - ``cfg_out_*``
     - output 3.3 ns
     - decoder output, east region
   * - ``smp_*``
     - output 3.6 ns
     - output registers, east region
   * - ``sync_n``
     - output 4.0 ns
     - ``sync_n`` registers, north end of the west leg
   * - ``rst_n``
     - input 0, at most 7.272 ns from the pin, no hold check
     - reset synchronizer, corner region
   * - ``scan_in``, ``scan_out``
     - 16 ns in ``shift``, not timed in ``func``
     - first and last cell of each of the top's chains

Every minimum delay is 0. The ``rst_n`` bound ignores the clock latency, since the pin is asynchronous and
is released through the two-stage synchronizer. In ``shift`` the functional ports keep the budgets above
but are not timed, because every register loads its scan input and the tester holds ``rst_n`` high
whenever ``test_mode`` is high.

Partition ports
---------------

Every path across a partition edge runs from a register on one side to a register on the other within
one cycle, so the two sides share 7.272 - 0.22 = 7.052 ns. An input budget is the top's share, from the
clock to the partition pin, and the partition keeps the rest. An output budget is the top's share from the
pin onward. Both count from the partition's own mean register clock arrival.

The budgets come from the flat timing of runs jrx_link-route-4 and jrx-route-6, the sign-off runs of
both levels when the budgets were set (slow corner, ``func``). In the release runs (jrx_link-clean-3b
with jrx-clean-3b for release 1.0 and jrx-clean-3d for release 1.1, jrx_link-clean-3a with
jrx-clean-3e for release 1.2, jrx_link-clean-5 with jrx-clean-5 for release 1.3) every path through a partition port passes flat timing (``make
check-flat-timing``). We split the worst path through each partition pin at the pin. The top's part is the arrival at an input pin, or what the
cycle leaves after an output pin, and the partition's part is the rest. The table gives the largest part
of each kind over the four partitions, and the budget set from them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 25 25

   * - Ports
     - Budget
     - Partition's share
     - Top's part, flat
     - Partition's part, flat
   * - ``phy_a``, ``phy_b``
     - input 4.0 ns
     - 3.05 ns
     - 4.41 ns (``u_link3``)
     - 2.91 ns (``u_link0``)
   * - ``rel_strobe``, ``rel_enable``
     - input 4.5 ns
     - 2.55 ns
     - 2.10 ns (``u_link0``)
     - 1.54 ns
   * - ``ring_in_*``
     - input 4.9 ns
     - 2.15 ns
     - 4.22 ns (``u_link2``)
     - 1.73 ns
   * - ``ring_out_*``
     - output 3.5 ns
     - 3.55 ns
     - 2.80 ns (``u_link1``)
     - 3.46 ns
   * - ``lane_*``, ``stat_*``
     - output 3.0 ns
     - 4.05 ns
     - 2.84 ns (``u_link2``)
     - 4.12 ns (lane b)
   * - ``rst_n``
     - input 5.0 ns
     - 2.05 ns
     - 4.72 ns (``u_link3``)
     - 1.24 ns
   * - ``scan_in``, ``scan_out``
     - 4.0 ns
     - 3.05 ns
     - not sampled in ``func``
     - not sampled in ``func``

The PHY word's top part is the chip's 2.9 ns, about 1.1 ns of port buffer and hold delay in the top, and
up to 0.37 ns by which the top's mean clock arrival trailed the partition's. We give the top 4.0 ns and the
partition 3.05 ns, which covers the 2.91 ns that it took, because the rebuilt top tree balances its leaf
clusters against the partitions' register arrivals and so removes most of that 0.37 ns. This pair is the
tightest, and the partition's PHY registers are now placed at the pins. A ring hop from one partition to the next has no strip register, so its out share, the top's wire
and its in share add up to one cycle: 3.55 + 2.15 = 5.70 ns leaves 1.35 ns of top wire, against 1.32 ns
on the longest hop (``u_link1`` to ``u_link2``). The lane outputs leave the most to the partition, since
lane b's register sits beside its SRAM and its wire runs 900 to 1,500 um through the east corridor to
the north edge.

The minimum delays are 0 on every input and -0.5 ns on ``lane_*``, ``ring_out_*`` and ``stat_*``, as
derived in the previous section, and 0 on ``scan_out``. In ``shift`` every input and every output has a
budget of 10 ns, which leaves the partition 40 - 0.22 - 10 = 29.78 ns, with minimum delays of 0 on the
inputs and -0.5 ns on every output, ``scan_out`` included, because the chains continue at the top.

The partition places each port register in the row next to its pin, except the lane data and error
registers, which take SRAM read data and stay beside the SRAM (see SRAM timing). That puts the PHY input
registers on the south edge and the ring, release, status and valid registers on the north edge.
``ring_in_*`` sits at the east end of the partition's north edge and ``ring_out_*`` at its west end (R0
frame), which puts every ring pin next to the neighbouring partition, including around the inner corner,
where the turned ``u_link2`` has its ring input at the south end of its east edge. The long return from
``u_link3`` to the decoder has two strip registers, in the west strip and in the corner region. Hold on
all of these is the 0.5 ns of the previous section.

The long paths inside are the comma search and barrel shift, the symbol decode with the disparity chain,
the 32-bit counters with four increments a cycle, the SRAM read and the mapper's 32-way selection. Flat
timing over both levels with extracted parasitics is the final judge.

Slew at the partition pins
--------------------------

Every partition pin, input or output, must switch within the bound below at the top, clock pin
included. The bound is kept in ``constraints/partition_pins.tcl``, which the partition's flow and views
and the project's check read.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - slow
     - typ
     - fast
   * - Largest slew
     - 1.00 ns
     - 0.75 ns
     - 0.50 ns
   * - Smallest edge in the model
     - 0.05 ns
     - 0.04 ns
     - 0.03 ns

On release 1.3 the PHY pins saw up to 1.67 ns at slow (sg13g2_buf_1 drivers into about 0.18 pF), the
ring inputs 1.43 ns behind their hold delay cells, and the ring and scan outputs up to 1.54 ns into
0.24 pF of the top's wire. A PHY input's first cell takes about 0.3 ns more per ns of input slew, so an
edge of 1 ns costs about 0.3 ns of the PHY pair's budget at most, and 77 of the 828 pins lay above
1.0 ns against 240 above 0.75 ns (record jrx-bound-1). At fast the slews were 0.39 to 0.67 times those at
slow, and 28 pins lay above 0.5 ns.

The partition's timing model writes each input's setup and hold as a table over input slew between
the smallest edge and the bound, so the top times an input at the slew it gives. Beyond the bound the
table is extrapolated. The partition's flow sizes its output drivers for 0.25 pF within the bound. The
bound is not yet a pin limit of the model, because the top's flow, which would then repair to it,
overflowed its global route on the layout of release 1.3 (record jrx-bound-1). ``make
check-partition-slew`` reports the worst slew of every pin group at slow and fast against the bound.

Wire model
----------

Both flows estimate their wires with layer and via RC fitted to sign-off's own extraction, not with the
platform's figures. ``scripts/fit_layer_rc.py`` (``make rc-fit``) fits the resistance and capacitance per
um of each layer, and the resistance per cut, to the routed layouts and slow SPEF of both levels and
generates ``flow/common/parasitics.tcl``, which both flows read. The fit gives Metal5 0.218 fF/um against
0.086 fF/um before and 20 ohm per cut on Via1 to Via4 against 2 ohm, and the capacitance is scaled by 1.12
at the slow corner and 0.88 at the fast corner, as sign-off does. On the 20 worst endpoints of the top's
global route the estimate was 1.837 ns optimistic on average with the platform's figures and 0.075 ns with
the fitted ones (run rc-correlation-1).


Verification
============

Testbench
---------

The testbench drives a JESD204B transmitter model on all eight lanes (8b/10b, scrambling, ILAS,
character replacement, SYSREF and a response to SYNC~) and the host side of the configuration port. It
checks the outputs against the reference model (``tb/jrx_ref_model.sv``), which predicts the sample words,
control bits, valid flag and register values from the transmitted octets and the configuration. The
testbench and the reference model are written from this specification, not from the RTL. The partition is
tested where it stands, in the top's testbench. Each run is chosen by its name (``+test=NAME``), and the
sign-off bench runs all twelve at both levels, on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Drives and checks
   * - workload
     - the reset values of the top's registers and of link 0's, then a start-up at F = 2, K = 32 with
       descrambling on every link and 3,000 cycles of traffic on all lanes, and the ILAS capture of every
       lane read back. It prints the figure sample_bits_per_cycle (256 expected) and gives the activity
       for power
   * - offsets
     - a start-up and four restarts through the restart bit, each with new line delays, so that the lanes
       use all 40 bit offsets and /R/ arrives in every symbol slot. ALIGN and equal latency are checked
   * - skew_gap
     - restarts through RBD writes after a calibration start-up. Lane 7 late by P-4 words is refused at gaps
       1 and 3 and released at 2 (references 2 and P-2), equal lanes are refused at gaps P, P-1 and 1 and
       released at P-2, and lane 3 late by P-1 words is refused at every RBD. GAP and GAP_ERROR are checked,
       and SYNC~ must fall again after every refusal
   * - partial_resync
     - soft resets of links 1, 2 and 0 at different strobe phases, one of them held, a transmitter restart
       on link 3, a relock of link 2 at another bit offset one word later (rejoin one word off, same
       latency), and link 1 two words later (refused and flagged) and back. The other links keep releasing
   * - error_markers
     - error injection with frequent character replacement, descrambling on links 0 and 1 and then on
       links 2 and 3, checking ``smp_ctrl`` on every octet that an error reaches, the counters and the
       position errors
   * - error_bursts
     - every counted kind of error, a counter clear during errors, a threshold less one without a resync,
       and two bursts to the threshold, each followed by a resync and a rejoin
   * - ilas_fail
     - a wrong FCHK on lane 5 at start-up at F = 4, K = 32 (P = 32), expecting a restart of all links and
       then a release, swapped lane IDs on link 1, and the transmitter of link 2 at F = 4, K = 5 against
       F = 2, K = 10. Both expect no release, SYNC~ low again and the ILAS error bits
   * - layouts
     - the mapper at the built S: same-lane pairs at F = 2, random placements and repeated sources written
       in mid-traffic, then F = 1, K = 20 with samples across the two lanes of a link
   * - resets
     - register access rules, invalid and unmapped requests, dropped requests, a request with idle cycles
       between its two words, the shortest ``rst_n``, ``rst_n`` in mid-traffic with a request in the first
       cycle that can take it, a link soft reset alone and one that ``rst_n`` ends
   * - framing
     - start-up at F = 1, K = 20 (P = 5) with chained /F/ replacement, then F = 1, K = 24, F = 2, K = 22,
       F = 4, K = 8, F = 8, K = 3, F = 32, K = 1 and F = 256, K = 4 (P = 256) with line delays up to six
       words. At P = 256 a link relocks one word later and must keep its latency
   * - lane_faults
     - D28.0 in every slot of the last /K/ word before the ILAS (the ILAS still passes), a different
       resync threshold on each link (20 reached by /Q/ of the wrong disparity, 255 by 280 not-in-table
       symbols, 2 by errors in code-group sync and in the ILAS), 24 errors of every counted kind per lane
       with K23.7, K27.7, K29.7 and K30.7, counters past 1,024 cleared by a soft reset, one counter cleared
       per link, stray characters in an ILAS that passes, an extra /R/ and /A/ and a missing /Q/ and /A/ in
       ILAS that fail, and an ILAS cut by four /K/, after which the lanes take the next ILAS while SYNC~
       stays high
   * - link_control
     - each link's THRESHOLD and ILAS_EXPECT written and read back link by link, a SYSREF pulse half a
       multiframe out of phase (phase error flagged, LMFC not moved), link 0 reframed for two multiframes
       while released (read alignment error, lanes kept released), lane masks 0x69, 0x96 and 0xFF with
       errors on every lane and clears sent to the disabled lanes, whose counts stay frozen, and every
       link relocked two words later (refused, flagged) and back

The netlist runs start with every register, memory and testbench variable at 1 or at random values, so
no check may depend on a start value. Every testbench variable is set before it is read, and the clock
and ``rst_n`` have declared start values, so that no edge appears at time 0. Nothing is judged before
``rst_n`` first falls. The reset values of the outputs are checked from the second rising edge after the
fall, and the outputs are compared with the model from the third edge after ``rst_n`` rises, when the
internal reset has ended.

Protocol models
---------------

The link bring-up protocol (SYNC~, code-group sync, ILAS, release and partial resync) is model-checked in
Murphi by two models, ``model/messages.m`` and ``model/release.m``. ``make model`` checks both with rumur
on four threads, outside CI, and fails on any error and on a run longer than five minutes. Their notes,
in ``model/findings.rst``, give the properties, the counterexamples and the testbench cases that come from
them.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 12 38

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - release
     - 4,720,056
     - 5,049,276
     - 11 s
     - no error
   * - messages
     - 33,015,516
     - 88,353,134
     - 108 s
     - no error

The message model follows the transmitters, the lane receivers and the release and SYNC~ controllers as
exchanged messages, two links of one lane each, five ticks to a multiframe. One fault is allowed per run
(failed ILAS, error threshold, soft reset, transmitter restart or a write of the restart bit). With the
error threshold, the soft reset and the transmitter restart, the lane delay may also move by -1 to +2
ticks. It leaves out the second lane of each link, /A/ and /F/ in the data phase, SYSREF phase errors and
re-arm, writes to RBD, K and F, disabled links and lane enable bits, and a second fault in one run.

The release model follows the release pipeline edge by edge, from the LMFC and strobe registers through
the capture, decision and ``rel_enable`` registers to the partition's read side, with two links of one
lane each, P of 5 and 6, every RBD and lane skews up to 7 words. One event is allowed per run (a sync
request, the restart bit or a transmitter restart), again with a lane delay move of -1 to +2 words. It
assumes that every transmitter has one LMFC phase and starts its ILAS on the first LMFC boundary after
it sees SYNC~ high, that SYNC~ reaches it 2 cycles after the ``sync_n`` register, that it answers a low
SYNC~ with /K/ one cycle later, and that a symbol reaches the lane state machine 5 cycles plus the lane
skew after it leaves. It leaves out lanes of one link with different skews, the HUNT and CHECK states,
writes to RBD, K and F while running, and SYSREF phase errors. Its round trip is at most 17 cycles, inside
the bound of the start-up section (23 cycles at P = 5, F = 2), so the bound itself is not tested.

The models rest on a few decisions that keep them small. A multiframe of the message model is five ticks,
and its decisions use the gap measured from the write phase, not the tick in which a status message
arrives. A relock takes effect only after the /K/ of a transmitter restart, and no symbol overtakes the
one before it. The multiframe index is counted modulo 4 and the bring-up modulo 2, and links with delays
(a, b) and (b, a) are explored once. A lane stays captured from its capture until its link's SYNC~ falls,
as it does in the RTL.

The release model found that the first release rules could take data that a restart had cancelled as a new
bring-up, and both models found that a lane that fell back to CGS on its own could be released again
without a gap check. The capture blanking and the rule for a falling ``stat_ready`` (both in the release
section) are the fixes. Both rules are needed. With the falling ``stat_ready`` rule alone the release
model still captures cancelled data, and with the blanking alone both models release a lane two words from
its start-up gap. The design review lists these findings as M1 to M3.

Own checks
----------

Besides the sign-off command, our own checks cover what it doesn't measure. Each is a make target
with a twin (``check-NAME-bad``) that must fail on a broken input.

.. list-table::
   :header-rows: 1
   :widths: 17 45 38

   * - Check
     - Judges
     - Limit
   * - Four-state reset (``check-xprop``)
     - the RTL, the RTL top with the synthesized partition and both synthesized levels in Icarus, for 400
       cycles after the shortest reset from an unknown state
     - no unknown on ``sync_n``, ``smp_valid``, ``smp_ctrl`` and ``cfg_out_valid``, nor on the data while
       valid, and every request answered
   * - Scan shift (``check-scan``)
     - the final netlists at 25 MHz in ``test_mode`` with ``rst_n`` high, the partition's 4 chains and the
       top's 20, with a marker and long runs of 1 and 0
     - every chain returns its pattern and every flop of the netlist is on a chain
   * - Release strobe structure (``check-strobe``)
     - the final netlists of both levels
     - one register drives every partition's ``rel_strobe`` through buffers and inverter pairs only, and
       in the partition ``rel_strobe`` and ``rel_enable`` each reach exactly one register
   * - Release to output latency (``check-latency``)
     - a full bring-up in Icarus on the RTL and on the final netlists
     - at most 8 cycles from strobe to ``smp_*``, equal on every lane
   * - Insertion delay and skews (``check-clock-tree``)
     - both levels flat, sign-off netlists and parasitics, slow and fast corners
     - insertion 5.1 ns, partition tap skew 150 ps, skew over all flops 0.6 ns (SRAMs count for insertion
       only)
   * - Hold-buffer share (``check-hold-share``)
     - each level's newest database, counting cells named hold* and delay cells off the clock tree
     - less than 10% of the standard-cell area
   * - Utilization (``check-utilization``)
     - the placed partition, cells and SRAMs over the core, fill and decap left out
     - 52% plus or minus 3 points
   * - Channels (``check-channels``)
     - plain channels between neighbouring macros of each level (SRAMs, partitions)
     - 40 um
   * - TopMetal2 spacing (``check-tm2-spacing``)
     - the top's database, and its GDS where there is one
     - 5 um between TopMetal2 lines wider than 5 um that run side by side for more than 50 um
   * - Layers (``check-layers``)
     - the top's signal nets and the clock trunk from ``link_clk`` to the partition clock pins
     - signals at or below Metal5, the trunk on Metal5 and TopMetal1 apart from stubs of 25 um
   * - Clock slew (``check-clock-slew``)
     - clock-path slew against a ``set_max_transition -clock_path`` of the constraints
     - none is set, so it reports n/a and is not needed
   * - Flat timing (``check-flat-timing``)
     - both levels flat with their parasitics joined across the partition edges, both modes and corners
     - setup and hold slack of 0 or more over the design and through every partition port group, with
       the top's port budgets counted from its own registers as in its own run
   * - Partition floorplan (``scripts/check_floorplan.tcl``, in the partition flow)
     - the partition's database and flow settings, also on a broken copy in CI
     - the outline, 52% plus or minus 3 points, SRAM orientations and 10 um keep-outs, pin sides, signals
       at or below Metal4, four chains with every scan flop

The layers check judges the global-route guides where the database has no wires, and then leaves the
trunk out. Flat timing fails when either level has no parasitics.

RTL freeze
==========

The RTL is frozen at commit ``ecaf8f2`` (MAP_SOURCES = 16). A later RTL change needs a reason from a
report, a review or a failing test. Four have been made since: the pipelined register reads of the
links and the corner registers (commit ``91b3d8e``, for the reason given in Configuration and ring), each
lane's registers in a module of their own (``jrx_lane_regs``, commit ``b783d96``), the lane receive mends
of commit ``591bedd``, and the slot stage's release of a taken /R/ (commit ``9fc87e0``). The outlines are
fixed with the freeze.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Outline
     - die_area_um2
   * - ``jrx_link``
     - rectangle of 1,411.2 by 823.2 um
     - 1,161,699.84
   * - ``jrx``
     - L of six vertices in a box of 4,265.6 by 2,902.4 um, notched at the north-east (6.185 mm² inside
       the L)
     - 12,380,477.44 (the box)
