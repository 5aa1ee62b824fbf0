#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", nargs="?", default="build/spares/final/btb.def")
parser.add_argument("--pin", default="SE")
parser.add_argument("--net", default="spare_off_tie")
args = parser.parse_args()

lines = open(args.def_file).readlines()
found = []
section = None
current = None
nets_head = nets_end = None
for number, line in enumerate(lines):
    if match := re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = match[1]
        if section == "NETS":
            nets_head = number
        continue
    if line.startswith("END "):
        if section == "NETS":
            nets_end = number
        section = None
        continue
    if section != "NETS":
        continue
    if match := re.match(r"\s+- (\S+)", line):
        current = match[1]
        if current == args.net:
            sys.exit(f"spare flop off tie: net {args.net} exists already")
    elif not line.lstrip().startswith("("):
        current = None
    if current:
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0]):
            if pin == args.pin and re.fullmatch(r"spare_g\d+_dff", instance):
                found.append((instance, number, current))
        if " + " in line or line.rstrip().endswith(";"):
            current = None

if not found or nets_head is None or nets_end is None:
    sys.exit(f"spare flop off tie: no spare dff with {args.pin} on a net")

# the pin leaves its tie net for a net of its own, so the flop counts as functional
instance, number, tie = min(found)
count = int(lines[nets_head].split()[1])
lines[nets_head] = f"NETS {count + 1} ;\n"
lines[nets_end:nets_end] = [f"    - {args.net} ( {instance} {args.pin} ) + USE SIGNAL ;\n"]
lines[number] = lines[number].replace(f" ( {instance} {args.pin} )", "", 1)
if not lines[number].strip():
    del lines[number]
with open(args.def_file + ".new", "w") as target:
    target.writelines(lines)
os.replace(args.def_file + ".new", args.def_file)
print(f"{instance}: {args.pin} moved from {tie} to {args.net}")
