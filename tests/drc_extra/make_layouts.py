"""Two small layouts for make drc-extra-cases.

good.gds holds a Metal2 line of 0.2 um and a Metal3 patch of 0.25 um2, both
within the rules; bad.gds narrows the line to 0.1 um (under the minimum
width of Metal2, 0.20 um, which the kit's back-end tables check) and shrinks
the patch to 0.09 um2 (under the minimum area of Metal3, 0.144 um2, which the
project's own deck checks).
"""
import argparse
import os

import klayout.db as db

METAL2 = (10, 0)
METAL3 = (30, 0)

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

for name, line_width, patch in (("good", 0.2, 0.5), ("bad", 0.1, 0.3)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drc_cases")
    cell.shapes(layout.layer(*METAL2)).insert(db.DBox(0.0, 0.0, 5.0, line_width))
    cell.shapes(layout.layer(*METAL3)).insert(db.DBox(2.0, 2.0, 2.0 + patch, 2.0 + patch))
    layout.write(os.path.join(args.out, f"{name}.gds"))
