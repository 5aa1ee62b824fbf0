#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="post-route ECO report: timing met after the repair, no router marker")
parser.add_argument("report")
parser.add_argument("--corners", default="SS,FF")
args = parser.parse_args()

patterns = {
    "slack": re.compile(r"^(before|after) (\S+) setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$"),
    "failing": re.compile(r"^(before|after) failing endpoints setup (\d+), hold (\d+)$"),
    "cells": re.compile(r"^cells added (\d+), changed (\d+), removed (\d+), nets rerouted (\d+)$"),
    "router": re.compile(r"^router violations (\d+)$"),
    "changes": re.compile(r"^changes (.+)$"),
}

found = {}
errors = []
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    sys.exit(f"eco check: {error}")
for line in lines:
    for kind, pattern in patterns.items():
        match = pattern.match(line)
        if match:
            found.setdefault(kind, []).append(match.groups())
            break
    else:
        errors.append(f"unparsed line: {line}")

after = {groups[1]: groups for groups in found.get("slack", []) if groups[0] == "after"}
for corner in args.corners.split(","):
    if corner not in after:
        errors.append(f"no slack after the repair at {corner}")
        continue
    setup, hold = float(after[corner][2]), float(after[corner][3])
    if setup < 0 or hold < 0:
        errors.append(f"{corner} after the repair: setup {setup} ps, hold {hold} ps")
failing = [groups for groups in found.get("failing", []) if groups[0] == "after"]
if len(failing) != 1:
    errors.append("no failing-endpoint count after the repair")
elif int(failing[0][1]) or int(failing[0][2]):
    errors.append(f"failing endpoints after the repair: setup {failing[0][1]}, hold {failing[0][2]}")
if len(found.get("router", [])) != 1:
    errors.append("no router violation count")
elif int(found["router"][0][0]):
    errors.append(f"{found['router'][0][0]} router violations after the repair")
if len(found.get("cells", [])) != 1:
    errors.append("no cell count")

for error in errors:
    print(f"eco check: {error}")
if errors:
    sys.exit(1)
print("eco check: timing met at " + ", ".join(f"{c} setup {after[c][2]} hold {after[c][3]} ps" for c in args.corners.split(","))
      + f", {found['cells'][0][0]} cells added, no router violation")
