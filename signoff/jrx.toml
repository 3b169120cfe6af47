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

# The partition's Liberty comes from the tree stage: its final views as written, or its
# placement-stage views with the stated insertion of its tree added to every arc.
[[macro]]
name = "jrx_link"
lef = "build/jrx/link_views/jrx_link.lef"
gds = "build/jrx_link/views/final/jrx_link.gds"
lib = { slow = "build/jrx/link_views/jrx_link_slow.lib", typical = "build/jrx/link_views/jrx_link_typ.lib", fast = "build/jrx/link_views/jrx_link_fast.lib" }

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
# grid stage puts there (both ends of each strap, one point each).
# Scan ports in shift mode, at 25 MHz: the tester's budget, which the specification's limits leave to
# the implementation.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[power]
sources.VDD = [
  ["TopMetal2", 4271.90, 56.02], ["TopMetal2", 2.50, 56.02], ["TopMetal2", 4271.90, 131.62], ["TopMetal2", 2.50, 131.62],
  ["TopMetal2", 4271.90, 207.22], ["TopMetal2", 2.50, 207.22], ["TopMetal2", 4271.90, 282.82], ["TopMetal2", 2.50, 282.82],
  ["TopMetal2", 4271.90, 358.42], ["TopMetal2", 2.50, 358.42], ["TopMetal2", 4271.90, 434.02], ["TopMetal2", 2.50, 434.02],
  ["TopMetal2", 4271.90, 509.62], ["TopMetal2", 2.50, 509.62], ["TopMetal2", 4271.90, 585.22], ["TopMetal2", 2.50, 585.22],
  ["TopMetal2", 4271.90, 660.82], ["TopMetal2", 2.50, 660.82], ["TopMetal2", 4271.90, 736.42], ["TopMetal2", 2.50, 736.42],
  ["TopMetal2", 4271.90, 812.02], ["TopMetal2", 2.50, 812.02], ["TopMetal2", 4271.90, 887.62], ["TopMetal2", 2.50, 887.62],
  ["TopMetal2", 4271.90, 963.22], ["TopMetal2", 2.50, 963.22], ["TopMetal2", 4271.90, 1038.82], ["TopMetal2", 2.50, 1038.82],
  ["TopMetal2", 2.50, 1114.42], ["TopMetal2", 2.50, 1190.02], ["TopMetal2", 2.50, 1265.62], ["TopMetal2", 2.50, 1341.22],
  ["TopMetal2", 2.50, 1416.82], ["TopMetal2", 2.50, 1492.42], ["TopMetal2", 2.50, 1568.02], ["TopMetal2", 2.50, 1643.62],
  ["TopMetal2", 2.50, 1719.22], ["TopMetal2", 2.50, 1794.82], ["TopMetal2", 2.50, 1870.42], ["TopMetal2", 2.50, 1946.02],
  ["TopMetal2", 2.50, 2021.62], ["TopMetal2", 2.50, 2097.22], ["TopMetal2", 2.50, 2172.82], ["TopMetal2", 2.50, 2248.42],
  ["TopMetal2", 2.50, 2324.02], ["TopMetal2", 2.50, 2399.62], ["TopMetal2", 2.50, 2475.22], ["TopMetal2", 2.50, 2550.82],
  ["TopMetal2", 2.50, 2626.42], ["TopMetal2", 4271.90, 20.51], ["TopMetal2", 2.50, 20.51], ["TopMetal2", 90.44, 0.82],
  ["TopMetal2", 14.84, 2679.82], ["TopMetal2", 14.84, 0.82], ["TopMetal2", 4221.96, 0.82], ["TopMetal2", 4146.36, 0.82],
  ["TopMetal2", 4070.76, 0.82], ["TopMetal2", 3995.16, 0.82], ["TopMetal2", 3919.56, 0.82], ["TopMetal2", 3843.96, 0.82],
  ["TopMetal2", 3768.36, 0.82], ["TopMetal2", 3692.76, 0.82], ["TopMetal2", 3617.16, 0.82], ["TopMetal2", 3541.56, 0.82],
  ["TopMetal2", 3465.96, 0.82], ["TopMetal2", 3390.36, 0.82], ["TopMetal2", 3314.76, 0.82], ["TopMetal2", 3239.16, 0.82],
  ["TopMetal2", 3163.56, 0.82], ["TopMetal2", 3087.96, 0.82], ["TopMetal2", 3012.36, 0.82], ["TopMetal2", 2936.76, 0.82],
  ["TopMetal2", 2861.16, 0.82], ["TopMetal2", 2785.56, 0.82], ["TopMetal2", 2709.96, 0.82], ["TopMetal2", 2634.36, 0.82],
  ["TopMetal2", 2558.76, 0.82], ["TopMetal2", 2483.16, 0.82], ["TopMetal2", 2407.56, 0.82], ["TopMetal2", 2331.96, 0.82],
  ["TopMetal2", 2256.36, 0.82], ["TopMetal2", 2180.76, 0.82], ["TopMetal2", 2105.16, 0.82], ["TopMetal2", 2029.56, 0.82],
  ["TopMetal2", 1953.96, 0.82], ["TopMetal2", 1878.36, 0.82], ["TopMetal2", 1802.76, 0.82], ["TopMetal2", 1727.16, 0.82],
  ["TopMetal2", 1651.56, 0.82], ["TopMetal2", 1575.96, 0.82], ["TopMetal2", 1500.36, 0.82], ["TopMetal2", 1424.76, 0.82],
  ["TopMetal2", 1349.16, 0.82], ["TopMetal2", 1273.56, 0.82], ["TopMetal2", 1197.96, 0.82], ["TopMetal2", 1122.36, 0.82],
  ["TopMetal2", 1046.76, 2679.82], ["TopMetal2", 1046.76, 0.82], ["TopMetal2", 971.16, 2679.82], ["TopMetal2", 971.16, 0.82],
  ["TopMetal2", 895.56, 0.82], ["TopMetal2", 819.96, 0.82], ["TopMetal2", 744.36, 0.82], ["TopMetal2", 668.76, 0.82],
  ["TopMetal2", 593.16, 0.82], ["TopMetal2", 517.56, 0.82], ["TopMetal2", 441.96, 0.82], ["TopMetal2", 366.36, 0.82],
  ["TopMetal2", 290.76, 0.82], ["TopMetal2", 215.16, 0.82], ["TopMetal2", 139.56, 0.82], ["TopMetal2", 63.96, 0.82]
]
sources.VSS = [
  ["TopMetal2", 4271.90, 93.82], ["TopMetal2", 2.50, 93.82], ["TopMetal2", 4271.90, 169.42], ["TopMetal2", 2.50, 169.42],
  ["TopMetal2", 4271.90, 245.02], ["TopMetal2", 2.50, 245.02], ["TopMetal2", 4271.90, 320.62], ["TopMetal2", 2.50, 320.62],
  ["TopMetal2", 4271.90, 396.22], ["TopMetal2", 2.50, 396.22], ["TopMetal2", 4271.90, 471.82], ["TopMetal2", 2.50, 471.82],
  ["TopMetal2", 4271.90, 547.42], ["TopMetal2", 2.50, 547.42], ["TopMetal2", 4271.90, 623.02], ["TopMetal2", 2.50, 623.02],
  ["TopMetal2", 4271.90, 698.62], ["TopMetal2", 2.50, 698.62], ["TopMetal2", 4271.90, 774.22], ["TopMetal2", 2.50, 774.22],
  ["TopMetal2", 4271.90, 849.82], ["TopMetal2", 2.50, 849.82], ["TopMetal2", 4271.90, 925.42], ["TopMetal2", 2.50, 925.42],
  ["TopMetal2", 4271.90, 1001.02], ["TopMetal2", 2.50, 1001.02], ["TopMetal2", 2.50, 1076.62], ["TopMetal2", 2.50, 1152.22],
  ["TopMetal2", 2.50, 1227.82], ["TopMetal2", 2.50, 1303.42], ["TopMetal2", 2.50, 1379.02], ["TopMetal2", 2.50, 1454.62],
  ["TopMetal2", 2.50, 1530.22], ["TopMetal2", 2.50, 1605.82], ["TopMetal2", 2.50, 1681.42], ["TopMetal2", 2.50, 1757.02],
  ["TopMetal2", 2.50, 1832.62], ["TopMetal2", 2.50, 1908.22], ["TopMetal2", 2.50, 1983.82], ["TopMetal2", 2.50, 2059.42],
  ["TopMetal2", 2.50, 2135.02], ["TopMetal2", 2.50, 2210.62], ["TopMetal2", 2.50, 2286.22], ["TopMetal2", 2.50, 2361.82],
  ["TopMetal2", 2.50, 2437.42], ["TopMetal2", 2.50, 2513.02], ["TopMetal2", 2.50, 2588.62], ["TopMetal2", 2.50, 2664.22],
  ["TopMetal2", 4271.90, 13.51], ["TopMetal2", 2.50, 13.51], ["TopMetal2", 85.24, 2679.82], ["TopMetal2", 85.24, 0.82],
  ["TopMetal2", 9.64, 2679.82], ["TopMetal2", 9.64, 0.82], ["TopMetal2", 4259.76, 0.82], ["TopMetal2", 4184.16, 0.82],
  ["TopMetal2", 4108.56, 0.82], ["TopMetal2", 4032.96, 0.82], ["TopMetal2", 3957.36, 0.82], ["TopMetal2", 3881.76, 0.82],
  ["TopMetal2", 3806.16, 0.82], ["TopMetal2", 3730.56, 0.82], ["TopMetal2", 3654.96, 0.82], ["TopMetal2", 3579.36, 0.82],
  ["TopMetal2", 3503.76, 0.82], ["TopMetal2", 3428.16, 0.82], ["TopMetal2", 3352.56, 0.82], ["TopMetal2", 3276.96, 0.82],
  ["TopMetal2", 3201.36, 0.82], ["TopMetal2", 3125.76, 0.82], ["TopMetal2", 3050.16, 0.82], ["TopMetal2", 2974.56, 0.82],
  ["TopMetal2", 2898.96, 0.82], ["TopMetal2", 2823.36, 0.82], ["TopMetal2", 2747.76, 0.82], ["TopMetal2", 2672.16, 0.82],
  ["TopMetal2", 2596.56, 0.82], ["TopMetal2", 2520.96, 0.82], ["TopMetal2", 2445.36, 0.82], ["TopMetal2", 2369.76, 0.82],
  ["TopMetal2", 2294.16, 0.82], ["TopMetal2", 2218.56, 0.82], ["TopMetal2", 2142.96, 0.82], ["TopMetal2", 2067.36, 0.82],
  ["TopMetal2", 1991.76, 0.82], ["TopMetal2", 1916.16, 0.82], ["TopMetal2", 1840.56, 0.82], ["TopMetal2", 1764.96, 0.82],
  ["TopMetal2", 1689.36, 0.82], ["TopMetal2", 1613.76, 0.82], ["TopMetal2", 1538.16, 0.82], ["TopMetal2", 1462.56, 0.82],
  ["TopMetal2", 1386.96, 0.82], ["TopMetal2", 1311.36, 0.82], ["TopMetal2", 1235.76, 0.82], ["TopMetal2", 1160.16, 0.82],
  ["TopMetal2", 1084.56, 0.82], ["TopMetal2", 1008.96, 2679.82], ["TopMetal2", 1008.96, 0.82], ["TopMetal2", 933.36, 2679.82],
  ["TopMetal2", 933.36, 0.82], ["TopMetal2", 857.76, 2679.82], ["TopMetal2", 857.76, 0.82], ["TopMetal2", 782.16, 2679.82],
  ["TopMetal2", 782.16, 0.82], ["TopMetal2", 706.56, 2679.82], ["TopMetal2", 706.56, 0.82], ["TopMetal2", 630.96, 2679.82],
  ["TopMetal2", 630.96, 0.82], ["TopMetal2", 555.36, 2679.82], ["TopMetal2", 555.36, 0.82], ["TopMetal2", 479.76, 2679.82],
  ["TopMetal2", 479.76, 0.82], ["TopMetal2", 404.16, 2679.82], ["TopMetal2", 404.16, 0.82], ["TopMetal2", 328.56, 2679.82],
  ["TopMetal2", 328.56, 0.82], ["TopMetal2", 252.96, 2679.82], ["TopMetal2", 252.96, 0.82], ["TopMetal2", 177.36, 2679.82],
  ["TopMetal2", 177.36, 0.82], ["TopMetal2", 101.76, 2679.82], ["TopMetal2", 101.76, 0.82], ["TopMetal2", 26.16, 2679.82],
  ["TopMetal2", 26.16, 0.82]
]
