#!/usr/bin/env python3
"""The spare stage's report, in the terms of the ECO stage's report."""
import re
import sys

start_report, timing, changes, drc = sys.argv[1:5]

before = [line for line in open(start_report).read().splitlines() if line.startswith("after ")]
if len(before) != 3:
    sys.exit(f"{start_report}: {len(before)} lines of the start's timing, expected 3")
after = open(timing).read().splitlines()
if len(after) != 3 or not all(line.startswith("after ") for line in after):
    sys.exit(f"{timing}: not three lines of timing")

added = nets = 0
for line in open(changes):
    if line.startswith("add cell "):
        added += 1
    elif line.startswith("add net "):
        nets += 1
    else:
        sys.exit(f"{changes}: unparsed line: {line.strip()}")
violations = len(re.findall(r"violation type", open(drc).read()))

print("changes spares/place.tcl spares/route_ties.tcl")
for line in before:
    print("before" + line[len("after"):])
print(f"cells added {added}, changed 0, removed 0, nets rerouted {nets}")
print(f"router violations {violations}")
for line in after:
    print(line)
