#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/btb/final/btb.v"
text = open(path).read()

flops = {}
for match in re.finditer(r"SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S):
    flops[match[1]] = (match.start(2), match.end(2), dict(re.findall(r"\.(\w+)\(([^()]*)\)", match[2])))
by_output = {pins["QN"]: name for name, (_, _, pins) in flops.items() if "QN" in pins}

# the first flop fed straight from another flop that is itself mid-chain
for name, (start, end, pins) in flops.items():
    before = by_output.get(pins.get("SI"))
    if before and flops[before][2].get("SI") in by_output:
        break
else:
    sys.exit("scan skip: no flop in the middle of a chain")

# its SI taken from the flop before that, so one flop drops out of the shift path
skipped_input = flops[before][2]["SI"]
ports = text[start:end].replace(f".SI({pins['SI']})", f".SI({skipped_input})")
with open(path + ".new", "w") as target:
    target.write(text[:start] + ports + text[end:])
os.replace(path + ".new", path)
print(f"{name}: SI moved from {pins['SI']} to {skipped_input}, past {before}")
