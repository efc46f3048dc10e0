import argparse
import os

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)

GATE_WIDTH = 0.5
GATE_LENGTH = 0.13
GATE_AREA = GATE_WIDTH * GATE_LENGTH
WIRE_WIDTH = 0.2
PAD_AREA = 0.3 * 0.3


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_net(cell, layout, y, ratio):
    """One transistor gate with a Metal1 wire sized for the given Metal1 antenna ratio."""
    box(cell, layout, ACTIV, 0.0, y, 1.0, y + GATE_WIDTH)
    box(cell, layout, GATPOLY, 0.435, y - 0.2, 0.565, y + 1.1)
    box(cell, layout, GATPOLY, 0.3, y + 1.0, 0.7, y + 1.5)
    box(cell, layout, CONT, 0.42, y + 1.17, 0.58, y + 1.33)
    box(cell, layout, METAL1, 0.35, y + 1.1, 0.65, y + 1.4)
    length = (ratio * GATE_AREA - PAD_AREA) / WIRE_WIDTH
    box(cell, layout, METAL1, 0.65, y + 1.15, 0.65 + length, y + 1.35)
    return 0.65 + length, y + 1.25


def diode(cell, layout, x, y, through_metal2):
    """An n+ diffusion of 0.36 um2 beside the wire end, joined on Metal1 or only through Metal2."""
    box(cell, layout, ACTIV, x + 1.0, y - 0.3, x + 1.6, y + 0.3)
    box(cell, layout, CONT, x + 1.22, y - 0.08, x + 1.38, y + 0.08)
    if not through_metal2:
        box(cell, layout, METAL1, x - 0.1, y - 0.1, x + 1.45, y + 0.1)
        return
    box(cell, layout, METAL1, x + 1.15, y - 0.15, x + 1.45, y + 0.15)
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, VIA1, x + 1.205, y - 0.095, x + 1.395, y + 0.095)
    box(cell, layout, METAL2, x - 0.15, y - 0.15, x + 1.45, y + 0.15)


def write(path, faults):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_cases")

    # NETS THAT PASS
    # Ratio 400 with a diode on Metal1, ratio 20 without one, and ratio 210,
    # which is over the rule's 200 but inside the allowance of 220.
    x, y = gate_net(cell, layout, 0.0, 400)
    diode(cell, layout, x, y, through_metal2=False)
    gate_net(cell, layout, 4.0, 20)
    gate_net(cell, layout, 8.0, 210)

    # NETS THAT FAIL
    # Ratio 400 on Metal1 with the diode joined only through Metal2, as on a
    # partition boundary net, and ratio 300 with no diode at all.
    if faults:
        x, y = gate_net(cell, layout, 12.0, 400)
        diode(cell, layout, x, y, through_metal2=True)
        gate_net(cell, layout, 16.0, 300)

    layout.write(path)


parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/antenna")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)
write(os.path.join(args.out, "good.gds"), faults=False)
write(os.path.join(args.out, "bad.gds"), faults=True)
print(f"wrote {args.out}/good.gds and {args.out}/bad.gds (top cell antenna_cases)")
