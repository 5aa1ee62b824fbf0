#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/btb/reports/eco.txt"

# the ECO report as a detailed route that left markers behind would write it
text = open(path).read()
damaged, count = re.subn(r"^router violations \d+$", "router violations 3", text, flags=re.M)
if count != 1:
    sys.exit(f"no router line in {path}")

# a new file in place of the old one, so a linked copy of the build is left alone
with open(path + ".new", "w") as target:
    target.write(damaged)
os.replace(path + ".new", path)
print(f"router markers set to 3 in {path}")
