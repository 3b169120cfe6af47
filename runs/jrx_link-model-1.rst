Partition model 1: why the Liberty model reads better than flat timing
======================================================================

``make compare-model-flat`` on ``jrx-route-12`` with the views of ``jrx_link-route-10`` finds the
partition's Liberty model optimistic at its pins, by up to 0.624 ns of setup slack at slow
(``u_link0/phy_b[20]``, model 1.066 ns, flat 0.442 ns). We took the worst pins apart in a scratch
folder, writing trial models from ``8_final.odb`` of ``jrx_link-route-10`` one corner per session
and timing them against the flat netlists with the comparison's own sta scripts. The comparison
reproduced the committed tables exactly before any change. Nothing of this run is in the flow yet.

Causes
------

Four effects add up. The three largest were each taken out alone at ``u_link0/phy_b[20]`` (slow,
func).

=====================================================  =========
cause                                                  share, ns
=====================================================  =========
checks taken at an ideal input edge                    0.364
one SPEF for every corner, without the corner scale    0.182
timing derate left out of the input checks             0.171
=====================================================  =========

- Input slew. The first cell behind ``phy_b[20]``, a buf_8, takes 0.476 ns at the 1.13 ns slew
  that the top gives it and 0.164 ns at the model's ideal edge. On the ring, ``u_link2``'s first
  cell behind ``ring_in_data[5]`` takes 1.075 ns in flat timing and 0.590 ns in the model, which is
  0.485 ns of that pin's 0.598 ns. The model's setup and hold values of inputs are scalars, so
  the top cannot correct them for its slew.
- Capacitance. ``handoff.tcl`` reads ``8_final.spef`` at nominal capacitance in every corner's
  session, so the slow model is too fast and the fast model too slow. This also explains the
  pessimistic differences at fast.
- Derate. ``write_timing_model`` leaves ``set_timing_derate`` out of the setup and hold values it
  writes (a derate of 1.5 and 0.5 left them unchanged), and the top derates no check arc, so 5%
  of the partition's data path and clock insertion is lost, 0.13 to 0.22 ns at slow. Output arcs
  are not affected, since the top derates them as flat timing does.
- The SDC's 10 fF output load stays inside the output tables, under the load that the top adds
  (about 0.046 ns, pessimistic for setup and optimistic for hold).

``set_clock_latency -source 0`` is correct. The link_clk pin arrival is the same in both
analyses (8.71 ns at ``u_link0``), and the partition's capture insertion differs by 0.04 ns.

Trial fix
---------

The trial script changes four things in ``flow/jrx_link/handoff.tcl``. It reads the SPEF with the
corner's capacitance scale from ``flow/common/parasitics.tcl`` and sets the output load to 0. It
sets ``set_input_transition -max`` and ``-min`` per port group and corner, from the largest and
smallest slews that the top gives any of the four copies (slow: phy 1.45 and 0.07 ns, ring inputs
1.5 and 0.09 ns, link_clk 0.11 and 0.06 ns). After ``write_timing_model`` it takes every input's
setup and hold value again from the derated paths and writes it over the model's value, with a
count check. Worst optimism per group, model minus flat slack in ns, func mode (shift gives the same
per group, with scan_in setup from +0.38 to -0.02 ns):

==========  =================  =================  =================  =================
group       setup slow         setup fast         hold slow          hold fast
==========  =================  =================  =================  =================
phy         +0.624 to -0.036   +0.175 to -0.030   +0.272 to -0.012   +0.127 to -0.004
ring_in     +0.598 to -0.005   +0.188 to 0.000    +0.194 to -0.011   +0.096 to -0.001
ring_out    +0.598 to -0.030   +0.172 to -0.025   +0.175 to +0.075   +0.096 to +0.037
release     +0.391 to -0.048   +0.184 to -0.010   +0.197 to -0.043   +0.046 to -0.033
lane        +0.229 to +0.001   -0.021 to -0.002   -0.027 to +0.053   +0.090 to +0.030
status      +0.152 to -0.002   -0.024 to -0.003   -0.027 to +0.081   +0.079 to +0.040
reset       +0.265 to -0.027   +0.110 to -0.008   +0.136 to -0.022   +0.072 to -0.019
==========  =================  =================  =================  =================

Weaknesses of the trial
-----------------------

- The slews are those of the present top layout. One value per group makes pins with a low slew
  pessimistic, by up to 0.5 ns at slow (``phy_a[35]`` sees 0.1 ns and is modelled at 1.45 ns).
  A cleaner fix bounds the slew at the partition pins in the top (the phy pins are driven by
  buf_1 cells into about 0.18 pF, the ring hops through a delay cell) and writes the model at
  that bound.
- Output hold stays optimistic by up to 0.08 ns at slow and 0.04 ns at fast.
  ``write_timing_model`` writes one clock-to-output arc at the largest clock slew, and
  ``u_link2``'s clock pin sees a larger slew than the others. Writing the fast model at the
  smallest clock slew fixed the outputs and made input holds 0.020 ns optimistic.
- Writing checks over the model's values depends on the Liberty text and is guarded only by the
  count of values replaced.
- The earlier-stage views (``flow/jrx_link/views.tcl``) have the same defects.
- The top's flow has not been run on such a model, so its effect on the top's closure is not known.

Until the fix lands, flat timing (``make check-flat-timing``) is the judge of every path through a
partition port, as it was for the runs recorded so far.
