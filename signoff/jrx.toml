include = "signoff/jrx.limits.toml"
design = "designs/jrx.json"

# a top level of four partitions: every tool gets three times its usual time
patience = 3

# The database that is judged. An earlier stage (-D stage=6_2_cts) serves the logic checks, and
# another folder (-D layout=...) a trial run of the back end.
[vars]
layout = "build/jrx"
stage = "8_final"

[files]
synth = "build/jrx/1_synth.v"
odb = "$layout/$stage.odb"
gds = "$layout/8_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The partition's views as the tree stage copied them from its final hand-off views.
[[macro]]
name = "jrx_link"
lef = "$layout/link_views/jrx_link.lef"
gds = "build/jrx_link/views/final/jrx_link.gds"
lib = { slow = "$layout/link_views/jrx_link_slow.lib", typical = "$layout/link_views/jrx_link_typ.lib", fast = "$layout/link_views/jrx_link_fast.lib" }

# mission mode
[[mode]]
name = "func"
sdc = ["constraints/jrx_func.sdc"]

# scan shift
[[mode]]
name = "shift"
sdc = ["constraints/jrx_shift.sdc"]

# the top's own four chains, stitched by location after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four scan chains are stitched after global placement, and the partitions' chains pass through"

# reset, released through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, deassertion through jrx_reset_sync"

# While the chains shift, the tester holds rst_n high (every reset follows it through the bypass)
# and the PHY inputs still.
[[crossing]]
scheme = "other"
from = ["rst_n", "phy_lane*"]
modes = ["shift"]
reason = "held by the tester while the chains shift"

# The partitions' scan inputs pass straight to their chains, which take them only while scan_en
# is high, so in mission mode they are static.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_link*.scan_in"]
modes = ["func"]
reason = "scan data, read by the partitions' chains only in shift"

# The grid is fed only where its TopMetal2 straps meet the outline, at the supply pins that the
# grid stage puts there (both ends of each strap), which sign-off takes as the feed points.
[power]
mode = "func"

# Scan ports in shift mode, at 25 MHz: the tester's budget, which the specification's limits leave to
# the implementation.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]


# coverage: code that no stimulus reaches
[[coverage.exclude]]
module = "jrx_lane_counter"
text = ["end else if (high_next_q[24]) begin"]
reason = "a counter saturates only after 2^32 errors, over 10^9 cycles at four errors a cycle, which no bench run reaches"

[[coverage.exclude]]
module = "jrx_lane_sync"
text = ["default: begin"]
reason = "every transition of the lane state goes to one of the six coded states, so the codes 6 and 7 never occur"
