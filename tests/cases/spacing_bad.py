"""Writes a small GDS whose M1, M2 and M3 each hold one gap under 18 nm at a
short edge, beside gaps of exactly 18 nm that must pass.

    $PYTHON_EXE tests/cases/spacing_bad.py OUT.gds

Cell spacing_bad, 1 nm database units, the kit's layer numbers (M1 19, M2 20,
M3 30). Expected from scripts/check_spacing: one gap on each layer, at
(1.009, 0.025) um on M1, (2.006, 0.009) um on M2 and (3.005, 0.005) um on M3.
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("spacing_bad")
m1, m2, m3 = (layout.layer(number, 0) for number in (19, 20, 30))


def box(layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1, y1, x2, y2))


# M1: a wire's 18 nm end faces the long side of another at 15 nm (short edge
# against long edge), and two long wires run side by side at 18 nm (legal)
box(m1, 900, 0, 1200, 18)
box(m1, 1000, 33, 1018, 200)
box(m1, 900, 218, 1200, 236)
box(m1, 900, 254, 1200, 272)
# M2: two 18 nm ends face each other at 12 nm
box(m2, 1800, 0, 2000, 18)
box(m2, 2012, 0, 2200, 18)
# M3: two wires meet corner to corner: the corners (3000, 0) and (3010, 10)
# lie 14.1 nm apart
box(m3, 2800, -200, 3000, 0)
box(m3, 3010, 10, 3200, 200)
# M3: two long wires 18 nm apart (legal)
box(m3, 2800, 400, 3200, 418)
box(m3, 2800, 436, 3200, 454)

layout.write(sys.argv[1])
