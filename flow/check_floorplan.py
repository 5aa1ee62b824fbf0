#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

LOW_ORIENT = "FN"
HIGH_ORIENT = "N"
FLOORPLAN_UTILIZATION = 0.54
ASPECT_RATIO = 1.5
SCAN_CHAINS = 16
RING_CHAIN = 15
TOP_SIGNAL_LAYER = "M7"
CHANNEL_UM = 15.0
TIE_OUTPUTS = {"L": ("tielo", "TIELO"), "H": ("tiehi", "TIEHI")}


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path, errors="replace"):
            if match := re.match(r"\s*MACRO\s+(\S+)", line):
                master = match[1]
            elif master and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
                sizes[master] = (float(match[1]), float(match[2]))
    return sizes


def sections(path):
    """The DEF's statements by section, each as one string of words."""
    found = {"COMPONENTS": [], "PINS": [], "NETS": []}
    header = {}
    current, statement = None, []
    for line in open(path):
        words = line.strip()
        if current is None:
            if match := re.match(r"(COMPONENTS|PINS|NETS)\s+\d+", words):
                current = match[1]
            elif match := re.match(r"(DIEAREA|UNITS DISTANCE MICRONS)\s+(.*);", words):
                header[match[1]] = match[2]
            continue
        if words.startswith("END "):
            current = None
            continue
        statement.append(words)
        if words.endswith(";"):
            found[current].append(" ".join(statement))
            statement = []
    return header, found


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--floorplan-sizes", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    settings = read_settings(args.settings)
    check(abs(float(settings.get("utilization", 0)) - FLOORPLAN_UTILIZATION) < 1e-9,
          f"settings: utilization {settings.get('utilization')} (target {FLOORPLAN_UTILIZATION})")
    check(abs(float(settings.get("aspect_ratio", 0)) - ASPECT_RATIO) < 1e-9,
          f"settings: aspect ratio {settings.get('aspect_ratio')} (target {ASPECT_RATIO})")
    top_layer = settings.get("signal_layers", "").split("-")[-1]
    check(top_layer == TOP_SIGNAL_LAYER, f"settings: signal layers {settings.get('signal_layers')} (top {TOP_SIGNAL_LAYER})")
    check(settings.get("scan_core_chains") == str(SCAN_CHAINS - 1),
          f"settings: {settings.get('scan_core_chains')} core chains (target {SCAN_CHAINS - 1})")

    sizes = {}
    for line in open(args.floorplan_sizes):
        name, value = line.split()[:2]
        sizes[name] = value
    core_width, core_height = float(sizes["core_width"]), float(sizes["core_height"])
    used = (float(sizes["cell_area"]) + float(sizes["macro_area"])) / (core_width * core_height)
    check(abs(used - FLOORPLAN_UTILIZATION) <= 0.005, f"floorplan utilization {100 * used:.2f}% (target 54%)")
    check(abs(core_width / core_height - ASPECT_RATIO) <= 0.03, f"core {core_width:.3f} x {core_height:.3f} um, ratio {core_width / core_height:.3f} (target 1.5)")

    header, found = sections(args.def_file)
    unit = float(header["UNITS DISTANCE MICRONS"])
    die = [float(value) / unit for value in re.findall(r"-?\d+", header["DIEAREA"])]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = (die_width - core_width) / 2
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    master_size = lef_sizes(args.lef)

    # components
    placed = {}
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            placed[unescape(match[1])] = (match[2], float(match[4]) / unit, float(match[5]) / unit, match[6], match[3])
    unplaced = [statement.split()[1] for statement in found["COMPONENTS"] if not re.search(r"\+ (PLACED|FIXED|FIRM|COVER)", statement)]
    check(not unplaced, f"{len(unplaced)} components unplaced")

    # macros
    banks = {}
    plru = None
    for name, (master, x, y, orient, status) in placed.items():
        if master == "fakeram_256x128":
            match = re.search(r"gen_bank\[(\d)\]\.u_bank\.u_mem_(low|high)", name)
            check(bool(match), f"macro {name} has a bank name")
            if match:
                banks.setdefault(int(match[1]), {})[match[2]] = (x, y, orient, status)
        elif master == "fakeram_256x64":
            plru = (name, x, y, orient, status)
    check(sorted(banks) == list(range(8)) and all(len(halves) == 2 for halves in banks.values()), "eight bank pairs of fakeram_256x128")
    check(plru is not None, "one fakeram_256x64")
    bank_width, bank_height = master_size["fakeram_256x128"]
    west_edge = None
    for index, halves in sorted(banks.items()):
        if len(halves) != 2:
            continue
        (low_x, low_y, low_orient, low_status), (high_x, high_y, high_orient, high_status) = halves["low"], halves["high"]
        check(low_orient == LOW_ORIENT and high_orient == HIGH_ORIENT,
              f"bank {index}: low macro {low_orient}, high macro {high_orient} (MY and R0, pins into the channel)")
        check(low_status == high_status == "FIXED", f"bank {index}: macros fixed")
        row_y = core[3] - bank_height if index < 4 else core[1]
        check(abs(low_y - row_y) < 0.01 and abs(high_y - row_y) < 0.01,
              f"bank {index}: flush with the {'north' if index < 4 else 'south'} core edge")
        channel = high_x - (low_x + bank_width)
        check(abs(channel - CHANNEL_UM) <= 0.1, f"bank {index}: channel {channel:.3f} um (target {CHANNEL_UM})")
        west_edge = low_x if west_edge is None else min(west_edge, low_x)
        if index % 4 < 3 and index + 1 in banks and "low" in banks[index + 1]:
            gap = banks[index + 1]["low"][0] - (high_x + bank_width)
            check(0.1 <= gap <= 0.2, f"bank {index} stands back to back with bank {index + 1} ({gap:.3f} um apart)")
    if west_edge is not None:
        share = (core[2] - west_edge) / core_width
        check(0.6 <= share <= 0.72, f"macro field holds {100 * share:.1f}% of the core width (east two thirds)")
    if plru:
        name, x, y, orient, status = plru
        check(orient in ("N", "FN") and x < west_edge and status == "FIXED", f"replacement macro {orient} in the west region, fixed")

    # keep-outs around macros
    halo_x, halo_y = float(settings.get("macro_halo_x", 0)), float(settings.get("macro_halo_y", 0))
    macro_boxes = []
    for name, (master, x, y, orient, status) in placed.items():
        if master.startswith("fakeram"):
            width, height = master_size[master]
            macro_boxes.append((x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y))
    intruders = []
    for name, (master, x, y, orient, status) in placed.items():
        if master.startswith("fakeram") or master not in master_size:
            continue
        width, height = master_size[master]
        for box in macro_boxes:
            if x < box[2] - 1e-3 and x + width > box[0] + 1e-3 and y < box[3] - 1e-3 and y + height > box[1] + 1e-3:
                intruders.append(name)
                break
    check(not intruders, f"{len(intruders)} cells inside a macro keep-out {intruders[:3]}")
    missing = sorted({master for master, *_ in placed.values() if master not in master_size})
    check(not missing, f"LEF sizes known for every master {missing[:3]}")

    # pins by edge
    sides = {"north": [], "east": [], "west": [], "south": []}
    for statement in found["PINS"]:
        name = statement.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not match:
            check(False, f"pin {name} placed")
            continue
        x, y = float(match[1]) / unit, float(match[2]) / unit
        edge = min((abs(y - die[3]), "north"), (abs(x - die[2]), "east"), (abs(x - die[0]), "west"), (abs(y - die[1]), "south"))[1]
        sides[edge].append((name, x, y))
    wanted = {"fetch_": "north", "pred_": "north", "upd_": "east", "ring_": "west", "scan_": "south", "rst_n": "south", "clk": "south"}
    wrong = []
    for edge, pins in sides.items():
        for name, x, y in pins:
            for prefix, side in wanted.items():
                if name.startswith(prefix):
                    if side != edge:
                        wrong.append(f"{name} on {edge}")
                    break
            else:
                wrong.append(f"{name} has no planned edge")
    check(not wrong, f"pins on their planned edges {wrong[:4]}")
    clock = [pin for pin in sides["south"] if pin[0] == "clk"]
    check(bool(clock) and clock[0][1] <= die[0] + 0.2 * die_width, "clk at the west end of the south edge")

    # scan chains
    nets = {}
    pin_net = {}
    for statement in found["NETS"]:
        head = statement.split(" + ")[0]
        name = unescape(head.split()[1])
        members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = members
        for member in members:
            pin_net[member] = name
        if re.search(r"\+ ROUTED[^;]*\b(M8|M9)\b", statement):
            check(False, f"net {name} routed above {TOP_SIGNAL_LAYER}")
    flops = {name for name, (master, *_) in placed.items() if master.startswith("SDFH")}

    # A spare flop with every input on its own group's tie cell is not a
    # functional flop and stays off the chains; with one input elsewhere it is one.
    def tied_spare(name):
        group = re.match(r"(spare_g\d+)_", name)
        if not group:
            return False
        for pin in ("D", "SI", "SE", "CLK"):
            drivers = [member for member in nets.get(pin_net.get((name, pin)), [])
                       if member[0] == "PIN" or member[1] in ("Y", "QN", "L", "H")]
            if len(drivers) != 1 or drivers[0][1] not in TIE_OUTPUTS:
                return False
            instance, output = drivers[0]
            suffix, prefix = TIE_OUTPUTS[output]
            if instance != f"{group[1]}_{suffix}" or not placed.get(instance, ("",))[0].startswith(prefix):
                return False
        return True

    tied = {name for name in flops if tied_spare(name)}
    flops -= tied
    plain = [name for name, (master, *_) in placed.items() if re.match(r"DFF|DHL|DLL", master)]
    check(not plain, f"{len(plain)} flip-flops without scan {plain[:3]}")
    # repair may put buffers and inverter pairs on scan paths
    buffers = {name for name, (master, *_) in placed.items() if re.match(r"(BUF|HB|INV)", master)}

    def loads(net, pin_name):
        found_loads, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst in buffers and pin == "A":
                    output = pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
                elif inst in flops and pin == pin_name:
                    found_loads.append(inst)
        return found_loads

    def source(net):
        # back through buffers to the net that the real driver or the port drives
        while net:
            drivers = [inst for inst, pin in nets.get(net, []) if inst in buffers and pin == "Y"]
            if not drivers:
                return net
            net = pin_net.get((drivers[0], "A"))
        return net

    covered = {}
    for chain in range(SCAN_CHAINS):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        heads = loads(start, "SI") if start else []
        current = heads[0] if len(heads) == 1 else None
        check(len(heads) == 1, f"chain {chain}: scan_in drives one flop")
        while current and current not in covered:
            covered[current] = chain
            order.append(current)
            following = loads(pin_net.get((current, "QN")), "SI")
            current = following[0] if len(following) == 1 else None
        out_net = source(pin_net.get(("PIN", f"scan_out[{chain}]")))
        driver = [inst for inst, pin in nets.get(out_net, []) if pin == "Y"]
        gate_ok = False
        if driver and order:
            inputs = {source(pin_net.get((driver[0], pin))) for pin in ("A", "B")}
            last = source(pin_net.get((order[-1], "QN")))
            enable = source(pin_net.get(("PIN", "scan_enable")))
            gate_ok = inputs == {last, enable} and placed.get(driver[0], ("",))[0].startswith("AND2")
        check(gate_ok, f"chain {chain}: {len(order)} flops, scan_out is the last flop ANDed with scan_enable")
        if order:
            check(not re.search(r"first_stage", order[-1]), f"chain {chain}: does not end on a synchronizer's first stage")
            ring = sum(1 for name in order if name.startswith(("u_ring.", "u_ring_reset.")))
            if chain == RING_CHAIN:
                check(ring == len(order), f"chain {chain}: ring-domain flops only ({ring} of {len(order)})")
            else:
                check(ring == 0, f"chain {chain}: core-domain flops only ({ring} ring flops)")
    check(len(covered) == len(flops), f"{len(covered)} of {len(flops)} scan flops on a chain")
    print(f"{len(tied)} tied spare flip-flops left out")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
