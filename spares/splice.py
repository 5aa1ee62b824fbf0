#!/usr/bin/env python3
"""Tie-net wiring from the scratch session spliced into the placed DEF."""
import re
import sys


def net_statements(path):
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    statements, current = {}, None
    for i in range(start + 1, end):
        words = lines[i].strip()
        if current is None:
            if not words.startswith("- "):
                raise SystemExit(f"{path}:{i + 1}: no net statement: {words[:60]}")
            current = [words.split()[1], i]
        if words.endswith(";"):
            statements[current[0]] = (current[1], i + 1)
            current = None
    if current is not None:
        raise SystemExit(f"{path}: net {current[0]} not ended")
    return lines, start, end, statements


placed_path, ties_path, out_path = sys.argv[1:4]
lines, _, _, placed = net_statements(placed_path)
tie_lines, _, _, ties = net_statements(ties_path)
spare_nets = [name for name in placed if name.startswith("spare_")]
if not spare_nets:
    raise SystemExit(f"{placed_path}: no spare net")


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0].split("+ ROUTED")[0]))


replaced = {}
for name in spare_nets:
    if name not in ties:
        raise SystemExit(f"{ties_path}: no net {name}")
    begin, end = placed[name]
    tie_begin, tie_end = ties[name]
    old, new = "\n".join(lines[begin:end]), "\n".join(tie_lines[tie_begin:tie_end])
    if "ROUTED" not in new:
        raise SystemExit(f"{ties_path}: {name} has no wiring")
    if "ROUTED" in old or pins(old) != pins(new):
        raise SystemExit(f"{name}: routed already in {placed_path}, or its pins differ")
    replaced[begin] = (end, tie_lines[tie_begin:tie_end])

out, i = [], 0
while i < len(lines):
    if i in replaced:
        end, new = replaced[i]
        out.extend(new)
        i = end
    else:
        out.append(lines[i])
        i += 1
open(out_path, "w").write("\n".join(out))
print(f"splice: {len(replaced)} tie nets' wiring into {out_path}, {len(placed) - len(replaced)} nets as placed")
