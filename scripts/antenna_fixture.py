"""Writes two small layouts for the stricter antenna check's own test (scripts/check_antenna_strict.sh).

Usage: python antenna_fixture.py OUT.gds

Cell 'antenna_bad': an sg13g2_inv_1 whose input pin joins a Metal1 plate of about 800 um2, against the
input's 0.24 um2 of gate, with no diode: a cumulative ratio near 3,300 against the limit of 200.
Cell 'antenna_good': the same, with an sg13g2_antennanp joined to the plate on Metal1.
The cells are read from the kit's standard-cell GDS at run time; none of its files is copied.
"""
import os
import sys

import klayout.db as db

out = sys.argv[1]
stdcells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(stdcells)
um = 1.0 / layout.dbu
metal1 = layout.layer(8, 0)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    sys.exit("antenna_fixture: sg13g2_inv_1 or sg13g2_antennanp missing from " + stdcells)


def box(x1, y1, x2, y2):
    return db.Box(int(x1 * um), int(y1 * um), int(x2 * um), int(y2 * um))


for name, with_diode in (("antenna_bad", False), ("antenna_good", True)):
    top = layout.create_cell(name)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(0, 0))))
    # the plate, 100 um x 8 um to the left of the cell, and a strap into pin A (0.31 1.52 0.625 1.85 in the LEF)
    top.shapes(metal1).insert(box(-100.5, -2.0, -0.5, 6.0))
    top.shapes(metal1).insert(box(-0.5, 1.52, 0.625, 1.85))
    if with_diode:
        # the diode cell below the plate, its pin (0.38 1.13 0.63 2.68 in the LEF) joined to the plate by a
        # Metal1 strap that leaves the cell on its west side, clear of the supply rails
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(db.Point(int(-60 * um), int(-20 * um)))))
        top.shapes(metal1).insert(box(-61.0, -18.5, -59.5, -18.0))
        top.shapes(metal1).insert(box(-61.0, -18.5, -60.5, -2.0))

options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(layout.cell("antenna_bad").cell_index())
options.add_cell(layout.cell("antenna_good").cell_index())
layout.write(out, options)
print("antenna_fixture: wrote antenna_bad and antenna_good to " + out)
