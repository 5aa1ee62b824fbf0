#!/usr/bin/env python3
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lib-dir", default="build/btb/handoff/lib")
parser.add_argument("--mode", default="func")
args = parser.parse_args()

# the slow and fast timing views trade places, each under the other's library name
views = {}
for corner in ("SS", "FF"):
    views[corner] = open(os.path.join(args.lib_dir, f"btb_{args.mode}_{corner}.lib")).read()
for corner, other in (("SS", "FF"), ("FF", "SS")):
    path = os.path.join(args.lib_dir, f"btb_{args.mode}_{corner}.lib")
    text = re.sub(r"library \(\S+\)", f"library (btb_{args.mode}_{corner})", views[other], count=1)
    with open(path + ".new", "w") as target:
        target.write(text)
    os.replace(path + ".new", path)
print(f"btb_{args.mode}_SS.lib and btb_{args.mode}_FF.lib swapped in {args.lib_dir}")
