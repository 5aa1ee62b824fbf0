#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/eco1/src/rtl/btb_target.v"
text = open(path).read()

# the show term of the patched copy without its DISABLE.PREDICTION input, as if the bit were tied to 0
match = re.search(r"^(\s*wire\s+show\s*=\s*)([^;]*);", text, re.M)
if not match:
    sys.exit(f"no show term in {path}")
terms = [term.strip() for term in match[2].split("&")]
kept = [term for term in terms if not re.fullmatch(r"~\s*\w*(prediction|disable)\w*", term)]
if len(kept) == len(terms):
    sys.exit(f"the show term in {path} has no prediction input: {match[2]}")

# a new file in place of the old one, so a linked copy of the build is left alone
with open(path + ".new", "w") as target:
    target.write(text[:match.start(2)] + " & ".join(kept) + text[match.end(2):])
os.replace(path + ".new", path)
print(f"show in {path} is now {' & '.join(kept)}")
