"""Broken input of the stricter antenna deck: two inverters whose inputs carry a Metal2 wire alone,
one of about 500 um (a ratio of about 410 against a gate area of 0.2418 um2) and one of 252 um
(about 209, which may stand). antenna_strict_bad.py OUT.gds writes the layout, cell antenna_bad."""
import os
import sys

import klayout.db as db

layout = db.Layout()
layout.read(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"))
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_bad")
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)
for row, length in enumerate([500.0, 252.0]):
    y = row * 20.0
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(0, y))))
    # the via on the input pin (Metal1 0.31 to 0.625 by 1.52 to 1.85 in the cell), the wire east of it
    top.shapes(via1).insert(db.DBox(0.3725, y + 1.59, 0.5625, y + 1.78))
    top.shapes(metal2).insert(db.DBox(0.3225, y + 1.585, 0.3225 + length, y + 1.785))
options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(sys.argv[1], options)
