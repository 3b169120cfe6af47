"""Two of the kit's 256x32 two-port SRAMs drawn as the partition stacks them: one in R0, one
mirrored (MX) above it with GAP um between the two rows. sram_pair.py GAP OUT.gds writes cell
'pair', which scripts/macro_edge_drc.py then reads (record clean-12)."""
import os
import sys

import klayout.db as db

gap, out = float(sys.argv[1]), sys.argv[2]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
layout = db.Layout()
layout.read(os.path.join(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{name}.gds"))
sram = layout.cell(name)
top = layout.create_cell("pair")
height = 136.97
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 0))))
top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 2 * height + gap))))
layout.write(out)
