#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--onto", type=int, default=2)
args = parser.parse_args()

lines = open(args.def_file).readlines()
masters = {}
nets = {}
section = None
current = None
for number, line in enumerate(lines):
    if match := re.match(r"(COMPONENTS|NETS) \d+ ;", line):
        section = match[1]
        continue
    if line.startswith("END "):
        section = None
        continue
    if section == "COMPONENTS" and (match := re.match(r"\s+- (\S+) (\S+)", line)):
        masters[match[1]] = match[2]
    elif section == "NETS":
        if match := re.match(r"\s+- (\S+)", line):
            current = match[1]
            nets[current] = {"line": number, "members": []}
        if current:
            head = line.split(" + ")[0]
            for member in re.findall(r"\( (\S+) (\S+) \)", head):
                nets[current]["members"].append((number, member))
            if " + " in line or line.rstrip().endswith(";"):
                current = None

net_of = {member: name for name, net in nets.items() for _, member in net["members"]}


def first_flop(port):
    # forward from the port through input and hold buffers to the first SI
    net = net_of.get(("PIN", port))
    while net:
        for number, (instance, pin) in nets[net]["members"]:
            if pin == "SI":
                return net, number, instance
        buffers = [instance for _, (instance, pin) in nets[net]["members"]
                   if pin == "A" and re.match(r"(BUF|HB)", masters.get(instance, ""))]
        net = net_of.get((buffers[0], "Y")) if len(buffers) == 1 else None
    return None


moved = first_flop(f"scan_in[{args.chain}]")
target = first_flop(f"scan_in[{args.onto}]")
if not moved or not target:
    sys.exit("scan input move: a chain head was not found")

# the head of one chain is fed from the scan input of another
net, number, instance = moved
member = f" ( {instance} SI )"
lines[number] = lines[number].replace(member, "", 1)
target_net = target[0]
head = nets[target_net]["line"]
lines[head] = re.sub(r"(- \S+)", lambda match: match[1] + member, lines[head], count=1)
with open(args.def_file + ".new", "w") as output:
    output.writelines(lines)
os.replace(args.def_file + ".new", args.def_file)
print(f"{instance}: SI moved from {net} (scan_in[{args.chain}]) to {target_net} (scan_in[{args.onto}])")
