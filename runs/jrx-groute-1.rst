jrx-groute-1: the top's global route stage ends short of setup
===============================================================

The top's global route stage of ``jrx-clean-3e`` (release 1.2) ran again from its tree database
(``6_2_cts`` of clone a), with the stage's script of ``5e6dea3`` and a report of the worst paths
added. It repeated the release run's log line for line and ended as that run did::

    worst slack max -1.256      (first global route)
    worst slack max -0.076      (after the electrical repair on the fresh route)
    worst slack max -1.938      (end of the stage)

The repair on the fresh route left -0.021 ns. The stage then routes every net afresh once more,
so that no signal keeps a TopMetal1 guide, and places diodes on those routes; nothing repaired the
new routes. Their worst paths at slow:

- -1.938 ns: u_link2's ``scan_out[0]`` into the top's scan chain to ``scan_out[8]``. The partition
  pin drove 0.809 pF at a slew of 5.09 ns (7.84 ns through the partition's model) to ``wire4506``.
  The stage's electrical report lists it: ``wire4506/A`` slew 5.36 ns against 2.51.
- -0.577 ns: the configuration read path, ``u_mapper.g_entry[13].value[2]`` to
  ``u_cfg.resp_data[2]``.
- -0.055 ns: recovery from ``u_reset_east/retimed`` to the mapper's registers.

Trial: the electrical and setup repair once more, incrementally, on the last routes and ahead of
their diodes (the commands of the first repair; partition-edge diodes for the new nets)::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
    -0.577 ns at 11 endpoints, then -0.041 ns at 4 (u_release.gap_ref[4])
    partition-edge diodes for new nets: 143
    worst slack max -0.041      (end of the stage; hold +0.074 ns at fast)

A first placement of the repair, after the diodes on the final guides, stopped with
``[ERROR EST-0104] inconsistent parasitics state``: the diode round changes the routing layer
range, after which the global router holds no routes to start an incremental pass from. The
repair therefore runs before that round.

The 143 diodes are those of partition pins whose diodes the legalizer had put more than 20 um
away, where the channel has no rows; each call of the partition-edge diode step adds them again
(145 in the stage's second call too). That was not changed.

Only the global route stage ran in this trial. The detailed route, the ECO and sign-off of the
trial's database were not run.

The repair went into the flow with ``6e37c15``. In ``jrx-clean-5`` (record ``clean-5``) the stage
read -0.294 ns on the last fresh routes and ended at -0.013 ns; sign-off's extraction of its
detailed route read -0.099 ns, against -0.558 ns on the route of release 1.0, and the ECO's two
rounds took it to +0.134 ns.
