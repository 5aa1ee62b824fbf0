#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(ROOT, "build", "platform", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(LEF_DIR, name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef")]
MAP_HEADER = ["name", "cell", "kind", "group", "x_um", "y_um", "width_um", "height_um", "orient"]
SPARE_NAME = re.compile(r"spare_g(\d{3,})_(\w+)$")
NOT_LOGIC = ("fakeram", "TAPCELL", "FILLER", "DECAP")
PLACED = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
MEMBER = re.compile(r"\( (\S+) (\S+) \)")
WIRING = re.compile(r"(^|\s)\+ (ROUTED|FIXED|COVER|NOSHIELD) ")
BIN_UM = 10.0


class InputError(Exception):
    pass


def read_plan(path):
    try:
        plan = json.load(open(path))
    except ValueError as error:
        raise InputError(f"plan {path} is not JSON: {error}")
    kinds, ties = plan.get("kinds"), plan.get("ties")
    if not isinstance(kinds, dict) or not kinds:
        raise InputError(f"plan {path} has no kinds")
    if not isinstance(ties, dict) or sorted(entry.get("net") for entry in ties.values()) != ["hi", "lo"]:
        raise InputError(f"plan {path} does not give one tie cell for each of lo and hi")
    for kind, entry in ties.items():
        if not isinstance(entry.get("cell"), str) or not isinstance(entry.get("output"), str):
            raise InputError(f"plan {path}: tie {kind} lacks its cell or output pin")
    for kind, entry in kinds.items():
        radius = entry.get("radius_um")
        inputs = entry.get("inputs")
        if not isinstance(entry.get("cell"), str) or entry.get("tie") not in ("lo", "hi") \
                or not isinstance(inputs, list) or not inputs or not all(isinstance(pin, str) for pin in inputs) \
                or not isinstance(radius, (int, float)) or radius <= 0:
            raise InputError(f"plan {path}: kind {kind} lacks a cell, a tie of lo or hi, inputs or a radius")
    if set(kinds) & set(ties):
        raise InputError(f"plan {path}: {sorted(set(kinds) & set(ties))} named both as a kind and as a tie")
    return kinds, ties


def read_lef(paths):
    sizes, inputs, outputs, sites = {}, {}, {}, {}
    for path in paths:
        master = site = pin = None
        direction = use = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, site, pin = words[1], None, None
                inputs.setdefault(master, set())
                outputs.setdefault(master, set())
            elif words[0] == "SITE" and len(words) == 2 and master is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                if pin is None and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif site:
                    sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master and len(words) > 1:
                pin, direction, use = words[1], None, None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "END" and words[1:2] == [pin]:
                if use not in ("POWER", "GROUND"):
                    if direction == "INPUT":
                        inputs[master].add(pin)
                    elif direction == "OUTPUT":
                        outputs[master].add(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in (master, site):
                master = site = pin = None
    return sizes, inputs, outputs, sites


def read_map(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(line for line in handle if not line.startswith("#"))
        header = next(reader, None)
        if header != MAP_HEADER:
            raise InputError(f"map {path}: header {header} is not {','.join(MAP_HEADER)}")
        for fields in reader:
            line = reader.line_num
            if len(fields) != len(MAP_HEADER):
                raise InputError(f"map {path} line {line}: {len(fields)} fields, not {len(MAP_HEADER)}")
            name, cell, kind, group, x, y, width, height, orient = fields
            try:
                row = (cell, kind, int(group), float(x), float(y), float(width), float(height), orient)
            except ValueError:
                row = None
            if row is None or not all(math.isfinite(value) for value in row[3:7]):
                raise InputError(f"map {path} line {line}: group, location or size is not a number")
            if not name or not cell or not kind or not orient:
                raise InputError(f"map {path} line {line}: an empty field")
            if name in rows:
                raise InputError(f"map {path} line {line}: {name} listed twice")
            rows[name] = row
    return rows


def read_def(path):
    unit = None
    rows = []
    components = {}
    nets = {}
    routed = set()
    counts = {}
    ended = set()
    section = None
    statement = []
    net = last = None
    for line in open(path):
        words = line.strip()
        if section is None:
            if match := re.match(r"(COMPONENTS|NETS) (\d+) ;", words):
                section = match[1]
                counts[section] = int(match[2])
            elif match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", words):
                unit = int(match[1])
            elif words.startswith("ROW "):
                fields = words.split()
                if len(fields) < 11 or fields[6] != "DO":
                    raise InputError(f"DEF row not read: {words}")
                rows.append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11]) if len(fields) > 11 else 0))
            elif words == "END DESIGN":
                ended.add("DESIGN")
            continue
        if words == f"END {section}":
            ended.add(section)
            section = None
            continue

        if section == "COMPONENTS":
            statement.append(words)
            if not words.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"- (\S+) (\S+)", text)
            if not match:
                raise InputError(f"DEF component not read: {text[:80]}")
            place = PLACED.search(text)
            location = (int(place[2]), int(place[3]), place[4]) if place else None
            components[match[1].replace("\\", "")] = (match[2], location)
            continue

        # net heads, and whether a net has wiring
        if words.startswith("- "):
            net = last = words.split()[1].replace("\\", "")
            nets[net] = []
        if WIRING.search(words):
            routed.add(last)
        if not words.startswith(("- ", "(")):
            net = None
            continue
        if net is None:
            continue
        head = words.split(" + ")[0].split(" ;")[0]
        for instance, pin in MEMBER.findall(head):
            nets[net].append((instance.replace("\\", ""), pin))
        if " + " in words or words.endswith(";"):
            net = None

    missing = [name for name in ("COMPONENTS", "NETS", "DESIGN") if name not in ended]
    if missing:
        raise InputError(f"DEF {path} ends before END {missing[0]}")
    if not unit:
        raise InputError(f"DEF {path} has no UNITS DISTANCE MICRONS")
    if not rows:
        raise InputError(f"DEF {path} has no rows")
    return unit, rows, components, nets, routed, counts


def examples(items):
    return f": {', '.join(sorted(items)[:3])}" if items else ""


def rotated(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def nearest(spares, cells):
    """Each cell's nearest spare, |dx|+|dy|, as (distance, spare) in the cells' order."""
    grid = {}
    for x, y, name in spares:
        grid.setdefault((int(x // BIN_UM), int(y // BIN_UM)), []).append((x, y, name))
    columns = [key[0] for key in grid]
    lines = [key[1] for key in grid]

    def ring(key, radius):
        i, j = key
        for di in range(-radius, radius + 1):
            for dj in ((-radius, radius) if abs(di) != radius else range(-radius, radius + 1)):
                yield from grid.get((i + di, j + dj), ())

    # A spare in the first filled ring lies within 2 (r + 1) bins of any point of
    # the cell's bin, so rings out to 2 r + 2 hold the nearest one.
    candidates = {}
    found = []
    for x, y in cells:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        if key not in candidates:
            reach = max(abs(key[0] - min(columns)), abs(key[0] - max(columns)),
                        abs(key[1] - min(lines)), abs(key[1] - max(lines)))
            filled = next(radius for radius in range(reach + 1) if any(True for _ in ring(key, radius)))
            candidates[key] = [spare for radius in range(2 * filled + 3) for spare in ring(key, radius)]
        found.append(min((abs(x - sx) + abs(y - sy), name) for sx, sy, name in candidates[key]))
    return found


def run(args, check):
    kinds, ties = read_plan(args.plan_file)
    sizes, lef_inputs, lef_outputs, sites = read_lef(args.lef)
    spare_map = read_map(args.map_file)
    unit, rows, components, nets, routed, counts = read_def(args.def_file)
    cell_of = {kind: entry["cell"] for kind, entry in {**kinds, **ties}.items()}
    print(f"plan: {len(kinds)} kinds, tie cells {', '.join(entry['cell'] for entry in ties.values())}")

    # section counts
    check(counts["COMPONENTS"] == len(components) and counts["NETS"] == len(nets),
          f"DEF counts: COMPONENTS {counts['COMPONENTS']} for {len(components)} read, NETS {counts['NETS']} for {len(nets)} read")

    # plan against the cell library
    wrong_inputs = [f"{kind} {entry['cell']}" for kind, entry in kinds.items()
                    if entry["cell"] not in sizes or set(entry["inputs"]) != lef_inputs.get(entry["cell"])]
    wrong_ties = [f"{kind} {entry['cell']}" for kind, entry in ties.items()
                  if entry["cell"] not in sizes or lef_outputs.get(entry["cell"]) != {entry["output"]}]
    check(not wrong_inputs and not wrong_ties,
          f"plan cells in the LEF, inputs as listed, tie outputs as named{examples(wrong_inputs + wrong_ties)}")

    # names
    spares = {name: value for name, value in components.items() if name.startswith("spare_")}
    check(bool(spares), f"{len(spares)} spare instances in the DEF")
    if not spares:
        return
    parsed = {}
    unnamed = []
    for name in set(spares) | set(spare_map):
        match = SPARE_NAME.match(name)
        if match and match[2] in cell_of:
            parsed[name] = (match[1], match[2])
        else:
            unnamed.append(name)
    check(not unnamed, f"every spare named spare_gNNN_KIND with a kind of the plan, {len(unnamed)} not{examples(unnamed)}")

    # map against the layout
    only_map = sorted(set(spare_map) - set(spares))
    only_def = sorted(set(spares) - set(spare_map))
    check(not only_map and not only_def,
          f"map and DEF hold the same spares: {len(spare_map)} in the map, {len(only_def)} only in the DEF{examples(only_def)}, "
          f"{len(only_map)} only in the map{examples(only_map)}")
    mislabelled = sorted(name for name, (cell, kind, group, *_) in spare_map.items()
                         if name in parsed and (kind != parsed[name][1] or group != int(parsed[name][0])))
    check(not mislabelled, f"map kind and group as in each name, {len(mislabelled)} not{examples(mislabelled)}")
    groups = {}
    for name, (number, kind) in parsed.items():
        groups.setdefault(number, set()).add(kind)
    incomplete = sorted(f"spare_g{number} lacks {' '.join(sorted(set(cell_of) - present))}"
                        for number, present in groups.items() if present != set(cell_of))
    check(not incomplete, f"each of {len(groups)} groups has all {len(kinds)} kinds and both tie cells, {len(incomplete)} not{examples(incomplete)}")
    wrong_cell = sorted(name for name, (number, kind) in parsed.items()
                        if (name in spares and spares[name][0] != cell_of[kind])
                        or (name in spare_map and spare_map[name][0] != cell_of[kind]))
    check(not wrong_cell, f"each spare is its kind's cell in the DEF and the map, {len(wrong_cell)} not{examples(wrong_cell)}")
    unplaced = sorted(name for name, (master, location) in spares.items() if location is None)
    check(not unplaced, f"{len(unplaced)} spares unplaced{examples(unplaced)}")
    moved = []
    for name in sorted(set(spares) & set(spare_map)):
        location = spares[name][1]
        cell, kind, group, x, y, width, height, orient = spare_map[name]
        if location is None or abs(location[0] / unit - x) > 0.0005 or abs(location[1] / unit - y) > 0.0005 \
                or location[2] != orient:
            moved.append(name)
    check(not moved, f"map location and orientation as in the DEF, {len(moved)} not{examples(moved)}")
    resized = sorted(name for name, (cell, *_, width, height, orient) in spare_map.items()
                     if cell not in sizes or abs(sizes[cell][0] - width) > 0.0005 or abs(sizes[cell][1] - height) > 0.0005)
    check(not resized, f"map sizes as in the LEF, {len(resized)} not{examples(resized)}")

    # tie nets
    pin_net = {}
    for net, members in nets.items():
        for member in members:
            pin_net[member] = net
    wanted = {}
    floating, elsewhere, total = [], [], 0
    for name, (number, kind) in sorted(parsed.items()):
        if name not in spares:
            continue
        prefix = f"spare_g{number}"
        if kind in ties:
            wanted.setdefault(f"{prefix}_{ties[kind]['net']}", set()).add((name, ties[kind]["output"]))
            continue
        tie_net = f"{prefix}_{kinds[kind]['tie']}"
        for pin in kinds[kind]["inputs"]:
            total += 1
            wanted.setdefault(tie_net, set()).add((name, pin))
            net = pin_net.get((name, pin))
            if net is None:
                floating.append(f"{name}/{pin}")
            elif net != tie_net:
                elsewhere.append(f"{name}/{pin} on {net}")
    check(total > 0 and not floating and not elsewhere,
          f"spare inputs tied to their group's net: {total - len(floating) - len(elsewhere)} of {total}, "
          f"{len(floating)} floating{examples(floating)}; {len(elsewhere)} on another net{examples(elsewhere)}")
    bad_nets = []
    for net, members in sorted(wanted.items()):
        present = set(nets.get(net, []))
        if net not in nets:
            bad_nets.append(f"{net} missing")
        elif present != members or len(nets[net]) != len(members):
            extra = sorted(f"{instance}/{pin}" for instance, pin in present - members)
            lacking = sorted(f"{instance}/{pin}" for instance, pin in members - present)
            parts = ([f"has {' '.join(extra[:2])}"] if extra else []) + ([f"lacks {' '.join(lacking[:2])}"] if lacking else [])
            bad_nets.append(f"{net} {' and '.join(parts) or 'holds a member twice'}")
    check(not bad_nets, f"{len(wanted)} tie nets, each its tie cell and its group's inputs alone, "
                        f"{len(bad_nets)} not{examples(bad_nets)}")
    unrouted = [net for net in wanted if net in nets and net not in routed]
    check(not unrouted, f"tie nets routed, {len(unrouted)} without wiring{examples(unrouted)}")

    # outputs
    loaded, open_outputs, alone = [], 0, 0
    members_of = {}
    for instance, pin in pin_net:
        members_of.setdefault(instance, []).append(pin)
    for name, (number, kind) in sorted(parsed.items()):
        if name not in spares or kind in ties:
            continue
        for pin in lef_outputs.get(cell_of[kind], ()):
            if (name, pin) not in pin_net:
                open_outputs += 1
            elif len(nets[pin_net[name, pin]]) == 1:
                alone += 1
        for pin in members_of.get(name, ()):
            if pin not in kinds[kind]["inputs"] and len(nets[pin_net[name, pin]]) > 1:
                loaded.append(f"{name}/{pin} on {pin_net[name, pin]}")
    check(not loaded, f"spare outputs unloaded: {open_outputs} without a net, {alone} alone on a net, "
                      f"{len(loaded)} loaded{examples(loaded)}")

    # logic cells
    logic = []
    unknown = set()
    for name, (master, location) in components.items():
        if name.startswith("spare_") or master.startswith(NOT_LOGIC):
            continue
        if master not in sizes or location is None:
            unknown.add(master if location else name)
            continue
        width, height = rotated(sizes[master], location[2])
        logic.append((name, location[0] / unit + width / 2, location[1] / unit + height / 2))
    check(bool(logic) and not unknown, f"{len(logic)} logic cells, each placed and of a LEF master, {len(unknown)} not{examples(unknown)}")

    # Coverage takes each spare where the map puts it, as changes are planned
    # from the map; a map that differs from the DEF has failed above already.
    centres = [(x, y) for _, x, y in logic]
    for kind, entry in kinds.items():
        points = [(x + width / 2, y + height / 2, name)
                  for name, (cell, map_kind, group, x, y, width, height, orient) in spare_map.items()
                  if name in parsed and parsed[name][1] == kind]
        if not points or not logic:
            check(False, f"{kind}: {len(points)} spares of the kind in the map, {len(logic)} logic cells")
            continue
        found = nearest(points, centres)
        radius = entry["radius_um"]
        beyond = sum(1 for distance, _ in found if distance > radius)
        worst = max(range(len(found)), key=lambda index: found[index][0])
        check(beyond == 0, f"{kind}: worst {found[worst][0]:.2f} um from {logic[worst][0]} to {found[worst][1]}, "
                           f"{beyond} of {len(logic)} logic cells beyond {radius} um")

    # figures
    tie_cells = [name for name in spares if name in parsed and parsed[name][1] in ties]
    gates = len(spares) - len(tie_cells)
    area = {name: sizes[master][0] * sizes[master][1] if master in sizes else 0.0 for name, (master, _) in spares.items()}
    tie_area = sum(area[name] for name in tie_cells)
    unknown_sites = sorted({site for site, *_ in rows if site not in sites})
    if unknown_sites:
        raise InputError(f"no SITE {unknown_sites[0]} in the LEF files, so no row height for the core area")
    core_x0 = min(x for site, x, y, count, step in rows) / unit
    core_x1 = max(x + count * step for site, x, y, count, step in rows) / unit
    core_y0 = min(y for site, x, y, count, step in rows) / unit
    core_y1 = max(y / unit + sites[site][1] for site, x, y, count, step in rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    standard = len(logic) + len(spares)
    print(f"figures: {len(groups)} groups, {gates} spare cells, {len(tie_cells)} tie cells")
    print(f"figures: spare area {sum(area.values()):.3f} um2, of which tie cells {tie_area:.3f} um2")
    print(f"figures: {len(spares)} of {standard} standard cells are spares with their ties ({100 * len(spares) / standard:.2f}%), "
          f"{gates} without ({100 * gates / standard:.2f}%); taps and fillers not counted")
    print(f"figures: spare area {100 * sum(area.values()) / core_area:.3f}% of the core area, "
          f"{core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um ({core_area:.1f} um2)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("map_file")
    parser.add_argument("plan_file")
    parser.add_argument("--lef", nargs="+", default=DEFAULT_LEFS)
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    try:
        run(args, check)
    except InputError as error:
        check(False, str(error))
    except OSError as error:
        check(False, f"cannot read {error.filename}: {error.strerror}")
    except Exception as error:
        check(False, f"check stopped: {type(error).__name__}: {error}")

    print("SPARE CHECK FAIL" if failures else "SPARE CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
