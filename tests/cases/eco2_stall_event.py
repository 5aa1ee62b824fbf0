#!/usr/bin/env python3
import os
import re
import sys

terms = {
    "ungated": "stall_request",
    "clear_active": "stall_request & ~clear_active",
}
if len(sys.argv) != 3 or sys.argv[1] not in terms:
    sys.exit(f"usage: {sys.argv[0]} {'|'.join(terms)} PATH/btb_update.v")
mode, path = sys.argv[1], sys.argv[2]
text = open(path).read()

# the one assignment of the stall event, whatever its gating
found = list(re.finditer(r"^(\s*assign\s+ev_stall\s*=\s*)([^;]*);", text, re.M))
if len(found) != 1:
    sys.exit(f"{len(found)} assignments of ev_stall in {path}, expected one")
match = found[0]
old = " ".join(match[2].split())
if old.replace(" ", "") == terms[mode].replace(" ", ""):
    sys.exit(f"ev_stall in {path} is already {old}, so the fault would change nothing")

# a new file in place of the old one, so a linked copy of the build is left alone
with open(path + ".new", "w") as target:
    target.write(text[:match.start(2)] + terms[mode] + text[match.end(2):])
os.replace(path + ".new", path)
print(f"ev_stall in {path} is now {terms[mode]} (was {old})")
