#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("instance")
parser.add_argument("--dx-um", type=float, default=-1.0)
args = parser.parse_args()

lines = open(args.def_file).readlines()
unit = None
moved = None
for number, line in enumerate(lines):
    if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
        unit = int(match[1])
    match = re.match(r"(\s+- (\S+) \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)", line, re.S)
    if match and match[2].replace("\\", "") == args.instance:
        x = int(match[3]) + round(args.dx_um * unit)
        lines[number] = f"{match[1]}{x}{match[4]}"
        moved = (int(match[3]), x)
        break

if moved is None:
    sys.exit(f"macro shift: {args.instance} not found in {args.def_file}")
with open(args.def_file + ".new", "w") as target:
    target.writelines(lines)
os.replace(args.def_file + ".new", args.def_file)
print(f"{args.instance}: x {moved[0] / unit:.3f} to {moved[1] / unit:.3f} um")
