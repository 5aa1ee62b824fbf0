#!/usr/bin/env python3
"""Holds the hand-off abstract to the final DEF of the block."""
import argparse
import fnmatch
import os
import re
import sys

PIN_EDGES = [
    ("fetch_*", "north"),
    ("pred_*", "north"),
    ("upd_*", "east"),
    ("ring_*", "west"),
    ("rst_n", "south"),
    ("scan_*", "south"),
    ("clk", "south"),
]
SUPPLY_LAYERS = {"M8", "M9"}
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


def via_layers(tech_lef):
    layers, name = {}, None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            layers[name].add(words[1])
        elif name and words[:1] == ["END"]:
            name = None
    return layers


def read_lef(path, units):
    def dbu(value):
        return round(float(value) * units)

    macro = {"pins": {}, "obs": {}}
    pin = layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif key == "ORIGIN":
            macro["origin"] = (dbu(words[1]), dbu(words[2]))
        elif key == "PIN":
            pin = {"name": words[1], "shapes": set()}
            macro["pins"][words[1]] = pin
        elif key == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif key == "USE" and pin:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs, pin = True, None
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(dbu(value) for value in words[-4:])
            if in_obs:
                macro["obs"].setdefault(layer, set()).add(rect)
            elif pin:
                pin["shapes"].add((layer, rect))
        elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def def_statements(path, wanted):
    """Header values and the statements of the wanted sections, each as one string."""
    header, found = {}, {name: [] for name in wanted}
    current, statement = None, []
    for line in open(path):
        words = line.strip()
        if current is None:
            match = re.match(r"([A-Z]+)\s+\d+\s*;", words)
            if match and match[1] in wanted:
                current = match[1]
            elif match := re.match(r"(DIEAREA|UNITS DISTANCE MICRONS)\s+(.*);", words):
                header[match[1]] = match[2]
            continue
        if words.startswith("END " + current):
            current = None
            continue
        statement.append(words)
        if words.endswith(";"):
            found[current].append(" ".join(statement))
            statement = []
    return header, found


def place(rect, origin, orient):
    x1, y1, x2, y2 = rect
    x, y = origin
    if orient != "N":
        raise ValueError(f"orientation {orient} is not handled")
    return (x + x1, y + y1, x + x2, y + y2)


def def_pins(statements):
    pins = {}
    for text in statements:
        name = text.split()[1]
        pin = {
            "name": name,
            "direction": re.search(r"\+ DIRECTION (\S+)", text)[1],
            "use": (re.search(r"\+ USE (\S+)", text) or [None, "SIGNAL"])[1],
            "shapes": set(),
        }
        ports = text.split("+ PORT")[1:] or [text]
        for port in ports:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                raise ValueError(f"pin {name} is not placed")
            origin = (int(placed[1]), int(placed[2]))
            for layer, *corners in re.findall(
                r"\+ LAYER (\S+)(?: \+ MASK \d+)?(?: \+ SPACING \d+| \+ DESIGNRULEWIDTH \d+)?"
                r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                port,
            ):
                rect = tuple(int(value) for value in corners)
                pin["shapes"].add((layer, place(rect, origin, placed[3])))
        pins[name] = pin
    return pins


def wire_segments(text):
    """Layer, width, points and via names of each piece of routing in a net statement."""
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) | NEW ", text)[1:]
    for piece in pieces:
        words = piece.split()
        layer = words[0]
        width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
        body = piece.split("+ USE")[0].split("+ PROPERTY")[0]
        points = []
        last = None
        for match in POINT.finditer(body):
            x = last[0] if match[1] == "*" else int(match[1])
            y = last[1] if match[2] == "*" else int(match[2])
            last = (x, y)
            points.append(last)
        vias = re.findall(r"\)\s+([A-Za-z_][\w]*)", body)
        yield layer, width, points, [via for via in vias if via not in ("RECT", "VIRTUAL", "MASK")]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers of each via")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    edge_layers = {
        "north": settings["pin_layer_vertical"],
        "south": settings["pin_layer_vertical"],
        "east": settings["pin_layer_horizontal"],
        "west": settings["pin_layer_horizontal"],
    }
    header, found = def_statements(args.def_file, ("VIAS", "PINS", "SPECIALNETS", "NETS"))
    units = int(header["UNITS DISTANCE MICRONS"])
    die = [int(value) for value in re.findall(r"-?\d+", header["DIEAREA"])]
    if len(die) != 4 or die[:2] != [0, 0]:
        sys.exit(f"die area {header['DIEAREA']} is not a rectangle at the origin")
    width, height = die[2], die[3]
    die_rect = (0, 0, width, height)
    lef = read_lef(args.lef, units)
    misses = []

    # size
    if lef.get("name") != "btb":
        misses.append(f"the abstract holds macro {lef.get('name')}, not btb")
    if lef.get("size") != (width, height):
        misses.append(f"size {lef.get('size')} against the die {width} x {height} (DEF units)")
    if lef.get("origin", (0, 0)) != (0, 0):
        misses.append(f"origin {lef['origin']} is not 0 0")
    print(f"size {width / units:.3f} x {height / units:.3f} um, abstract {lef.get('size', (0, 0))[0] / units:.3f}"
          f" x {lef.get('size', (0, 0))[1] / units:.3f} um")

    # signal pins
    layout_pins = def_pins(found["PINS"])
    for name in sorted(set(layout_pins) ^ set(lef["pins"])):
        side = "layout" if name in layout_pins else "abstract"
        misses.append(f"pin {name} is in the {side} only")
    signal_pins = 0
    for name, pin in sorted(layout_pins.items()):
        abstract = lef["pins"].get(name)
        if not abstract:
            continue
        if pin["direction"] != abstract.get("direction"):
            misses.append(f"pin {name}: direction {abstract.get('direction')}, layout {pin['direction']}")
        if pin["use"] != abstract.get("use", "SIGNAL"):
            misses.append(f"pin {name}: use {abstract.get('use')}, layout {pin['use']}")
        if pin["shapes"] != abstract["shapes"]:
            misses.append(f"pin {name}: abstract only {sorted(abstract['shapes'] - pin['shapes'])},"
                          f" layout only {sorted(pin['shapes'] - abstract['shapes'])}")
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        expected = [edge for pattern, edge in PIN_EDGES if fnmatch.fnmatchcase(name, pattern)]
        for layer, (x1, y1, x2, y2) in abstract["shapes"]:
            edges = [edge for edge, touches in
                     (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height))
                     if touches]
            if len(edges) != 1:
                misses.append(f"pin {name} touches the edges {edges or 'none'}")
            elif expected and edges[0] != expected[0]:
                misses.append(f"pin {name} is on the {edges[0]} edge, planned {expected[0]}")
            elif layer != edge_layers[edges[0]]:
                misses.append(f"pin {name} is on {layer}, the {edges[0]} edge takes {edge_layers[edges[0]]}")
            if not contains(die_rect, (x1, y1, x2, y2)):
                misses.append(f"pin {name} reaches outside the die")
        if not expected:
            misses.append(f"pin {name} has no planned edge")
    print(f"{signal_pins} signal pins compared with the layout")

    # supply pins
    via_map = via_layers(args.tech)
    for text in found["VIAS"]:
        name = text.split()[1]
        layers = set(re.findall(r"\+ RECT (\S+)", text))
        if match := re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text):
            layers |= {match[1], match[2], match[3]}
        via_map[name] = layers
    supplies = {name: pin for name, pin in layout_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if sorted(supplies) != ["VDD", "VSS"]:
        misses.append(f"supply pins {sorted(supplies)}, expected VDD and VSS")
    for text in found["SPECIALNETS"]:
        net = text.split()[1]
        pin_shapes = [shape for shape in supplies.get(net, {"shapes": set()})["shapes"]]
        for layer in SUPPLY_LAYERS:
            if not any(shape_layer == layer for shape_layer, _ in pin_shapes):
                misses.append(f"supply pin {net} has no shape on {layer}")
        straps = {layer: [] for layer in SUPPLY_LAYERS}
        for layer, wire_width, points, vias in wire_segments(text):
            for via in vias:
                for via_layer in via_map.get(via, set()) & SUPPLY_LAYERS:
                    if not any(shape_layer == via_layer and contains(rect, points[-1] * 2)
                               for shape_layer, rect in pin_shapes):
                        misses.append(f"net {net}: via {via} at {points[-1]} lies outside the pins on {via_layer}")
            if layer not in SUPPLY_LAYERS or len(points) < 2:
                continue
            half = wire_width // 2
            (xa, ya), (xb, yb) = points[0], points[-1]
            if xa == xb:
                rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
            else:
                rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
            straps[layer].append(rect)
            if not any(shape_layer == layer and contains(shape, rect) for shape_layer, shape in pin_shapes):
                misses.append(f"net {net}: strap {rect} on {layer} is not a pin")
        for layer, rect in pin_shapes:
            if layer not in SUPPLY_LAYERS:
                misses.append(f"supply pin {net} has a shape on {layer}")
            elif not any(contains(strap, rect) for strap in straps[layer]):
                misses.append(f"supply pin {net}: {rect} on {layer} lies on no strap")
        print(f"{net}: {len(pin_shapes)} pin shapes, {sum(map(len, straps.values()))} straps on M8 and M9")

    # obstructions
    # Every layer that the layout routes on below the supply layers is blocked
    # over the whole block, and the supply layers carry nothing but the pins.
    layers_of = {}
    for section in ("NETS", "SPECIALNETS"):
        layers = layers_of.setdefault(section, set())
        for text in found[section]:
            for layer, _, _, vias in wire_segments(text):
                layers.add(layer)
                for via in vias:
                    if via not in via_map:
                        misses.append(f"via {via} is not known")
                    layers |= via_map.get(via, set())
    used = layers_of["NETS"] | layers_of["SPECIALNETS"]
    signal_layers = layers_of["NETS"]
    for layer in sorted(signal_layers & SUPPLY_LAYERS):
        misses.append(f"signal routing on {layer}, which the abstract leaves open")
    routing = {layer for layer in used if re.fullmatch(r"M\d+", layer)} - SUPPLY_LAYERS
    routing |= {"M1"}
    for layer in sorted(routing):
        if not any(contains(rect, die_rect) for rect in lef["obs"].get(layer, ())):
            misses.append(f"layer {layer} is used by the layout and not blocked over the whole block")
    for layer in sorted(SUPPLY_LAYERS & set(lef["obs"])):
        misses.append(f"layer {layer} is blocked, and the top routes over the block there")
    print(f"blocked over the whole block: {' '.join(sorted(layer for layer in lef['obs'] if layer in routing))};"
          f" open above: {' '.join(sorted(SUPPLY_LAYERS - set(lef['obs'])))}")

    for miss in misses:
        print("MISS", miss)
    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
