Hand-off 1: the hand-off views and the model comparison on the release databases
================================================================================

``make handoff`` and then ``make compare-model-flat`` ran in the clean checkout of ``e80e95a`` that ran
the release bars (record ``release-1``), on the databases of ``jrx_link-clean-3b`` and
``jrx-clean-3b`` and the sign-off extraction of both levels. Neither rebuilt a stage of the flow.

Hand-off views
--------------

``make handoff`` wrote 22 files into ``build/handoff``, 243.6 MB by the sizes in its manifest, and
ended with ``hand-off views and manifest in build/handoff``. The manifest names the sources of each
file by md5; the top's files come from ``build/jrx/8_final.odb`` with md5
``1ae7b7191cbf1bcdbc095124d7bc47d7``, the database that the release run signed off::

    jrx/jrx.gds  61383048  665835e98c9a3bb9a693cf6de8b5de26
    jrx/jrx.lef  152843  f731ce8dec35568ad88a4f65a9493ec0
    jrx/jrx.v  2357581  10e7b779f373843c00410ec671c90c9e
    jrx/jrx_slow_1p08V_125C.lib, jrx_typ_1p20V_25C.lib, jrx_fast_1p32V_m40C.lib (one session each)
    jrx/jrx_slow_1p08V_125C.spef, jrx_typ_1p20V_25C.spef, jrx_fast_1p32V_m40C.spef
    jrx/jrx_func.sdc, jrx/jrx_shift.sdc
    jrx_link/jrx_link.gds, jrx_link.lef (158182 bytes), jrx_link.v
    jrx_link/jrx_link_CORNER.lib and jrx_link_CORNER.spef for the three corners
    jrx_link/jrx_link_func.sdc, jrx_link/jrx_link_shift.sdc

Partition model against flat timing
-----------------------------------

``make compare-model-flat`` timed every partition pin twice in each mode and at each corner: once with
the partition's Liberty model (776 pins in ``func``, 484 in ``shift``, about 10 s each) and once flat
with both levels' netlists and sign-off's extraction (about 40 s each). No pin side was untimed. The
largest differences, model minus flat, in ns::

    largest setup func/slow: +0.637 ns at u_link3/phy_b[1] (model 1.016, flat 0.379)
    largest hold func/slow: +0.278 ns at u_link2/phy_a[11] (model 0.735, flat 0.457)
    largest setup shift/slow: +0.537 ns at u_link2/scan_in[1] (model 20.224, flat 19.686)
    largest hold shift/slow: -0.235 ns at u_link2/scan_in[1] (model 2.602, flat 2.837)
    largest setup func/fast: +0.228 ns at u_link0/ring_in_data[7] (model 5.790, flat 5.561)
    largest hold func/fast: +0.111 ns at u_link2/phy_b[24] (model 0.818, flat 0.707)
    largest setup shift/fast: +0.321 ns at u_link2/scan_in[1] (model 22.084, flat 21.763)
    largest hold shift/fast: -0.160 ns at u_link2/scan_in[1] (model 1.247, flat 1.407)

By pin group at func/slow::

    group       pins  setup    at pin                       hold     at pin
    phy          320    +0.637 u_link3/phy_b[1]                +0.278 u_link2/phy_a[11]
    release        8    +0.402 u_link1/rel_enable              +0.205 u_link3/rel_enable
    ring_in       68    +0.532 u_link2/ring_in_data[0]         -0.214 u_link2/ring_in_data[0]
    ring_out      68    +0.532 u_link1/ring_out_data[0]        -0.214 u_link1/ring_out_data[0]
    lane         296    +0.206 u_link2/lane_b_data[14]         -0.174 u_link2/lane_b_data[14]
    status        12    +0.142 u_link2/stat_ready[1]           -0.123 u_link2/stat_ready[1]
    reset          4    +0.333 u_link1/rst_n                   +0.106 u_link3/rst_n

These are the figures of the release. They match those of the working build (0.624 ns of setup and
0.272 ns of hold on ``jrx-route-12``), and the causes found in ``jrx_link-model-1`` stand: ideal input
slews, one SPEF for every corner without its scale, and no derate on the input checks. The model
written with those three causes removed is not in the flow, so the hand-off Liberty carries the
optimism above. Flat timing of the release passes (``make check-flat-timing``, record ``release-1``).
