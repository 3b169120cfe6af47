=======================
Antioquia-JRX interface
=======================

This document gives what is seen at the ports and registers of both levels, fully enough to verify the
design from them. Timing words follow the specification: cycle n is the clock period after rising edge n,
and a register is high in cycle n when edge n loaded it. Budgets are in mode ``func`` and count from the
mean clock arrival at the port registers.


Top-level ports
===============

Every input is driven by sg13g2_buf_4 and every output loads 10 fF, except ``sync_n`` (50 fF).

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 20 43

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``link_clk``
     - in
     - 1
     - 137.5 MHz, 25 MHz in ``shift``
     - link clock, the only clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous, at most 7.272 ns
     - reset, active low, asserted asynchronously and released through the top's synchronizer
   * - ``phy_lane0`` to ``phy_lane7``
     - in
     - 40 each
     - input 2.9 ns
     - PHY word of lane N, bit 0 received first
   * - ``sysref``
     - in
     - 1
     - input 3.3 ns
     - SYSREF, sampled on ``link_clk``
   * - ``cfg_in_valid``
     - in
     - 1
     - input 3.3 ns
     - ``cfg_in_data`` holds a request word
   * - ``cfg_in_data``
     - in
     - 16
     - input 3.3 ns
     - request word
   * - ``cfg_out_valid``
     - out
     - 1
     - output 3.3 ns
     - ``cfg_out_data`` holds a response word
   * - ``cfg_out_data``
     - out
     - 16
     - output 3.3 ns
     - response word
   * - ``smp_data``
     - out
     - 256
     - output 3.6 ns
     - output octet j in bits [8j+7:8j]
   * - ``smp_ctrl``
     - out
     - 16
     - output 3.6 ns
     - bit k is the OR of the error markers of output octets 2k and 2k+1
   * - ``smp_valid``
     - out
     - 1
     - output 3.6 ns
     - OR of the eight lanes' ``lane_valid``, delayed with the data, so high when ``smp_data`` holds a
       released word of at least one lane
   * - ``sync_n``
     - out
     - 4
     - output 4.0 ns
     - SYNC~ of link N in bit N, active low
   * - ``scan_en``
     - in
     - 1
     - case analysis
     - scan enable and clock gate test enable, 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - case analysis
     - reset bypass and soft resets held off, 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 20
     - input 16 ns in ``shift``, not timed in ``func``
     - chain inputs, bits [4N+3:4N] to ``u_linkN``, bits [19:16] the top's own
   * - ``scan_out``
     - out
     - 20
     - output 16 ns in ``shift``, not timed in ``func``
     - chain outputs, same order

The samples, control bits and valid flag leave from the ``smp_*`` output registers 7 edges after the
release strobe. A lane that is not released contributes octets of 0 with their error markers set.

The outputs are cleared asynchronously when ``rst_n`` falls and hold their reset values until the
internal reset ends: ``sync_n`` 4'b0000, ``cfg_out_valid`` 0, ``cfg_out_data`` 0, ``smp_valid`` 0,
``smp_data`` 0 and ``smp_ctrl`` 16'hFFFF. In the RTL ``scan_out`` is tied to 0, since the flow stitches
the chains.


Partition ports
===============

The budgets are derived from the top's in the specification. The four instances are identical and have
no strap inputs.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 18 45

   * - Port
     - Dir
     - Width
     - Budget
     - Meaning
   * - ``link_clk``
     - in
     - 1
     - tree tap
     - link clock, from the top's clock tree
   * - ``rst_n``
     - in
     - 1
     - input 4.0 ns
     - the top's synchronized reset, retimed once more inside
   * - ``phy_a``, ``phy_b``
     - in
     - 40 each
     - input 3.2 ns
     - PHY words of lane a (2N) and lane b (2N+1), bit 0 received first
   * - ``rel_strobe``
     - in
     - 1
     - input 4.5 ns
     - release strobe, high for one cycle per multiframe
   * - ``rel_enable``
     - in
     - 1
     - input 4.5 ns
     - the link may be released
   * - ``lane_a_data``, ``lane_b_data``
     - out
     - 32 each
     - output 4.0 ns
     - released word, octet s in bits [8s+7:8s], 0 when not released
   * - ``lane_a_err``, ``lane_b_err``
     - out
     - 4 each
     - output 4.0 ns
     - error marker of octet s in bit s, 4'b1111 when not released
   * - ``lane_valid``
     - out
     - 2
     - output 4.0 ns
     - bit 0 lane a, bit 1 lane b released
   * - ``stat_ready``
     - out
     - 2
     - output 4.0 ns
     - lane may be released, high from the edge that writes word 0 of the first data multiframe
       while the lane stays in DATA
   * - ``stat_sync_req``
     - out
     - 1
     - output 4.0 ns
     - the link wants SYNC~ low, high in reset, in soft reset or while an enabled lane lacks code-group
       sync
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - input 4.0 ns
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - output 4.0 ns
     - ring word to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - case analysis
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - 4.0 ns, 10 ns in ``shift``
     - the partition's four chains

In reset the partition drives ``lane_a_data`` and ``lane_b_data`` 0, ``lane_a_err`` and ``lane_b_err``
4'b1111, ``lane_valid`` 0, ``stat_ready`` 0, ``stat_sync_req`` 1 and ``ring_out_valid`` and
``ring_out_data`` 0. A soft reset brings the lane and status outputs to the same values at the edges
given under Link node registers, and leaves the ring running.

Every path that crosses between the levels needs 0.5 ns of minimum delay for hold, as derived in the
specification. Every partition output except ``scan_out`` in ``func`` has a minimum output delay of
-0.5 ns, so it changes no earlier than 0.5 ns after the mean clock arrival, and every input is checked with
a minimum input delay of 0, so the top supplies the margin on its paths into a partition. In ``shift``
every partition input and output has a budget of 10 ns, and ``scan_out`` carries the -0.5 ns too. The top's
minimum delays are 0, and ``rst_n`` has no hold check.

Release timing at the partition
-------------------------------

The partition registers ``rel_strobe`` and ``rel_enable`` together. A lane starts a release when the
registers hold both high in a cycle in which the lane's ``stat_ready`` is high. Its read address is 0 at the
next edge, and its first word appears on ``lane_*`` with ``lane_valid`` high one edge after that, so a
strobe that the top drives in cycle S shows at the lane outputs from edge S+3. The read address counts up
by one per cycle, wraps after P-1 and is 0 again at every strobe.

The release continues while the registered ``rel_enable`` and the lane's ``stat_ready`` stay high. If
either is low in a cycle, the lane reads nothing at the next edge and the lane outputs show data 0, error
bits 4'b1111 and ``lane_valid`` low from the edge after that. Counted from the port, ``rel_enable`` low in
cycle X gives the unreleased outputs from edge X+3, the same delay as a release.


Configuration packets
=====================

A request is two words on ``cfg_in_data``, each marked by ``cfg_in_valid``, and cycles without a word may
come between them. The first word is the header and the second the data, which a read ignores.

.. list-table:: Request header
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [15:14]
     - op
     - 0 read, 1 write, 2 and 3 invalid
   * - [13:11]
     - node
     - 0 top, 1 to 4 links 0 to 3, 7 every link (write only), 5 and 6 invalid
   * - [10:8]
     - zero
     - sent as 0 and ignored
   * - [7:0]
     - address
     - register address in the node

The decoder pairs the words in order of arrival from the end of reset, so every second word is a header.
The response is two words on ``cfg_out_data`` in consecutive cycles with ``cfg_out_valid`` high. Word 0
is the request header with bit 10 replaced by the error flag, which is set if the request is invalid (op 2
or 3, node 5 or 6, a broadcast read) or the address is not mapped. Word 1 is the read data, or for a write
the register's value after the write, or 0 when the error flag is set.

The response to a broadcast write comes when the message has passed every link and returned. Its word 1 is
the data written and its error flag is never set, because the link nodes pass a broadcast on unchanged. A
broadcast to an address that the links don't map is therefore not reported.

The response latency depends only on the target. It is counted from the cycle in which the request header
is on ``cfg_in_data`` (cycle c) to the cycle in which the response header is on ``cfg_out_data``, with the
request's data word in the cycle after its header. Every idle cycle between the two request words adds one
cycle, to the latency and to the access edge.

The access edge n is the edge at which a write loads its register and at which the pulse bits and the
clears of a write act. A read returns the register as it is in cycle n, so a read after a write sees the
write and every hardware update up to edge n.

.. list-table:: Response latency
   :header-rows: 1
   :widths: 44 24 12 20

   * - Target
     - Header
     - Cycles
     - Access edge
   * - Corner registers (CONTROL, FRAMING, RBD, STATUS, GAP_ERROR, GAP, GAP_REF) and unmapped top addresses
     - node 0, address other than 0x05 and 0x20 to 0x3F
     - 10
     - c+5
   * - East registers (DROPPED, MAP)
     - node 0, address 0x05 or 0x20 to 0x3F
     - 6
     - c+4
   * - ``u_link0``, first on the ring
     - node 1
     - 22
     - c+6
   * - ``u_link1``, second on the ring
     - node 2
     - 22
     - c+9
   * - ``u_link2``, third on the ring
     - node 3
     - 22
     - c+12
   * - ``u_link3``, fourth on the ring
     - node 4
     - 22
     - c+15
   * - Every link (broadcast write)
     - node 7, op 1
     - 21
     - c+6, c+9, c+12 and c+15 in ``u_link0`` to ``u_link3``
   * - Invalid request, answered by the decoder
     - op 2 or 3, node 5 or 6, or node 7 with op 0
     - 4
     - none

The four links answer in the same number of cycles because every message goes round the whole ring. An
unmapped address in a link takes as long as a mapped one.

A request is pending from its first word to the last word of its response, and one request is executed
at a time. A request whose first word arrives while another is pending is dropped, gets no response and is
counted in DROPPED, and its data word is ignored. For a pending request with its header in cycle c and a
latency of L, a first word in any cycle up to c+L+1 (the cycle of the last response word) is dropped and
counted at the edge two cycles after it, and a first word in cycle c+L+2 or later is taken.


Ring
====

The ring carries 16-bit words, each marked by its valid bit, from the top through ``u_link0``,
``u_link1``, ``u_link2`` and ``u_link3`` back to the top. A message is a header word followed in the next
cycle by its data word. A header that is not followed at once by a data word is dropped by the node.

.. list-table:: Ring header
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Values
   * - [15:14]
     - op
     - 0 read, 1 write, 2 response
   * - [13:11]
     - hop
     - 1 to 4 for links 0 to 3 as sent by the top, 7 broadcast write, 0 in a response
   * - [10]
     - error
     - set in a response when the address is not mapped
   * - [9:8]
     - zero
     - 0
   * - [7:0]
     - address
     - register address

The top sends a request for link N with hop N+1. Each link node registers the words it receives and
handles a message as follows, with its output registered too:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Message received
     - Node action
   * - read or write, hop 1
     - executes it and sends a response (op 2, hop 0, the error bit, the address) with the read data or the
       value after the write, 0 on error
   * - read or write, hop 2 to 6
     - forwards it with hop less one
   * - write, hop 7
     - executes it and forwards it unchanged
   * - response
     - forwards it unchanged

A node executes a write in the cycle in which the data word reaches it and reads the register for the
response in the next cycle, so a write returns the register's value after the write. The read data is
registered once more inside the node before it leaves. A node that forwards a message passes a word on
``ring_in_data`` in cycle t to ``ring_out_data`` in cycle t+3. The node that executes a request puts the
response header on ``ring_out_data`` in cycle t+4, where t is the cycle of the request header on
``ring_in_data``, and the data word in cycle t+5. The hops between nodes are direct except
the return from ``u_link3`` to the top, which passes two strip registers. One request is outstanding at a time, so the ring carries at most one
message at a time. A link's ring node keeps running during its soft reset.


Link node registers
===================

Registers are 16 bits. Unlisted bits read 0. RW registers return the value written, RO registers ignore
writes, and W1C bits are cleared by writing 1. An address not in the table is not mapped: a read returns
0 and a write has no effect, both with the error bit set.

.. list-table::
   :header-rows: 1
   :widths: 11 18 10 49 12

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CONTROL
     - RW
     - [0] soft reset, [1] lane a enable, [2] lane b enable, [3] descrambling enable
     - 0x0006
   * - 0x01
     - FRAMING
     - RW
     - [7:0] F-1, [12:8] K-1
     - 0x1F01
   * - 0x02
     - THRESHOLD
     - RW
     - [7:0] resync error threshold, 0 turns it off. Each lane compares it with its own count of all
       three error kinds since it entered CGS (8 bits, saturating, not readable) and goes to FAIL at the
       edge after a cycle in which the count is at or above the threshold
     - 0x0000
   * - 0x03
     - LANE_ID
     - RW
     - [4:0] expected LID of lane a, [12:8] of lane b
     - 0x0100
   * - 0x04 to 0x0A
     - ILAS_EXPECT
     - RW
     - expected ILAS octet 2k in [7:0] and 2k+1 in [15:8] at address 0x04+k, octets 0 to 12 (0x0A holds
       octet 12 only)
     - 0x0000
   * - 0x10, 0x11
     - STATUS_A, STATUS_B
     - RO, W1C
     - [0] cgs, [1] ILAS passed (set when an ILAS passes, cleared at the next first /R/, by a failed ILAS
       and by soft reset), [2] data phase (the lane writes its buffer), [3] ready (``stat_ready``), [4]
       released (the lane reads its buffer), [8] ILAS error (W1C), [9] position error (W1C), [10] read
       alignment error (W1C)
     - 0x0000
   * - 0x12
     - ALIGN
     - RO
     - [5:0] lane a, [13:8] lane b, each the bit of the PHY word that carries bit a of octet 0 (0 to 39).
       It is set at the first /R/ after each code-group sync, and between a search and that /R/ only its
       value modulo 10 holds
     - 0x0000
   * - 0x20, 0x21
     - DISPARITY_A low, high
     - RO, write clears
     - 32-bit saturating counter, bits [15:0] at the low address, snapshot of bits [31:16] at the high
       address
     - 0x0000
   * - 0x22, 0x23
     - NOT_IN_TABLE_A low, high
     - RO, write clears
     - as above
     - 0x0000
   * - 0x24, 0x25
     - UNEXPECTED_A low, high
     - RO, write clears
     - as above
     - 0x0000
   * - 0x28 to 0x2D
     - lane b counters
     - RO, write clears
     - same order as lane a
     - 0x0000
   * - 0x30 to 0x36
     - ILAS_CAPTURE_A
     - RO
     - received ILAS octet 2k in [7:0] and 2k+1 in [15:8] at address 0x30+k, octets 0 to 13
     - 0x0000
   * - 0x38 to 0x3E
     - ILAS_CAPTURE_B
     - RO
     - as above for lane b
     - 0x0000

Reading the low half of a counter also copies its high half into the counter's snapshot, which the high
address returns, so a read of the low half followed by the high half gives one 32-bit value. A write of
any data to either half clears the counter and its snapshot. The status bits [4:0] are live, and the W1C
bits are sticky until cleared. The soft reset clears the lane state, counters, snapshots, captures and
sticky bits, and leaves CONTROL, FRAMING, THRESHOLD, LANE_ID and ILAS_EXPECT as they are. Counting from
the edge n that loads CONTROL, the soft reset clears the link at edge n+1, where ``stat_sync_req`` rises
and ``stat_ready`` falls, and the lane outputs show unreleased words from edge n+2. While it lasts, the
status bits, ALIGN, the counters, the snapshots and the captures read 0.

A lane whose enable bit is 0 is frozen with its receiver. A counter clear sent to it does nothing, and so
does a write of 1 to STATUS bit 8 or 9. Bit 10 belongs to the read side, which keeps running, so it is
cleared as usual. Clearing an enable bit at edge n stops the lane's reads, so ``stat_ready`` and the
released bit fall at edge n+1 and the lane outputs show unreleased words from edge n+2.


Top node registers
==================

The same conventions apply. The MAP reset values and the entry bits in use depend on the built
``MAP_SOURCES`` value (S, 16 in the frozen RTL).

.. list-table::
   :header-rows: 1
   :widths: 11 15 10 52 12

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x00
     - CONTROL
     - RW
     - [0] enable (the release controller runs, and while it is 0 every SYNC~ is low), [1] restart (write
       1, self-clearing, reads 0), [2] SYSREF re-arm (write 1, self-clearing, reads 0), [11:4] lane enable
       mask, lanes 0 to 7
     - 0x0FF0
   * - 0x01
     - FRAMING
     - RW
     - [7:0] F-1, [12:8] K-1
     - 0x1F01
   * - 0x02
     - RBD
     - RW
     - [7:0] release delay, 0 to P-1. A value of P or more gives no strobe, so nothing is released
     - 0x0000
   * - 0x03
     - STATUS
     - RO, W1C
     - [0] LMFC aligned (set by the first armed SYSREF edge, cleared only by ``rst_n``), [1] SYSREF phase
       error (W1C), [2] running (set at the edge after a passing start-up decision, one strobe before the
       first release, and cleared by every restart), [7:4] ``rel_enable`` of link N in bit 4+N, which rises
       one strobe before the link's data flows
     - 0x0000
   * - 0x04
     - GAP_ERROR
     - W1C
     - [7:0] gap error of lane 0 to 7
     - 0x0000
   * - 0x05
     - DROPPED
     - RO, write clears
     - dropped requests, 16-bit saturating, a clear in the same cycle as a drop leaves 1
     - 0x0000
   * - 0x08 to 0x0F
     - GAP
     - RO
     - [8:0] gap of lane 0 to 7 at its last counted capture, 0 after ``rst_n``. A ``stat_ready`` rise that
       is not captured leaves it
     - 0x0000
   * - 0x10 to 0x17
     - GAP_REF
     - RO
     - [8:0] reference gap of lane 0 to 7, [15] valid
     - 0x0000
   * - 0x20 to 0x3F
     - MAP
     - RW
     - [4:0] candidate index of output octet j at address 0x20+j, used masked to log2(S) bits and read
       back as written
     - j mod S

A link is enabled when either of its lanes is in the lane enable mask. The host keeps the mask equal to
the lane enable bits of the links' CONTROL registers. A write to CONTROL that changes the mask restarts
all links, and so does clearing the enable bit, since both change which links take part. A write that
leaves the mask as it is, with the restart bit at 0, only sets the enable bit. The re-arm bit must be
written while the enable bit is 0, because an armed SYSREF edge moves the LMFC without a restart (see the
next section).


Collisions and ordering
=======================

The tables give the outcome wherever two requests can meet on one address or resource. Every case has one
outcome, so no order is left free. Cycle c is the cycle of a request's header on ``cfg_in_data`` and edge n
its access edge (section Configuration packets).

Configuration port and ring
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Request while another is pending
     - The new request is dropped with both its words, gets no response and adds 1 to DROPPED. The pending
       request completes normally. The window is given under Configuration packets.
   * - Broadcast write and another request
     - A broadcast is one request and stays pending until its last response word, by which time all four
       links have executed it. A request whose first word comes in that window is dropped and counted,
       whatever its node. A broadcast that comes while another request is pending is dropped the same way
       and reaches no link.
   * - Two responses, or two ring messages, at once
     - Cannot happen, since one request is outstanding at a time.
   * - A message reaching a link node in the cycle after the data word of a request that the node executes
     - Cannot happen, since the top sends the next message only after the response has come back. A node
       that received one would send its pending response whole and lose the header of a message it
       forwards, so the next node drops the lone data word and the decoder would wait for a response
       until ``rst_n``. A message that the node executes itself is answered normally after the pending
       response.

Link registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Counter clear (a write to either half) in the same cycle as new errors
     - The clear wins over the old count, and the counter holds the number of errors of cycle n-1 (0 to 4)
       after edge n. The response to the write returns that number for the low half and 0 for the high
       half.
   * - Counter read in the same cycle as an increment
     - The read returns the count of cycle n, before that cycle's increments. The low half and the
       snapshot of the high half come from the same cycle, so the pair never tears.
   * - Read of a counter's low half and a write of its high half
     - They never meet in one cycle, since requests are executed one at a time. A write to either half
       between the low and the high read clears the snapshot, so the high read returns 0 while the low
       read came from before the clear. A write before the low read clears the counter, which then counts
       afresh.
   * - High half read without a preceding low half read
     - Returns the snapshot of the last low half read, or 0 after a reset, soft reset or clear.
   * - W1C write in the same cycle as a new event that sets the bit (STATUS bits 8 to 10)
     - The set wins, and the bit stays set. The write's response shows it set.
   * - THRESHOLD written at or below a lane's current error count
     - The lane compares with the new value from cycle n. A lane in CGS, ILAS or DATA whose count is at
       or above it goes to FAIL at edge n+1, as if the count had just reached it, and its link raises
       ``stat_sync_req`` at edge n+2 and resyncs. No ILAS error is set. A lane in HUNT, CHECK or FAIL has
       a count of 0 and is not affected, and a value of 0 stops the compare from cycle n.
   * - Counter clear or W1C write to a disabled lane
     - The counters and STATUS bits 8 and 9 are frozen with the lane and keep their values. Bit 10 is
       cleared, since the read side keeps running.
   * - Request to a link in soft reset, or in the first cycle after it
     - Executed normally, since the ring node and the configuration registers keep running. Status,
       ALIGN, counters and captures read 0 while the soft reset lasts, and counter clears and W1C writes
       change nothing then.
   * - Soft reset written during an access
     - The write that sets CONTROL bit 0 returns CONTROL with that bit set, and the link clears at edge
       n+1. Messages passing through the link are forwarded normally. A broadcast of the bit resets
       ``u_link0`` to ``u_link3`` at edges c+6, c+9, c+12 and c+15, each three cycles after the previous
       one.
   * - Soft reset of a released link
     - The link raises ``stat_sync_req``, loses ``rel_enable`` and resyncs alone, while the others keep
       releasing.
   * - Write to a link's FRAMING while running
     - Takes effect in that link at once, and its lanes may count errors and set sticky bits until the
       top's restart brings them up again. The host writes every link's FRAMING (one broadcast) and then the
       top's FRAMING, and clears the sticky bits and counters after the restart. The LMFC counter runs on
       through the top's FRAMING write, so after a change of P the host re-arms SYSREF with the enable bit
       at 0.
   * - Write to a link's CONTROL lane enable while running
     - Clearing the bit stops the lane's reads at once, and ``stat_ready`` falls at edge n+1. Its receiver,
       counters and captures freeze. The top treats the falling ``stat_ready`` as a sync request from the
       link. The host then writes the top's lane enable mask to match, which restarts all links with the
       new set of lanes. Setting the bit again resumes from the frozen state, so the host applies a link
       soft reset with it.

Top registers and release
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - W1C write in the same cycle as a new event that sets the bit (STATUS bit 1, GAP_ERROR)
     - The set wins, and the bit stays set.
   * - Drop in the same cycle as a DROPPED clear
     - DROPPED reads 1 afterwards.
   * - MAP write during traffic
     - The entry loads at edge c+4, and both selection stages take their bits of it at edge c+5, so every
       octet of one ``smp_*`` cycle uses one table state. The first ``smp_*`` cycle that uses the new entry
       is cycle c+6, in which the first word of the write's response is on ``cfg_out_data``.
   * - Write to RBD or to the top's FRAMING, or a CONTROL write that changes the lane enable mask or sets
       the restart bit
     - Any such write, whatever its value, restarts all enabled links together as at start-up, with the
       reference gaps cleared. This holds before the first release and while running.
   * - Such a restart at the edge of a start-up or rejoin decision
     - The restart wins. No link is released, the reference gaps are cleared and SYNC~ falls. Gap error
       bits that a failing decision sets at that edge are still set.
   * - ``rel_enable`` changing near a strobe
     - Only the value that the partition samples with the strobe starts a release. A rise sampled after the
       strobe waits for the next strobe. A low sampled at any edge ends the release, with the lane outputs
       unreleased two edges later.
   * - Read and write of one SRAM address at one edge
     - Prevented by the gap rule. A lane is released only with a start-up gap from 2 to P-2 or a rejoin gap
       within one word of it, so from 1 to P-1, and a gap of P, which would collide, is never released.

SYSREF
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SYSREF edge near a re-arm write
     - The re-arm takes effect at edge c+5. A rising edge whose first high cycle on ``sysref`` is c+4 or
       later loads the counter, and an earlier one is only checked for phase.
   * - SYSREF edge while lanes are released, not armed
     - In phase nothing happens. Out of phase the SYSREF phase error is set, and the LMFC, the strobe and
       every release go on unchanged.
   * - SYSREF edge while lanes are released, armed by a re-arm written with the enable bit at 1
     - Not allowed. The edge loads the counter, and if it is out of phase the strobe moves with it. Every
       released lane restarts its read address at the moved strobe, with no restart and no status bit, so
       every gap moves by the same amount and can reach P, where the SRAM read collides with the write.
       Later rejoins are refused against the old reference gaps. STATUS bit 0 stays set through a re-arm,
       so the host sets the enable bit again only once the SYSREF edge has certainly passed.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Request during ``rst_n``, or in the first cycle after it
     - Words sampled before the internal reset ends (edge 3 after ``rst_n`` rises) are ignored and not
       counted. A request whose first word is sampled at edge 4 or later is executed normally.
   * - Request whose header is sampled before edge 4 and its data word at edge 4 or later
     - The data word is taken as the header of a new request, since the words are paired from the end of
       reset.
   * - ``rst_n`` falling while a request is pending
     - The request is lost without a response. ``cfg_out_valid`` and the ring words clear at once, so a
       response can be cut after its header word, and every register and count returns to its reset value.
