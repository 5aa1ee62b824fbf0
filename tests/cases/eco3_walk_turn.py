#!/usr/bin/env python3
# Plants a walk-step condition other than release 1.5's in a copy of btb_update.v.
import os
import re
import sys

terms = {
    # releases 1.0 to 1.4: branches and walk steps take turns only while the queue is full
    "full_queue": "~|occupancy | (occupancy[4] & ~step_walk)",
    # a walk step only with the queue empty
    "empty_queue": "~|occupancy",
}
if len(sys.argv) != 3 or sys.argv[1] not in terms:
    sys.exit(f"usage: {sys.argv[0]} {'|'.join(terms)} PATH/btb_update.v")
mode, path = sys.argv[1], sys.argv[2]
text = open(path).read()

# the one definition of start_walk; its last term is the one that changes
found = list(re.finditer(r"^(\s*wire\s+start_walk\s*=\s*idle & ~clear_active & reclaim_active & )\((.*)\);\s*$", text, re.M))
if len(found) != 1:
    sys.exit(f"{len(found)} definitions of start_walk of the expected form in {path}, expected one")
match = found[0]
old = " ".join(match[2].split())
if old.replace(" ", "") == terms[mode].replace(" ", ""):
    sys.exit(f"the walk term in {path} is already {old}, so the fault would change nothing")

# a new file in place of the old one, so a linked copy of the build is left alone
with open(path + ".new", "w") as target:
    target.write(text[:match.start(2)] + terms[mode] + text[match.end(2):])
os.replace(path + ".new", path)
print(f"the walk term in {path} is now ({terms[mode]}) (was ({old}))")
