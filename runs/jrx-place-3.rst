Top placement 3: long wires and the grid at the row edges
=========================================================

Same views as run 2 (the partition's placed-stage abstract), same RTL. This run fixed two faults
that the timing and grid checks of run 2 did not show. Timing is at slow_1p08V_125C (setup) and
fast_1p32V_m40C (hold) with ideal clocks, so the figures are estimates.

Unbuffered wires across the die
-------------------------------

The partitions' input pins carry no slew limit, so ``repair_design`` left the scan inputs of
``u_link2`` and ``u_link3`` as single wires from the east edge. In shift mode::

     1    0.923    0.792    0.683   16.689 ^ input345/X (sg13g2_buf_4)
                   7.600    3.986   20.675 ^ u_link3/scan_in[2] (jrx_link)

``repair_design`` now runs with ``-max_wire_length 1000``. It found 478 long wires and cut them
with repeaters. Shift slack rose from 18.77 ns to 20.33 ns, and functional slack fell from 0.098 to
0.031 ns, since the added repeaters changed the placement.

Rails without vias
------------------

A first look at static IR drop (assumptions below) put 31 cells of the top row of the south leg
at no VDD, and then the whole first row above ``u_link1`` and ``u_link0`` at 0.37 V::

    [WARNING PSM-0039] Unconnected instance _39578_/VDD at location (2322.350um, 1073.188um).
    ['u_strip2.lane_a_data_q\\[18\\]$_DFF_PN0_', 'VDD', 'Metal1', '942.3980', '934.1500', '0.370100']

``check_power_grid`` had passed both times, because the rails were joined, only over 2.6 mm of
Metal1. In both places the TopMetal1 straps stopped exactly at the last rail (the core's edge,
and the partitions' 10 um grid halo), so pdngen placed no via there. The core's corners now sit on
the row and site grid 4 um inside the outline, the core's TopMetal1 straps run on to the outline,
and the partitions' grid halo is 4 um. The placement stage now ends with ``check_power_grid`` on
both nets, with every cell placed.

IR estimate
-----------

The estimate was made with OpenROAD's analyzer at slow_1p08V_125C, 50 mW assumed for each
partition, an activity of 0.2 on the top's own cells (24 mW), and the strap-end pins as the only
sources. Its worst drop was 7.4 mV on VDD (0.68%) and 7.0 mV on VSS (0.65%), at the partitions'
pins, against the 1.5% that the top may use. Sign-off's own run at its workload is still to come.

Results
-------

==========================  ===============  ============  ================  ==============
step                        func WNS / TNS   shift WNS     hold (fast)       VDD worst drop
==========================  ===============  ============  ================  ==============
run 2                       0.098 / 0.000    18.772        0.104             not run
long wires buffered         0.031 / 0.000    20.334        0.104             0.71 V
rails reach their straps    0.003 / 0.000    20.341        0.092             7.4 mV
==========================  ===============  ============  ================  ==============

Global placement diverged again in the last run and went back to its snapshot at an overflow of
0.208 (``GPL-0999``); legalization was clean. The worst paths are now in the mapper, from the table
entries to the middle register (``u_mapper.g_entry[31].value[2]`` to ``u_mapper.middle[10]``,
14 stages, 4 of them logic, 2,662 um of wire), and from the lane mask to the SYNC~ control
(``u_top_regs.lane_mask[1]`` to ``u_sync.low_count[10]``, 12 stages, 9 logic, 1,801 um). The top
has 28,266 placed cells (417,392 um2), 80.2% of the L with the partitions and 30.7% of the rows.
Nothing was routed, and the clock tree and hold repair were not run.
