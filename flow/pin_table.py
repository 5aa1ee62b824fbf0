#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import textwrap

SUPPLY_NETS = ("VDD", "VSS")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
TITLE = "Jararaca-BTB pin table"
START_MARK = ".. pin table starts here"
SUPPLY_MARK = ".. supply straps start here"
EVERY_MARK = ".. every pin starts here"


def rtl_ports(path):
    ports = []
    text = re.sub(r"//.*", "", open(path).read())
    header = re.search(r"module\s+\w+\s*#\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"pin table: no port list in {path}")
    for match in re.finditer(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header[1]):
        direction, high, low, name = match.groups()
        direction = {"input": "in", "output": "out", "inout": "inout"}[direction]
        width = None if high is None else (int(high), int(low))
        ports.append((name, direction, width))
    return ports


def read_pins(path):
    units = None
    die = None
    declared = None
    statements = []
    statement = []
    inside = False
    for line in open(path):
        words = line.strip()
        if not inside:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", words):
                units = int(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", words):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(r"PINS (\d+) ;", words):
                declared = int(match[1])
                inside = True
            continue
        if words == "END PINS":
            break
        statement.append(words)
        if words.endswith(";"):
            statements.append(" ".join(statement))
            statement = []
    if units is None or die is None or declared is None:
        raise SystemExit(f"pin table: {path} lacks UNITS, DIEAREA or PINS")
    if len(statements) != declared:
        raise SystemExit(f"pin table: {path} declares {declared} pins and holds {len(statements)}")

    pins = {}
    for text in statements:
        name = re.match(r"- (\S+)", text)[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        origin = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not direction or not origin or not shapes:
            raise SystemExit(f"pin table: pin {name} has no direction, placement or shape")
        if origin[3] != "N":
            raise SystemExit(f"pin table: pin {name} is placed {origin[3]}, only N is read")
        x, y = int(origin[1]), int(origin[2])
        boxes = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in shapes]
        pins[name] = (DIRECTIONS[direction[1]], boxes)
    return units, die, pins


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    touching = []
    if y1 == die[3]:
        touching.append("north")
    if y0 == die[1]:
        touching.append("south")
    if x1 == die[2]:
        touching.append("east")
    if x0 == die[0]:
        touching.append("west")
    return touching


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--rtl", default="rtl/btb.v")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    um = lambda value: f"{value / units:.3f}"
    failures = []

    # every port of the RTL, once, with its direction
    expected = {}
    ports = rtl_ports(args.rtl)
    for name, direction, width in ports:
        if width is None:
            expected[name] = direction
        else:
            for bit in range(min(width), max(width) + 1):
                expected[f"{name}[{bit}]"] = direction
    signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLY_NETS}
    for name in sorted(set(expected) - set(signal_pins)):
        failures.append(f"port {name} has no pin")
    for name in sorted(set(signal_pins) - set(expected)):
        failures.append(f"pin {name} is no port of the RTL")
    for name in sorted(set(expected) & set(signal_pins)):
        if signal_pins[name][0] != expected[name]:
            failures.append(f"pin {name} is {signal_pins[name][0]}, the RTL makes it {expected[name]}")

    # signal pins: one shape, on one die edge
    placed = {}
    for name, (direction, boxes) in signal_pins.items():
        if len(boxes) != 1:
            failures.append(f"pin {name} has {len(boxes)} shapes")
            continue
        edges = edge_of(boxes[0], die)
        if len(edges) != 1:
            failures.append(f"pin {name} touches {len(edges) or 'no'} die edges")
            continue
        layer, x0, y0, x1, y1 = boxes[0]
        along = (x0 + x1) / 2 if edges[0] in ("north", "south") else (y0 + y1) / 2
        placed[name] = (direction, edges[0], layer, along, (x1 - x0, y1 - y0))

    # supply straps
    straps = []
    for net in SUPPLY_NETS:
        if net not in pins:
            failures.append(f"supply pin {net} is missing")
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in pins[net][1]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer in sorted(by_layer, reverse=True):
            boxes = by_layer[layer]
            vertical = all(y1 - y0 > x1 - x0 for x0, y0, x1, y1 in boxes)
            if vertical:
                centres = sorted((x0 + x1) / 2 for x0, _, x1, _ in boxes)
                widths = {x1 - x0 for x0, _, x1, _ in boxes}
                span = (min(b[1] for b in boxes), max(b[3] for b in boxes))
            else:
                centres = sorted((y0 + y1) / 2 for _, y0, _, y1 in boxes)
                widths = {y1 - y0 for _, y0, _, y1 in boxes}
                span = (min(b[0] for b in boxes), max(b[2] for b in boxes))
            pitches = {round(b - a) for a, b in zip(centres, centres[1:])}
            if len(widths) != 1 or len(pitches) > 1:
                failures.append(f"supply pin {net} on {layer} has straps of uneven width or pitch")
                continue
            straps.append((net, layer, "vertical" if vertical else "horizontal", len(boxes), um(widths.pop()),
                           um(pitches.pop()) if pitches else "-", um(centres[0]), um(centres[-1]),
                           f"{'y' if vertical else 'x'} {um(span[0])} to {um(span[1])}"))

    if failures:
        for text in failures:
            print(f"pin table: FAIL {text}")
        print(f"pin table: {args.output} not written, {len(failures)} of the pins of {args.def_file} failed")
        return 1

    # one row for each port
    summary = []
    for name, direction, width in ports:
        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
        edges = {placed[bit][1] for bit in bits}
        layers = {placed[bit][2] for bit in bits}
        positions = [placed[bit][3] for bit in bits]
        label = name if width is None else f"{name}[{width[0]}:{width[1]}]"
        where = um(positions[0]) if len(bits) == 1 else f"{um(min(positions))} to {um(max(positions))}"
        axis = "x" if edges <= {"north", "south"} else "y"
        summary.append((f"``{label}``", direction, "/".join(sorted(edges)), "/".join(sorted(layers)), f"{axis} {where}"))

    sizes = {}
    for name in placed:
        key = (placed[name][2], placed[name][4])
        sizes[key] = sizes.get(key, 0) + 1
    size_text = ", ".join(f"{um(width)} x {um(height)} um on {layer} ({count} {'pin' if count == 1 else 'pins'})"
                          for (layer, (width, height)), count in sorted(sizes.items()))

    def bit_order(name):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base = match[1] if match else name
        order = [port[0] for port in ports].index(base)
        return order, int(match[2]) if match else -1

    every = []
    for name in sorted(placed, key=bit_order):
        direction, edge, layer, along, _ = placed[name]
        axis = "x" if edge in ("north", "south") else "y"
        every.append((f"``{name}``", direction, edge, layer, f"{axis} {um(along)}"))

    digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    lines = [
        f".. Generated by flow/pin_table.py (make pin-table) from {args.def_file},",
        f".. sha256 {digest}. Edit the script, not this file.",
        "",
        TITLE,
        "=" * len(TITLE),
        "",
        START_MARK,
        "",
        *textwrap.wrap(f"The die is {um(die[2] - die[0])} x {um(die[3] - die[1])} um with its origin at the lower left "
                       "corner. Positions are the centres of the pin shapes along their edge. The shapes are "
                       f"{size_text}, width by height.", 100),
        "",
        *table(("Port", "Dir", "Edge", "Layer", "Position (um)"), summary),
        "",
        SUPPLY_MARK,
        "",
        *table(("Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "First (um)", "Last (um)", "Extent (um)"), straps),
        "",
        "First and last give the centre lines of the outermost straps.",
        "",
        EVERY_MARK,
        "",
        *table(("Pin", "Dir", "Edge", "Layer", "Position (um)"), every),
        "",
    ]
    temporary = args.output + ".part"
    with open(temporary, "w") as output:
        output.write("\n".join(lines))
    os.replace(temporary, args.output)
    print(f"pin table: {len(placed)} signal pins and {len(straps)} strap groups of {args.def_file} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
