jrx-bound-1: a slew bound at the partition pins, and the new partition model at the top
========================================================================================

Release 1.3's top drives the partitions' PHY pins from sg13g2_buf_1 cells into about 0.18 pF, the
ring hops through a delay cell, and the partition's outputs are sized for the 10 fF of its own
SDC. Nothing bounded the slew at those pins. ``make check-partition-slew`` (the top on the
partition's Liberty model and the top's extraction) reads on ``jrx-clean-5``:

==================  ==========================  ==========================
group               worst at slow (ns)          worst at fast (ns)
==================  ==========================  ==========================
phy_a               1.670 ``u_link1/phy_a[33]``  0.647 ``u_link1/phy_a[33]``
phy_b               1.184                       0.495
ring_in_data        1.427                       0.486
ring_out_data       1.536 (output)              0.514
scan_in             1.377                       0.922 ``u_link2/scan_in[2]``
scan_out            1.476 (output)              0.494
lane_b_data         1.204 (output)              0.400
link_clk            0.081                       0.043
==================  ==========================  ==========================

A bound of 0.5, 0.75, 0.9 and 1.0 ns at slow leaves about 400, 240, 146 and 77 of the 828 pins
over it; at fast, 0.3, 0.35, 0.4 and 0.45 ns leave 217, 144, 84 and 28. The top's largest loads on
partition outputs are 0.244 pF (``ring_out_data``) and 0.235 pF (``scan_out``).

Model
-----

``flow/jrx_link/model.tcl`` writes each input check as a table over input slew, from the derated
paths, with the corner's capacitance scale and no output load (record ``jrx_link-model-1`` gives the
causes). On ``jrx-clean-5``'s databases, with the partition's views written again from its final
database, ``make compare-model-flat`` reads, model minus flat slack in ns at func/slow:

==========  =================  =================  =================  =================
group       setup optimism     setup pessimism    hold optimism      hold pessimism
==========  =================  =================  =================  =================
phy         +0.001             -0.160             +0.068             -0.051
release     -0.002             -0.012             -0.041             -0.052
ring_in     -0.001             -0.145             +0.060             -0.052
ring_out    -0.042             -0.145             +0.072             -0.014
lane        -0.031             -0.084             +0.072             +0.023
status      -0.032             -0.100             +0.093             +0.022
reset       -0.002             -0.011             -0.041             -0.051
==========  =================  =================  =================  =================

The input groups' remaining misses lie at pins whose slew is beyond the table (1.67 ns at
``u_link1/phy_a[33]``). At fast every input group is within +0.006 and -0.047 ns. The outputs stay
optimistic for hold, by up to 0.093 ns at slow and 0.040 ns at fast, and their clock-to-output arc
is 0.1 ns slower than flat timing at both ends of it (setup -0.100, hold +0.093 at
``u_link3/stat_ready[0]``); the model's one arc serves setup and hold. That was not traced further.
Before, the largest misses were +0.670 ns (setup, slow) and +0.220 ns (hold, slow).

Top trials
----------

From ``jrx-clean-5``'s placed top database, with the partition's final views written again, the
tree stage, its repair and the global route stage (trial folders ``jrx-tt`` and ``jrx-tt2``):

==============================  =============  ===============  ===============  ===============
                                jrx-clean-5    bound 0.5 ns     bound 1.0 ns     no pin limit
==============================  =============  ===============  ===============  ===============
slew violations at the tree     61             467              272              61
buffers of that repair          100            571              311              100
hold buffers of the tree stage  22             153              136              77
global route                    -0.013 ns      legalization     242 edges over   -2.535 ns
                                               failed
==============================  =============  ===============  ===============  ===============

With the bound written into the model's pins as max_transition, the tree stage's repair met it by
driving the PHY pins from sg13g2_buf_8 (343 of 392 inputs, 324 were sg13g2_buf_1) and buffering
partition outputs. At 0.5 ns seven cells around ``u_strip2`` found no place
(DPL-0036). At 1.0 ns the first global route overflowed 242 edges, near the PHY ports on the
die's south edge and 153 on TopMetal1, with 3.97 m of wire against 3.68 m. The bound is therefore
not yet a pin limit of the model, and the top's drivers and repeaters for it are open.

Without a pin limit the new model's derated input checks put 55 more hold buffers on the tree,
and the stage ended 2.535 ns short of setup on its estimate, on ``u_link2/scan_out[1]`` to the
``scan_out[9]`` port: the partition's output drives 0.233 pF at a slew of 1.468 ns into four
sg13g2_buf_8 repeaters. The step before the last diode round read -0.029 ns, so the miss came
with the final reroutes. The partition flow now sizes its output drivers for 0.25 pF.

Clock trunks in the guides
--------------------------

``reports/trunk_guides.txt`` of the last trial, after each global-route step (runs of guides on a
layer below Metal5 over more than one global cell):

==================  =======================================================
step                trunk nets with runs below Metal5 (longest)
==================  =======================================================
first route         10 (``clk_root_net`` 382 um, ``tap_u_link2_net`` 187 um)
fresh route         7 (``clk_root_net`` 389 um)
every later step    7 (``clk_root_net`` 389 um, ``trunk_east_3_net`` 173 um)
==================  =======================================================

The trunks leave Metal5 and TopMetal1 in the first global route already, before any step that
sets the clock range to Metal2-Metal5. On ``jrx-clean-5``'s global route database the same count
is 7, ``clk_root_net`` 382 um.

Not run
-------

Detailed routing, the ECO and sign-off of any trial.
