# bad input of make antenna-strict-fails: three 0.2 um2 gates joined only by Metal1 strips of 0.5 um width,
# at ratios of 300 (must fail), 210 (must be listed) and 100, with no diode
# usage: $PYTHON_EXE antenna_strict_long_wire.py OUT.gds
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
RATIOS = {"ratio300": 300, "ratio210": 210, "ratio100": 100}
GATE_AREA = 0.2
WIRE_WIDTH = 0.5

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(*spec) for name, spec in
          {"activ": ACTIV, "gatpoly": GATPOLY, "cont": CONT, "metal1": METAL1}.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(layers[layer]).insert(db.DBox(x1, y1, x2, y2))


for index, (name, ratio) in enumerate(RATIOS.items()):
    y = index * 10.0
    box("activ", 0.0, y, 2.0, y + 1.0)
    box("gatpoly", 0.9, y - 0.5, 1.1, y + 1.6)
    box("cont", 0.92, y + 1.3, 1.08, y + 1.46)
    length = ratio * GATE_AREA / WIRE_WIDTH
    box("metal1", 0.75, y + 1.13, 0.75 + length, y + 1.63)
    top.shapes(layers["metal1"]).insert(db.Text(name, db.Trans(db.Point(800, int((y + 1.4) * 1000)))))

layout.write(sys.argv[1])
