#!/usr/bin/env python3
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("map")
parser.add_argument("log")
parser.add_argument("drc")
args = parser.parse_args()

rows = {row["name"]: row for row in csv.DictReader(line for line in open(args.map) if not line.startswith("#"))}


def box(row):
    x, y = float(row["x_um"]), float(row["y_um"])
    return x, y, x + float(row["width_um"]), y + float(row["height_um"])


# spares with a pin that no access point reaches
barred = set(re.findall(r"No access point for (spare_\w+)/", open(args.log).read()))

# spares in a router violation, or beside one on their own tie net
text = open(args.drc).read()
for sources, x0, y0, x1, y1 in re.findall(r"srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
    x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
    for kind, name in re.findall(r"(inst|net):(\S+)", sources):
        if kind == "inst" and name.startswith("spare_"):
            barred.add(name)
        elif kind == "net" and (match := re.match(r"(spare_g\d+)_(lo|hi)$", name)):
            for spare, row in rows.items():
                bx0, by0, bx1, by1 = box(row)
                if spare.startswith(match[1] + "_") and bx0 - 1 < x1 and bx1 + 1 > x0 and by0 - 1 < y1 and by1 + 1 > y0:
                    barred.add(spare)

unknown = sorted(barred - set(rows))
if unknown:
    sys.exit(f"not in {args.map}: {' '.join(unknown)}")
# the site and a cell's width either side, so that the next round looks further off
for name in sorted(barred):
    x0, y0, x1, y1 = box(rows[name])
    x0, x1 = x0 - (x1 - x0), x1 + (x1 - x0)
    print(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000), name)
print(f"{len(barred)} spares barred", file=sys.stderr)
