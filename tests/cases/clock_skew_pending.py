#!/usr/bin/env python3
# Writes a copy of the pending list with the clock report's skew row of one
# level (KEY, for example eco3-clock-report) removed (unlisted) or with the
# figures in its reason moved by 1 ps (stale).
import re
import sys

if len(sys.argv) != 5 or sys.argv[1] not in ("unlisted", "stale"):
    sys.exit(f"usage: {sys.argv[0]} unlisted|stale KEY PENDING OUT")
mode, key, source, target = sys.argv[1:]
lines = open(source).read().splitlines(keepends=True)
found = [i for i, line in enumerate(lines) if line.split() and line.split()[0] == key]
if len(found) != 1:
    sys.exit(f"{len(found)} rows {key} in {source}, expected one")
row = lines[found[0]]
if mode == "unlisted":
    del lines[found[0]]
else:
    moved = re.sub(r"(\d+\.\d) ps", lambda m: f"{float(m[1]) + 1.0:.1f} ps", row)
    if moved == row:
        sys.exit(f"no figure in ps in the row {key}")
    lines[found[0]] = moved
open(target, "w").write("".join(lines))
print(f"{target}: {source} with the row {key} {'removed' if mode == 'unlisted' else 'given figures 1 ps higher'}")
