#!/usr/bin/env python3
"""A change made in the metal and via layers alone: the cell and net change
list (flow/def_changes.py) shows no cell added, removed, resized or moved and no
filler changed, and the GDS layer comparison (flow/gds_layer_diff.py) shows
geometry differences on interconnect layers only (M1 to M9, V0 to V8)."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(f"usage: {sys.argv[0]} CHANGES.txt GDS_LAYERS.txt")
changes_file, layers_file = sys.argv[1:]
failed = False

summary = [line for line in open(changes_file) if line.startswith("# cells added")]
if len(summary) != 1:
    sys.exit(f"FAIL  {changes_file}: {len(summary)} summary lines, expected one")
counts = dict((name, int(value)) for name, value in
              re.findall(r"(added|removed|resized|moved|filler cells changed) (\d+)", summary[0]))
for name in ("added", "removed", "resized", "moved", "filler cells changed"):
    if name not in counts:
        sys.exit(f"FAIL  {changes_file}: no count of cells {name}")
    if counts[name] != 0:
        print(f"FAIL  cells {name}: {counts[name]}, expected 0")
        failed = True
print(f"cells: {summary[0].strip().lstrip('# ')}")

found = [line for line in open(layers_file) if line.startswith("layers whose geometry differs:")]
if len(found) != 1:
    sys.exit(f"FAIL  {layers_file}: {len(found)} lines of differing layers, expected one")
layers = [item.strip() for item in found[0].split(":", 1)[1].split(",") if item.strip()]
if not layers or layers == ["none"]:
    print("FAIL  no layer differs, so no change was made")
    failed = True
for item in layers:
    parts = item.split()
    name = parts[1] if len(parts) > 1 else ""
    if not re.fullmatch(r"M[1-9]|V[0-8]", name):
        print(f"FAIL  geometry differs on {item}, which is no metal or via layer")
        failed = True
print(f"layers: {', '.join(layers)}")
print("FAIL  not a metal-only change" if failed else "metal-only change: no cell changed, interconnect layers only")
sys.exit(1 if failed else 0)
