repeat-1: where two clean runs of one commit part
================================================

A clean ``make signoff`` of ``e8f0105`` on a second machine gave the partition a tree database
(``6_cts``) of md5 ``552d0e08``, where ``jrx_link-clean-5`` had ``6ee42b59``, from the same placed
database (``5_2_place`` ``0c346e58`` in both). The stage had printed the same balance log and end
figures in both runs. We ran the stage again on this machine from ``jrx_link-clean-5``'s placed
database, at two checkout paths (``/var/cache/jrx-r1`` and ``/work/jrx-rep2``), with four threads as
the flow runs it.

Tree stage
----------

Eight runs of ``flow/jrx_link/cts.tcl``: two plain, two with a database written after every step
(both ended at ``3fc996dc``), and four more of those:

==========================  ==========  ==========  ==========  ==========
step                        run 1a      run 1b      run 2a      run 2b
==========================  ==========  ==========  ==========  ==========
tree builder                932bec3d    932bec3d    932bec3d    932bec3d
fanout split                9d28ae32    9d28ae32    9d28ae32    9d28ae32
buffers to their loads      ea11682a    ea11682a    ea11682a    ea11682a
first legalization          15e925e1    15e925e1    15e925e1    15e925e1
balance and legalization    0a6c0290    0a6c0290    0a6c0290    0a6c0290
repair_design               0a6c0290    0a6c0290    0a6c0290    0a6c0290
setup repair                9175b818    9175b818    9175b818    9175b818
hold repair                 b5c618e1    b5c618e1    b5c618e1    b5c618e1
legalization and mirroring  8dc10c03    552d0e08    6ee42b59    552d0e08
==========================  ==========  ==========  ==========  ==========

The two plain runs gave ``6ee42b59`` and ``3fc996dc``. So eight runs gave four databases, one of
them the second machine's, and in every run that wrote them the steps up to the last agreed. The last legalization alone gave the
same database in four fresh sessions (``9d23be27``), and ``optimize_mirroring`` after it mirrored
7,858 or 7,859 cells (HPWL 1,140,355.4 or 1,140,357.4 um) depending on what the session had run
before. On that database in a fresh session holding nothing else, ``optimize_mirroring`` gave
``8dc10c03`` at one and four threads, at two paths and with 3 kB more environment; in a session
that had read the libraries and timed the design once, ``3fc996dc`` four times. The placement
stage runs it as well. It gains 1.0 to 1.2% of HPWL.

The flow now leaves ``optimize_mirroring`` out of both stages (commit ``f2d1ff3``).

Global route stage
------------------

Two runs of the partition's global route stage from one tree database (``552d0e08``), at the two
paths, with a database written after every step: ``pin_access`` and the first ``global_route``
gave equal files, and from ``repair_antennas`` on every file differed. The DEF, the guides and the
124 diodes (names, places, orientations and nets) were equal, and so was the md5 of each step's
DEF and guides (``scripts/stage_digest.tcl``) through the stage's end. Run twice more at one path
with address randomization off (``setarch -R``), the two databases after ``repair_antennas``
differ in 932 bytes, each 0xf0 against 0xf8, at a stride of 131 bytes about 5.6 MB into the file,
while the DEF and guides are equal; single-threaded repair did not change that. The bit belongs to
a record that the database's Tcl interface does not show (net, instance, pin and guide flags read
equal), so the flow cannot clear it. ``scripts/stage_md5.sh`` therefore lists each stage
database's own md5 beside the md5 of its DEF and guides, and two runs are compared on the latter
from the first ``repair_antennas`` on.

Not done
--------

- The route, ECO and final stages and the top's stages were not taken apart this way; the two
  clean runs of the next commit compare them.
- The record of the bit is from the partition's global route alone.
