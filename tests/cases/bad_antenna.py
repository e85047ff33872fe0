# ============================================================================
# bad_antenna.py  Inverter whose input carries a bare Metal1 plate
# ============================================================================
# The plate holds 78 um2 of Metal1 on a gate area of 0.24 um2, a ratio of
# about 325, with no diode on the net.
import sys

import klayout.db as db

cells, output = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(cells)
dbu = layout.dbu

top = layout.create_cell("bad_antenna")
top.insert(db.CellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.Trans(0, 0)))

metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(round(-40 / dbu), round(0.8 / dbu), round(-1 / dbu), round(2.8 / dbu)))
top.shapes(metal1).insert(db.Box(round(-2 / dbu), round(1.52 / dbu), round(0.625 / dbu), round(1.85 / dbu)))

layout.write(output)
