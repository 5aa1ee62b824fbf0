#!/usr/bin/env python3
import os
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/btb/final/btb.def"
lines = open(path).readlines()

flops = set()
section = None
leaf = root = None
for number, line in enumerate(lines):
    if match := re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = match[1]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS" and (match := re.match(r"\s+- (\S+) SDFH", line)):
        flops.add(match[1])
    elif section == "NETS":
        if re.match(r"\s+- clk \( PIN clk \)", line):
            root = number
        elif leaf is None:
            for instance in re.findall(r"\( (\S+) CLK \)", line.split(" + ")[0]):
                if instance in flops:
                    leaf = (number, instance)
                    break

if root is None or leaf is None:
    sys.exit("clock root flop: no clock root or no flop on a leaf net")

# one flop taken off its leaf net and hung on the clock port's net, ahead of the tree
number, instance = leaf
member = f" ( {instance} CLK )"
lines[number] = lines[number].replace(member, "", 1)
lines[root] = lines[root].replace("( PIN clk )", "( PIN clk )" + member, 1)
with open(path + ".new", "w") as target:
    target.writelines(lines)
os.replace(path + ".new", path)
print(f"{instance} clocked from the clk port, past the tree")
