Partition routing 5: the pipelined read path, port registers at their pins, fitted wire RC
=========================================================================================

The partition is rebuilt from synthesis with the read-path change after the freeze (S1: one
partial read word per register group and lane band, +102 flops), its port registers placed in the
row next to their pins, the port budgets from the flat split, 25% slew and capacitance margins,
and the wire RC fitted to sign-off's extraction (run ``rc-correlation-1``). The run did not reach
a routed database in this session, so the partition's final database and views are still those of
``jrx_link-route-4``, which predate S1.

What happened
-------------

Placement and the tree stage were clean. Global routing overflowed for the first time since the
outline was widened, in the corridors through the SRAM stack and at the west end of lane b's band:

==========================================  ==========  ================================
Trial                                       Overflow    Outcome
==========================================  ==========  ================================
eight threads, Metal2 derate 0.65           382         stopped (GRT-0116)
lane b's partial read words fenced south    did not     stopped after 150 extra
                                            converge    iterations
four threads, Metal2 derate 0.65            17          stopped (GRT-0116)
four threads, Metal2 derate 0.6             3           routed on, see below
==========================================  ==========  ================================

With the global route allowed to go on past a handful of overflowing edges, repair on the routes
met timing at global route::

    setup WNS -1.084 ns -> +0.073 ns (u_regs/config_partial[7] D, 201 endpoints), 9 buffers
    hold  WNS -0.270 ns -> +0.080 ns, 12 hold buffers

The antenna repair then refused the routes (GRT-0045, "Run global_route before repair_antennas")
twice, since an incremental route that ends with overflow keeps none; the stage now routes afresh
and lets the repair insert its diodes itself. The detailed router converged far more slowly than
in ``jrx_link-route-4`` (13,219, 4,146, 4,070, 791 markers after the first four passes there):

    18,752   8,948   8,491   4,255   3,216   (ten minutes a pass, Metal2 and Metal3 shorts)

Metal2 at a derate of 0.6 carries the extra demand, and the detailed router was stuck on Metal2
in earlier runs for the same reason, so the derate went back to 0.65 and the run was started again
from the tree stage. That run was still in its global routing stage, after an hour of extra
iterations (GRT-0232 inside repair), when the session had to stop it.

Cause and next step
-------------------

The new partial-read registers and their multiplexers sit in the north band beside the ring node
(all 43 of lane b's registers too), and every bit of lane b's counters, snapshots and captures
still crosses the SRAM stack to reach them. Holding lane b's partial words and their multiplexer
cone in lane b's band (198 gates and 43 registers, found by traversing the cone) is the intended
structure, but global routing did not converge in that trial either, so the corridor capacity,
not only the placement, has to change: the next step is to widen the corridors through the stack
or to move the read multiplexer's lane b half into ``u_lane_b`` in the RTL.

Not run: the partition's ECO, finish, hand-off views and sign-off on the new RTL.
