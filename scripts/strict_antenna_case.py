"""Writes the bad input of the stricter antenna reading: a GDS with two
sg13g2_inv_1 cells whose input A carries 60 um2 of Metal2, each with an
sg13g2_antennanp diode beside it. At x = 0 the diode is joined to the gate
on Metal2, so no gate is over the ratio at any level. At x = 300 um the
diode is joined only through Metal3, so on Metal2 the gate stands alone at
a cumulative ratio of about 250 against 200: the stricter reading must
flag that gate and only that one, while the kit's own deck counts the diode
on every level.

The cells are referenced from the kit's standard-cell GDS, read at run time;
only the top cell and its wires are written.

usage: $PYTHON_EXE scripts/strict_antenna_case.py CELL_GDS OUT_GDS
"""
import sys

import klayout.db as db

CELL_GDS, OUT_GDS = sys.argv[1:3]
TOP = "strict_antenna_case"

# GDS layers of the kit's layer map (sg13g2.map).
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
METAL1 = (8, 0)

layout = db.Layout()
layout.read(CELL_GDS)
layout.dbu = 0.001
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    sys.exit("strict antenna case: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
top = layout.create_cell(TOP)
layer = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}


def box(spec, x0, y0, x1, y1):
    top.shapes(layer[spec]).insert(db.DBox(x0, y0, x1, y1))


def via1(x, y):
    """A Via1 centred on x, y with Metal1 and Metal2 pads."""
    box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(METAL1, x - 0.16, y - 0.16, x + 0.16, y + 0.16)
    box(METAL2, x - 0.16, y - 0.16, x + 0.16, y + 0.16)


def via2(x, y):
    """A Via2 centred on x, y with Metal2 and Metal3 pads."""
    box(VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(METAL2, x - 0.16, y - 0.16, x + 0.16, y + 0.16)
    box(METAL3, x - 0.16, y - 0.16, x + 0.16, y + 0.16)


def structure(x, diode_on_metal2):
    """An inverter at x (um), its diode 4 um to the east, and 200 um of
    0.3 um wide Metal2 from the inverter's input to the west."""
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(x, 0.0)))
    top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(x + 4.0, 0.0)))
    # Input A of sg13g2_inv_1 spans 0.31..0.625 by 1.52..1.85 on Metal1;
    # input A of sg13g2_antennanp holds 0.38..0.63 by 1.13..2.68.
    gate_x, gate_y = x + 0.47, 1.69
    diode_x, diode_y = x + 4.0 + 0.505, 1.69
    via1(gate_x, gate_y)
    box(METAL2, gate_x - 200.0, gate_y - 0.15, gate_x + 0.16, gate_y + 0.15)
    via1(diode_x, diode_y)
    if diode_on_metal2:
        box(METAL2, gate_x, gate_y - 0.15, diode_x, gate_y + 0.15)
    else:
        # Metal3 above the row joins the gate's wire to the diode's pad.
        via2(gate_x, gate_y)
        via2(diode_x, diode_y)
        box(METAL3, gate_x - 0.16, gate_y - 0.15, diode_x + 0.16, gate_y + 0.15)


structure(0.0, True)
structure(300.0, False)

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
options.write_context_info = False
layout.write(OUT_GDS, options)
print("written %s: top cell %s, gate joined to its diode on Metal2 at x = 0, on Metal3 at x = 300 um" % (OUT_GDS, TOP))
