#!/usr/bin/env python3
import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("map_file", nargs="?", default="build/spares/reports/spare_map.csv")
parser.add_argument("--group", type=int)
parser.add_argument("--dx", type=float, default=100.0)
parser.add_argument("--dy", type=float, default=0.0)
args = parser.parse_args()

with open(args.map_file, newline="") as source:
    lines = source.readlines()
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.reader(line for line in lines if not line.startswith("#")))
header, body = rows[0], rows[1:]
if header[:6] != ["name", "cell", "kind", "group", "x_um", "y_um"] or not body:
    sys.exit(f"spare group moved: {args.map_file} is no spare map")
group = args.group if args.group is not None else min(int(row[3]) for row in body)

# every member of the group shifted by the same step, in the map only
moved = 0
for row in body:
    if int(row[3]) == group:
        row[4] = f"{float(row[4]) + args.dx:.3f}"
        row[5] = f"{float(row[5]) + args.dy:.3f}"
        moved += 1
if not moved:
    sys.exit(f"spare group moved: no group {group} in {args.map_file}")
with open(args.map_file + ".new", "w", newline="") as target:
    target.writelines(comments)
    csv.writer(target, lineterminator="\n").writerows([header] + body)
os.replace(args.map_file + ".new", args.map_file)
print(f"group {group}: {moved} spares moved by {args.dx:g} um in x and {args.dy:g} um in y in {args.map_file}")
