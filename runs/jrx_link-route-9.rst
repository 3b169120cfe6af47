Partition routing 9 (stopped): port buffers in the nearer band at placement
===========================================================================

A trial of the partition from its placement stage in a scratch build folder (``build/linkP2``), flow
of commit ``7721dfa``: the placement stage took the tree stage's nearer-band rule, so that the port
buffers at the PHY pins on the south edge join the south band instead of the north one by name.
Its aim was the one path that misses in ``jrx_link-route-8`` (``phy_a[24]``, -0.038 ns), whose input
buffer sat in the north band.

=========================================  =========================  ==========================
                                           jrx_link-route-8           this trial
=========================================  =========================  ==========================
port buffers across the stack, placed      42 of 204                  0 of 204
placement, setup / hold fast (ns)          -0.069 / +0.053            +0.040 / +0.053
tree stage, setup / hold fast (ns)         +0.100 / +0.070            +0.076 / +0.071
global route, setup (ns)                   +0.062                     +0.048
global route, hold slow / fast (ns)        +0.079 / +0.080            -0.158 / -0.027
detailed route, first route                0 markers at pass 14       2 markers after 30 passes
after the diode rounds                     0 markers                  5 markers, left to the ECO
sign-off extraction before the ECO (ns)    -0.134 / -0.009            -0.098 / +0.048
=========================================  =========================  ==========================

The global route's hold repair left two scan paths from ``u_read_a/lane_data`` into
``u_lane_a/u_descrambler/wr_data`` (SCD) at -0.158 and -0.127 ns at slow, with 0.8 ns between launch
and capture clock ("Unable to repair all hold checks within margin", RSZ-0064).

The ECO stopped three times on the setup repair's first move, each time on signal 11 in OpenROAD's
global-router callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

then, with pin swaps left out of the repair's moves::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(...)

and again with the routing layers set only after the repair. The same crash had stopped the second
ECO rounds of ``jrx_link-route-7``. The flow went back to the placement rule of
``jrx_link-route-8`` (commit ``fedda79``), whose ECO ran, and the miss on ``phy_a[24]`` stays open
with its cause in signoff/pending.
