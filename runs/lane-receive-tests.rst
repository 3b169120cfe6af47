lane-receive-tests: bench tests for three lane receive faults, before and after the mend
========================================================================================

Three faults of ``jrx_link``'s lane receive path (mended in ``591bedd``, "Lane receive path: ...") got
tests in the project's bench, written from ``doc/plan.rst`` (Decode, disparity and counters; Lane states;
Undoing /F/ and /A/; Partial resync and rejoin). No new run was added, since the bench has its twelve.
The tests are in ``d465339`` and ``68a2574``; ``tests/cases/runs.txt`` describes them. Every bench run was
made with ``signoff run signoff/jrx.toml -j 4 --only lock,design,bench`` (seed 1, as signoff runs them).

The tests
---------

Fault 1, not-in-table codes read as control characters (``lane_faults``). Fourteen codes that are in no
8b/10b table (checked against the bench's own encoder): K28's 6b block with 0000 (110000 0000), with the
4b block of the wrong disparity (110000 1000, 001111 0111, both read as /F/), 110000 0011 (/A/), 110000
0100 (/R/), 110000 0010 (/Q/), and the 6b blocks of K23, K27, K29 and K30 followed by 0111 or 1000 of the
wrong disparity. The transmitter sends them with the running disparity following their sub-blocks. Each
code goes into every octet of every lane in the data phase (frame ends included), then into the
multiframe end of every lane: NOT_IN_TABLE, UNEXPECTED and DISPARITY are checked to the count, STATUS
must show no position error, and ``smp_ctrl`` must carry the error marker of each (the model never undoes
such a symbol as /F/ or /A/). Then a transmitter restart of link 0 with /R/ and /A/ look-alikes in the last
/K/ word before the ILAS and ten look-alikes in the ILAS: each counts once as not in table, no /R/ is taken
from them, and the ILAS passes (STATUS 0x001F, capture read back).

Fault 2, the /R/ right after four /K/ (``resets``, ``offsets``). With the top not enabled (nothing
captured or released), link 0's lanes at bit offsets 13 and 36 (symbol slots 1 and 3) are restarted from
DATA with 1, 2, 3 and 1 words of /K/ right before an ILAS: exactly one ILAS is sent and must pass each
time (STATUS 0x000F), with all counters 0 and ALIGN 0x240D. In ``offsets`` the same restarts are made on
released links at symbol slots 0 to 3 (eight restarts of one, two or three words); there the falling
``stat_ready`` resyncs the link, which must rejoin at its start-up latency with no count and no sticky bit.

Fault 3, the cut-off of the error counts at a change of state (``ilas_fail``). A failed ILAS (bad FCHK)
on links 1 and 3, lanes at symbol slots 1, 2, 3 and 0, with a not-in-table symbol in the last ILAS word
(counted) and one in each of the first two data words (not counted: the lane is in FAIL): NOT_IN_TABLE
must read 1 and STATUS 0x011F. Then soft resets of links 0 (symbol phase 0) and 2 ended while /K/ words
that start at positive running disparity fill the lanes' receive path (the decoder restarts negative):
no count of any kind, rejoin at the start-up latency.

On the unmended RTL
-------------------

Checkout at ``68a2574`` (RTL of ``fda4708``), output ``/var/cache/jrx-tb-build/bench-unfixed``: bench
FAIL, 11 of 15 items, 181 s in all with the build; ``offsets``, ``ilas_fail``, ``resets`` and
``lane_faults`` fail, the other eight runs pass. First failing lines:

.. code-block:: text

   lane_faults  ERROR cycle 4543: smp_ctrl[2] is 0, expected 1 (lanes 1, 1)
                (61 errors, the run stops in the data-phase look-alikes; with +error_lines=100000:)
                ERROR cycle 5082: lane_faults control look-alikes in data: lane 0 counter 2 reads 63, model 0
                ERROR cycle 6114: lane_faults control look-alikes in data: lane 0 STATUS (node 1 0x10) reads 021f, expected 001f
                ERROR cycle 6562: lane_faults control look-alikes in CGS and ILAS: lane 0 rejoined at 1600 (state 1), model 6560
                ERROR cycle 6898: lane_faults control look-alikes in CGS and ILAS: lane 0 STATUS (node 1 0x10) reads 031f, expected 001f
   resets       ERROR cycle 18482: resets: restart from DATA, 1 /K/ word : lane 0 STATUS (node 1 0x10) reads 0001, expected 000f
                ERROR cycle 18578: resets: restart from DATA, 1 /K/ word : lane 1 STATUS (node 1 0x11) reads 0100, expected 000f
                ERROR cycle 18674: resets: restart from DATA, 1 /K/ word : ALIGN (node 1 0x12) reads 0108, expected 240d
                ERROR cycle 18786: resets: restart from DATA, 2 /K/ words: lane 0 STATUS (node 1 0x10) reads 0101, expected 000f
                ERROR cycle 19090: resets: restart from DATA, 3 /K/ words: lane 0 STATUS (node 1 0x10) reads 0101, expected 000f
   offsets      ERROR cycle 1535: offsets one /K/ word, slot 0: lane 0 counter 2 reads 1, model 0
                (8 errors, one /K/ word at slots 0 to 3)
   ilas_fail    ERROR cycle 1914: ilas_fail failed ILAS, errors in data, slots 1 and 2: lane 2 counter 1 reads 3, model 1
                ERROR cycle 2778: ilas_fail failed ILAS, errors in data, slots 3 and 0: lane 6 counter 1 reads 3, model 1
                (8 errors; lanes 2, 3, 6 and 7 all read 3)

The soft resets on /K/ of the opposite disparity pass on the unmended RTL, which counted on the decoded
word before the slot stage; they guard the mend, which counts on the aligned word.

On the mended RTL
-----------------

Checkout at ``dace6e6``: the tests merged with the main line at ``11b4964`` (RTL of ``591bedd``),
output ``/var/cache/jrx-tb-build/bench-mended``: bench PASS, 15 of 15 items, 213 s in all with the build,
``bench_sample_bits_per_cycle`` 256. Every run passes with 0 errors:

==============  ======  =======  ===========
run             checks  cycles   walltime s
==============  ======  =======  ===========
workload        7055    6163     0.33
offsets         11992   9557     0.69
skew_gap        4691    3191     0.22
partial_resync  4293    3426     0.15
error_markers   7933    6348     0.39
error_bursts    26259   24338    2.13
ilas_fail       10207   8213     0.59
layouts         5652    3707     0.22
resets          25179   19586    1.13
framing         19056   15568    0.84
lane_faults     16701   13762    0.62
link_control    13369   10722    0.52
==============  ======  =======  ===========

The twelve runs take 7.8 s of simulation together, inside the bench's 40 s.

A first version of the fault-2 test (``d465339``) restarted released links and expected the lanes to
pass the first ILAS after the /K/ words and rejoin on it. That contradicts Partial resync and rejoin: a
released lane that falls to CGS is a sync request of its link, so SYNC~ falls and the transmitter starts
its ILAS again. It failed on the mended RTL for that reason, and ``68a2574`` moved the exact check to lanes
that are not released and gave ``offsets`` the resync. No existing run failed on the mended RTL.

An ILAS cut off after its /R/ word
----------------------------------

A fourth fault, mended in ``9fc87e0``: a lane in CGS that took an /R/ and went back to CGS on a run of
four /K/ that ended in the very next word never took another /R/, since the slot stage held its taken
/R/ while it stayed armed. The tests (``f2aeebb``) send both shapes, /R/ with three data octets followed
by four /K/, and /R/ with three /K/ followed by one more: in ``resets`` on link 0 while it is not
released (slots 1 and 3, twice, shapes swapped), and in ``offsets`` on released links through a
transmitter restart at F = 4, K = 8 (each shape at every slot over the four links) and on every lane in
CGS while the top's enable bit is 0 at F = 2, K = 16, where the start-up that follows must pass. The
reference model predicts the receive side from the transmitter's mode, so it needed no change.

On the slot stage of ``02de17c`` (the tree of ``02de17c`` with the new bench, output
``/var/cache/jrx-tb32/unfixed-out``), ``signoff run signoff/jrx.toml --only lock,design,bench``:

.. code-block:: text

   FAIL  bench        13 of 15 items passed, 109 s
     fail run/test=offsets: ERROR cycle 11140: offsets stray /R/ with the enable bit at 0: lanes not released after 64 cycles
     fail run/test=resets:  ERROR cycle 19714: resets: ILAS cut after /R/ and three octets (slot 1), /R/ and three /K/ (slot 3): lane 0 STATUS (node 1 0x10) reads 0001, expected 000f

Every lane read STATUS 0x0001 where 0x001F (offsets) or 0x000F (resets) was due. The released-link case
fails on its own as well (``lane 0 rejoined at 14492 (state 1), model 14788``, top STATUS 0x0005 where
0x00F5 was due). Seeds 2 to 7 give the same first failures. On ``9fc87e0`` with the new bench: bench
PASS, 15 of 15 items, 107 s; ``offsets`` 20,612 checks and ``resets`` 49,162 checks with 0 errors, and
the twelve runs take about 6.4 s of simulation together. Both runs also pass with seeds 2 to 7.
