Partition routing 8: clock buffers moved to their loads in the tree stage
=========================================================================

``jrx_link`` rebuilt from its tree stage on the placement of ``jrx_link-route-7`` (attempt K), flow of
commit ``b8ae4a1``: ``make link-cts``, the global route, then ``make link-gds link-handoff
link-picture`` and ``signoff run signoff/jrx_link.toml --out build/signoff/jrx_link --record -j 8``.

Change
------

The tree stage moves every clock buffer whose loads all lie on one side of the SRAM stack to the
middle of its loads before the buffers join a band (``link_clock_to_loads`` in
``flow/jrx_link/cts_fences.tcl``). Rounds of the tree stage's log::

    clock buffers moved to their loads, round 0: 15
    clock buffers moved to their loads, round 1: 4
    clock buffers moved to their loads, round 2: 2
    clock buffers moved to their loads, round 3: 2
    clock buffers moved to their loads, round 4: 2
    clock buffers moved to their loads, round 5: 1

Figures
-------

=========================================  =========================  ==========================
                                           jrx_link-route-7 (K)       this run
=========================================  =========================  ==========================
tree stage, setup / hold fast (ns)         +0.128 / n.a.              +0.100 / +0.070
global route, setup / hold fast (ns)       -0.193 / +0.080            +0.062 / +0.080, 0 overflow
detailed route, first route                0 markers at pass 13       0 markers at pass 14
diode rounds                               n.a.                       two, 0 markers
sign-off extraction before the ECO (ns)    n.a.                       -0.134 / -0.009
ECO                                        one round                  2 cells sized, 15 hold buffers, 36 nets rerouted, 0 markers
ECO's estimate after (ns)                  n.a.                       +0.106 / +0.051
sign-off setup (ns)                        -0.017 (2 endpoints)       -0.038 (1 endpoint)
sign-off hold (ns)                         +0.024                     +0.054
sign-off clocks                            FAIL (216 ps clock slew)   pass (the pending row is now stale)
power (mW)                                 46.67                      46.64
=========================================  =========================  ==========================

Sign-off's verdict lines::

    OPEN  slack        41 of 42 items passed, 51 s
            fail setup/func/slow_1p08V_125C: -0.03793 ns (at least 0), phy_a[24] to phy_word_a[24]$_DFF_PN0_/D; 1 of 5332 endpoints miss
    FAIL  clocks       10 of 11 items passed, 111 s
            fail pending/*: nothing fails under the pending row jrx_link:clocks: remove the row
    PASS  drc          3 of 3 items passed, 695 s
    SIGNOFF FAIL jrx_link (not signed off): 27 passed; failed: clocks; open: slack; ...

The clock slew is fixed: ``clocks`` fails only because its pending row no longer matches a miss,
and the row is removed.

The remaining path
------------------

The missing path, from sign-off's ``setup.rpt``::

     2  159.8710    0.2655    0.2039    6.7826 ^ phy_a[24] (in)
     1  101.4095    0.6463    1.1746    7.9573 ^ hold10458/X (sg13g2_dlygate4sd3_1)
     1  177.9503    1.1256    1.0712    9.0285 ^ input7417/X (sg13g2_buf_1)
                    1.1290    0.0538    9.0823 ^ phy_word_a[24]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

The pin is on the south edge at y = 0 and its register sits beside it at y = 18.9 um, but the input
buffer ``input7417`` sits at y = 589.7 um in the north band and the hold buffer at y = 291.1 um, so
the net runs across the SRAM stack and back. ``buffer_ports`` put the buffer at the pin, outside
both bands, and the placement stage's fence rule sent every cell outside the bands to the band its
name picks, the north one for ``input*``. A query of the final database found 15 of the 204 port
buffers so, across the stack from their port and every cell they connect. This is the cause the
tree stage's nearer-band rule (review item R5) fixed for the clock buffers; the placement stage
now takes the same rule (next run).

With the stale ``jrx_link:clocks`` row removed from signoff/pending, sign-off was run again on the
same final database (``--record``; the figures did not change)::

    OPEN  slack        41 of 42 items passed, 178 s
    SIGNOFF OPEN jrx_link (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
