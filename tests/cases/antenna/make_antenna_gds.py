import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_WIDTH = 0.2

# Each case: Metal2 length in um on one gate of 0.2 um2, where a diffusion joins the net (None,
# "Metal1" or "Metal3"), and the strict check's outcome. The ratio is about the length in um, and a
# ratio that stands is over the rule but within 1.1 times it.
CASES = {
    "bare_gate": (400, None, "violates"),
    "driver_above": (400, "Metal3", "violates"),
    "driver_below": (400, "Metal1", "meets"),
    "near_limit": (209, None, "stands"),
}


def box(cell, layer, x0, y0, x1, y1):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def contact_stack(cell, x, y, top):
    box(cell, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top == "Metal1":
        return
    box(cell, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(cell, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def build(name, length, driver):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_" + name)

    # GATE AND ITS METAL2 WIRE
    box(top, ACTIV, 0, 0, 2, 1)
    box(top, GATPOLY, 0.9, -0.3, 1.1, 1.3)
    box(top, GATPOLY, 0.7, 1.3, 1.3, 1.8)
    box(top, CONT, 0.92, 1.47, 1.08, 1.63)
    box(top, METAL1, 0.8, 1.35, 1.2, 1.75)
    box(top, VIA1, 0.905, 1.455, 1.095, 1.645)
    box(top, METAL2, 0.8, 1.45, 0.8 + length, 1.45 + WIRE_WIDTH)

    # DRIVER DIFFUSION
    # Below, Metal1 joins the driver to the gate's pad. Above, the driver reaches the far end of
    # the wire over Metal3 alone.
    if driver == "Metal1":
        box(top, ACTIV, 2.5, 1.05, 3.5, 2.05)
        contact_stack(top, 3.0, 1.55, "Metal1")
        box(top, METAL1, 0.8, 1.35, 3.2, 1.75)
    elif driver == "Metal3":
        end = 0.8 + length
        box(top, ACTIV, end + 2.5, 1.05, end + 3.5, 2.05)
        contact_stack(top, end + 3.0, 1.55, "Metal3")
        box(top, VIA2, end - 0.295, 1.455, end - 0.105, 1.645)
        box(top, METAL3, end - 0.4, 1.35, end + 3.2, 1.75)
    return layout


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, (length, driver, outcome) in CASES.items():
    build(name, length, driver).write(os.path.join(folder, name + ".gds"))
    print(name, outcome)
