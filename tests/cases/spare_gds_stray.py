import argparse
import csv
import os
import sys

# the klayout module comes with the layout tools' python: run this with $PYTHON_EXE
import klayout.db as db

LAYERS = {"M3": (30, 0), "Active": (11, 0)}
CLEARANCE_UM = 5.0

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("--layer", choices=sorted(LAYERS), default="M3")
parser.add_argument("--map", default="build/spares/reports/spare_map.csv")
parser.add_argument("--width-um", type=float, default=1.0)
parser.add_argument("--height-um", type=float, default=0.1)
args = parser.parse_args()

with open(args.map, newline="") as source:
    spans = [(float(row["y_um"]), float(row["y_um"]) + float(row["height_um"])) for row in csv.DictReader(line for line in source if not line.startswith("#"))]
if not spans:
    sys.exit(f"spare gds stray: no spares in {args.map}")

layout = db.Layout()
layout.read(args.gds_file)
top = layout.top_cell()
if top is None:
    sys.exit(f"spare gds stray: {args.gds_file} has no top cell")

# the band nearest the middle with no spare row within the clearance
outline = top.dbbox()
x = outline.center().x - args.width_um / 2
bands = [outline.bottom + 0.27 * step for step in range(int((outline.height() - args.height_um) / 0.27) + 1)]
for y in sorted(bands, key=lambda band: abs(band - outline.center().y)):
    if all(y + args.height_um + CLEARANCE_UM <= low or y - CLEARANCE_UM >= high for low, high in spans):
        break
else:
    sys.exit(f"spare gds stray: no row band {CLEARANCE_UM} um clear of every spare")

box = db.DBox(x, y, x + args.width_um, y + args.height_um)
top.shapes(layout.layer(*LAYERS[args.layer])).insert(box)

# a new file in place of the old one, so a linked copy of the build is left alone
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(args.gds_file + ".new", options)
os.replace(args.gds_file + ".new", args.gds_file)
print(f"{args.layer} rectangle {box} um added to {top.name} in {args.gds_file}")
