import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)

# Each case holds two TopMetal2 rectangles (x0, y0, x1, y1 in um) and whether TM2.bR must find them.
CASES = {
    "too_close": ([(0, 0, 10, 120, TOPMETAL2), (13, 0, 23, 120, TOPMETAL2)], True),
    "at_rule": ([(0, 0, 10, 120, TOPMETAL2), (15, 0, 25, 120, TOPMETAL2)], False),
    "short_run": ([(0, 0, 10, 40, TOPMETAL2), (13, 0, 23, 40, TOPMETAL2)], False),
    "narrow_pair": ([(0, 0, 4, 120, TOPMETAL2), (7, 0, 11, 120, TOPMETAL2)], False),
    "fill_close": ([(0, 0, 230, 30, TOPMETAL2), (0, 33, 100, 38, TOPMETAL2_FILL)], True),
}

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for name, (shapes, _) in CASES.items():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_" + name)
    for x0, y0, x1, y1, layer in shapes:
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))
    layout.write(os.path.join(folder, name + ".gds"))
    print(name, "violates" if CASES[name][1] else "meets")
