#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", nargs="?", default="build/spares/final/btb.def")
parser.add_argument("--kind", default="nand2")
parser.add_argument("--pin", default="B")
args = parser.parse_args()

lines = open(args.def_file).readlines()
found = []
section = None
current = None
for number, line in enumerate(lines):
    if match := re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = match[1]
        continue
    if line.startswith("END "):
        section = None
        continue
    if section != "NETS":
        continue
    if match := re.match(r"\s+- (\S+)", line):
        current = match[1]
    elif not line.lstrip().startswith("("):
        current = None
    if current:
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
            if pin == args.pin and re.fullmatch(rf"spare_g\d+_{args.kind}", instance):
                found.append((instance, number, current))
        if " + " in line or line.rstrip().endswith(";"):
            current = None

if not found:
    sys.exit(f"spare input float: no spare {args.kind} pin {args.pin} on a net")

# the pin leaves its net and stays unconnected
instance, number, net = min(found)
lines[number] = lines[number].replace(f" ( {instance} {args.pin} )", "", 1)
if not lines[number].strip():
    del lines[number]
with open(args.def_file + ".new", "w") as target:
    target.writelines(lines)
os.replace(args.def_file + ".new", args.def_file)
print(f"{instance}: {args.pin} taken off {net}, left unconnected")
