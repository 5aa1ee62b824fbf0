import bisect
import csv
import glob
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

USAGE = "usage: gds_spare_compare.py OLD.gds NEW.gds OLD_PREFILL.def OLD_FINAL.def NEW_FINAL.def MAP CHANGES LEF_DIR LYP"
MAP_HEADER = ["name", "cell", "kind", "group", "x_um", "y_um", "width_um", "height_um", "orient"]
FILLER = re.compile(r"(FILLER|DECAP)")
# V0 is drawn by the cells only, never by the router, so it counts with the base layers
METAL = re.compile(r"(M[1-9]|V[1-9]|Pad)$")
PLACED = re.compile(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ORIENTS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
MAP_ORIENTS = {name: name for name in ("N", "S", "E", "W", "FN", "FS", "FE", "FW")}
SLIVER_DBU = 1


class InputError(Exception):
    pass


def examples(items):
    return f": {', '.join(str(item) for item in list(items)[:3])}" if items else ""


def layer_names(path):
    text = open(path).read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise InputError(f"no layer names in {path}")
    return names


def read_lef(paths):
    sizes, sites, widths, vias = {}, {}, {}, {}
    for path in paths:
        block = kind = layer = None
        for line in open(path, errors="replace"):
            words = line.split("#")[0].split()
            if not words:
                continue
            if block is None:
                if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block, kind = words[0], words[0]
                elif words[0] in ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and len(words) > 1:
                    block, kind, layer = words[1], words[0], None
                    if kind == "VIA":
                        vias[block] = []
            elif words[0] == "END" and words[1:2] == [block]:
                block = kind = None
            elif kind in ("MACRO", "SITE") and words[0] == "SIZE" and len(words) >= 4 and block not in sizes:
                (sizes if kind == "MACRO" else sites)[block] = (float(words[1]), float(words[3]))
            elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and block not in widths:
                widths[block] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif kind == "VIA" and words[0] == "RECT" and layer:
                vias[block].append((layer, tuple(float(value) for value in words[1:5])))
    if not sizes or not sites:
        raise InputError("no cell or site sizes in the LEF files")
    return sizes, sites, widths, vias


def read_map(path, unit):
    spares = {}
    with open(path, newline="") as handle:
        reader = csv.reader(line for line in handle if not line.startswith("#"))
        if next(reader, None) != MAP_HEADER:
            raise InputError(f"{path} is no spare map")
        for fields in reader:
            if len(fields) != len(MAP_HEADER):
                raise InputError(f"{path} line {reader.line_num}: {len(fields)} fields")
            name, cell, kind, group, x, y, width, height, orient = fields
            if name in spares:
                raise InputError(f"{path} line {reader.line_num}: {name} listed twice")
            try:
                spares[name] = (cell, round(float(x) * unit), round(float(y) * unit),
                                round(float(width) * unit), round(float(height) * unit), MAP_ORIENTS[orient])
            except (ValueError, KeyError):
                raise InputError(f"{path} line {reader.line_num}: location, size or orientation not read")
    return spares


def read_changes(path, unit):
    cells, nets = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) > 2 and words[2] in (cells if words[1] == "cell" else nets):
            raise InputError(f"{path} line {number}: {words[2]} added twice")
        if words[:2] == ["add", "cell"] and len(words) == 8 and words[4] == "at" and words[7] in MAP_ORIENTS:
            cells[words[2]] = (words[3], round(float(words[5]) * unit), round(float(words[6]) * unit), MAP_ORIENTS[words[7]])
        elif words[:2] == ["add", "net"] and len(words) > 3:
            nets[words[2]] = sorted(tuple(member.rsplit("/", 1)) for member in words[3:])
        else:
            raise InputError(f"{path} line {number} not read: {line.strip()}")
    if not cells:
        raise InputError(f"{path} adds no cells")
    if not nets:
        raise InputError(f"{path} adds no nets")
    return cells, nets


def read_def(path, keep_nets=()):
    design = {"unit": None, "rows": [], "components": {}, "vias": {}, "nets": {}, "unplaced": [], "sites": set()}
    section = None
    statement = []
    keep = False
    for line in open(path):
        words = line.strip()
        if section is None:
            if match := re.match(r"(COMPONENTS|VIAS|NETS) \d+ ;", words):
                section = match[1]
            elif match := re.match(r"UNITS DISTANCE MICRONS (\d+) ;", words):
                design["unit"] = int(match[1])
            elif words.startswith("ROW "):
                fields = words.split()
                if len(fields) < 12 or fields[6] != "DO" or fields[8] != "BY" or fields[9] != "1":
                    raise InputError(f"{path}: row not read: {words}")
                design["rows"].append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                design["sites"].add(fields[2])
            continue
        if words == f"END {section}":
            section = None
            continue
        if section == "NETS" and words.startswith("- "):
            keep = words.split()[1] in keep_nets
        if section == "NETS" and not keep:
            continue
        statement.append(words)
        if not words.endswith(";"):
            continue
        text = " ".join(statement)
        statement = []

        if section == "COMPONENTS":
            match = PLACED.match(text)
            if match:
                design["components"][match[1]] = (match[2], int(match[4]), int(match[5]), match[6])
            elif text.startswith("- "):
                design["unplaced"].append(text.split()[1])
            else:
                raise InputError(f"{path}: component not read: {text[:80]}")
        elif section == "VIAS":
            design["vias"][text.split()[1]] = text
        else:
            design["nets"][text.split()[1]] = text
    if not design["unit"] or not design["components"] or not design["rows"]:
        raise InputError(f"{path} has no units, components or rows")
    return design


def footprint(master, x, y, orient, sizes, unit):
    if master not in sizes:
        raise InputError(f"no LEF size for {master}")
    width, height = (round(value * unit) for value in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def via_shapes(name, def_vias, lef_vias, unit):
    if name in lef_vias:
        return [(layer, tuple(round(value * unit) for value in box)) for layer, box in lef_vias[name]]
    text = def_vias.get(name)
    if text is None:
        raise InputError(f"via {name} defined neither in the DEF nor in the LEF")
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if rects:
        return [(layer, tuple(int(value) for value in box)) for layer, *box in rects]

    def numbers(keyword, count):
        match = re.search(r"\+ %s((?: -?\d+){%d})" % (keyword, count), text)
        return [int(value) for value in match[1].split()] if match else None

    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    cut, spacing, enclosure, grid = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4), numbers("ROWCOL", 2)
    if not (layers and cut and spacing and enclosure and grid) or numbers("OFFSET", 4) or "PATTERN" in text:
        raise InputError(f"via {name} not read: {text[:80]}")
    origin = numbers("ORIGIN", 2) or [0, 0]
    rows, columns = grid
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    left, bottom = origin[0] - width // 2, origin[1] - height // 2
    shapes = [(layers[1], (left - enclosure[0], bottom - enclosure[1], left + width + enclosure[0], bottom + height + enclosure[1])),
              (layers[3], (left - enclosure[2], bottom - enclosure[3], left + width + enclosure[2], bottom + height + enclosure[3]))]
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut[0] + spacing[0])
            y = bottom + row * (cut[1] + spacing[1])
            shapes.append((layers[2], (x, y, x + cut[0], y + cut[1])))
    return shapes


def tie_wiring(name, text, widths, def_vias, lef_vias, unit):
    """Boxes of a net's wires, patches and vias by LEF layer name, and its via placements, in DEF units."""
    if "NONDEFAULTRULE" in text or "TAPERRULE" in text:
        raise InputError(f"net {name} has a non-default rule; its wire widths are not known here")
    routes = re.findall(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?= \+ | ;$)", text)
    if not routes:
        raise InputError(f"net {name} has no wiring")
    shapes, placements = [], []
    for piece in re.split(r" NEW ", " NEW ".join(routes)):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        if layer not in widths:
            raise InputError(f"net {name}: no LEF width for layer {layer}")
        half = round(widths[layer] * unit) // 2
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("MASK", "STYLE"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in ("(", "VIRTUAL"):
                virtual = token == "VIRTUAL"
                start = index + 1 if virtual else index
                close = tokens.index(")", start)
                values = tokens[start + 1:close]
                if tokens[start] != "(" or len(values) not in (2, 3):
                    raise InputError(f"net {name}: point not read in {piece[:80]}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else half
                if point is not None and not virtual:
                    if point[0] != x and point[1] != y:
                        raise InputError(f"net {name}: diagonal wire in {piece[:80]}")
                    reach = max(half, extension, point[2])
                    shapes.append((layer, (min(point[0], x) - reach, min(point[1], y) - reach,
                                           max(point[0], x) + reach, max(point[1], y) + reach)))
                point = (x, y, extension)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                if point is None or tokens[index + 1] != "(" or len(values) != 4:
                    raise InputError(f"net {name}: patch not read in {piece[:80]}")
                shapes.append((layer, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])))
                index += 7
            else:
                if point is None:
                    raise InputError(f"net {name}: via {token} before any point")
                code = ORIENTS.get(tokens[index + 1], 0) if index + 1 < len(tokens) else 0
                turn = db.Trans(code % 4, code >= 4, point[0], point[1])
                for via_layer, box in via_shapes(token, def_vias, lef_vias, unit):
                    moved = turn * db.Box(*box)
                    shapes.append((via_layer, (moved.left, moved.bottom, moved.right, moved.top)))
                placements.append((token, point[0], point[1], code))
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
    return shapes, placements


def row_gaps(design, sizes, site):
    """Free spans between non-filler cells in every row, as (row, left, right)."""
    site_width, site_height = site
    rows = []
    for site_name, x, y, count, step in design["rows"]:
        rows.append((y, x, x + (count - 1) * step + site_width))
    rows.sort()
    starts = [row[0] for row in rows]
    blocked = [[] for _ in rows]
    for name, (master, x, y, orient) in design["components"].items():
        if FILLER.match(master):
            continue
        left, bottom, right, top = footprint(master, x, y, orient, sizes, design["unit"])
        first = bisect.bisect_right(starts, bottom - site_height)
        last = bisect.bisect_left(starts, top)
        for index in range(first, last):
            if left < rows[index][2] and right > rows[index][1]:
                blocked[index].append((left, right))
    gaps = []
    for index, (y, row_left, row_right) in enumerate(rows):
        cursor = row_left
        for left, right in sorted(blocked[index]):
            if left > cursor:
                gaps.append((index, cursor, min(left, row_right)))
            cursor = max(cursor, right)
            if cursor >= row_right:
                break
        if cursor < row_right:
            gaps.append((index, cursor, row_right))
    return rows, gaps


def gap_of(box, rows, gaps_by_row, site_height):
    """The gap that holds a one-row box, or None."""
    left, bottom, right, top = box
    if top - bottom != site_height:
        return None
    for index in range(bisect.bisect_left(rows, (bottom,)), len(rows)):
        if rows[index][0] != bottom:
            break
        spans = gaps_by_row.get(index, [])
        slot = bisect.bisect_right(spans, (left, float("inf"))) - 1
        if slot >= 0 and spans[slot][1] >= right:
            return (index,) + spans[slot]
    return None


def instances(layout, sizes, unit):
    """A GDS top cell's cell placements as DEF components would give them, and its other placements."""
    scale = round(1 / (unit * layout.dbu))
    codes = {code: orient for orient, code in ORIENTS.items()}
    placed, others = Counter(), Counter()
    for instance in layout.top_cell().each_inst():
        if instance.is_regular_array() or instance.is_complex():
            raise InputError(f"array or scaled instance of {instance.cell.name} in {layout.top_cell().name}")
        master = instance.cell.name
        if master not in sizes:
            others[(master, instance.trans.disp.x, instance.trans.disp.y, instance.trans.rot)] += 1
            continue
        width, height = (round(value * unit) * scale for value in sizes[master])
        box = instance.trans * db.Box(0, 0, width, height)
        if box.left % scale or box.bottom % scale:
            raise InputError(f"{master} in the GDS off the DEF grid at {box}")
        placed[(master, box.left // scale, box.bottom // scale, codes[instance.trans.rot])] += 1
    return placed, others


def overhangs(layouts, masters, sizes):
    """Per GDS layer, how far the masters' shapes reach past their cell outline, as (x, y) in dbu."""
    reach = {}
    for layout in layouts:
        for master in masters:
            cell = layout.cell(master)
            if cell is None:
                continue
            width, height = (round(value / layout.dbu) for value in sizes[master])
            for index in layout.layer_indexes():
                box = cell.bbox(index)
                if box.empty():
                    continue
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                x = max(0, -box.left, box.right - width)
                y = max(0, -box.bottom, box.top - height)
                old = reach.get(key, (0, 0))
                reach[key] = (max(old[0], x), max(old[1], y))
    return reach


def main():
    if len(sys.argv) != 10:
        sys.exit(USAGE)
    old_gds, new_gds, prefill_def, old_def, new_def, map_path, changes_path, lef_dir, lyp_path = sys.argv[1:]
    started = time.time()
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text, flush=True)
        if not ok:
            failures.append(text)

    # inputs
    for path in sys.argv[1:]:
        if not os.path.exists(path):
            raise InputError(f"{path} is missing")
    names = layer_names(lyp_path)
    lef_paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    technology = [path for path in lef_paths if "_tech_" in os.path.basename(path)]
    if len(technology) != 1:
        raise InputError(f"{lef_dir} holds {len(technology)} technology LEF files, not one")
    sizes, sites, widths, lef_vias = read_lef(lef_paths)
    net_names = {words[2] for words in (line.split() for line in open(changes_path)) if words[:2] == ["add", "net"] and len(words) > 2}
    prefill = read_def(prefill_def)
    old = read_def(old_def, net_names)
    new = read_def(new_def, net_names)
    unit = new["unit"]
    if prefill["unit"] != unit or old["unit"] != unit:
        raise InputError("the DEF files differ in units")
    if len(prefill["sites"]) != 1 or not prefill["sites"] <= set(sites):
        raise InputError(f"{prefill_def}: rows on sites {sorted(prefill['sites'])}, not on one site of known size")
    site = tuple(round(value * unit) for value in sites[min(prefill["sites"])])
    site_height = site[1]
    spares = read_map(map_path, unit)
    added_cells, added_nets = read_changes(changes_path, unit)

    # change list and map
    groups = {re.match(r"(spare_g\d+)_", name)[1] for name in added_cells if re.match(r"spare_g\d+_", name)}
    stray_names = sorted(name for name in added_cells if not re.match(r"spare_g\d+_\w+$", name))
    tie_names = {f"{group}_{level}" for group in groups for level in ("lo", "hi")}
    mismatched = [name for name in set(spares) | set(added_cells)
                  if name not in spares or name not in added_cells
                  or spares[name][:3] + spares[name][5:] != added_cells[name]
                  or footprint(*added_cells[name], sizes, unit)[2:] != (spares[name][1] + spares[name][3], spares[name][2] + spares[name][4])]
    check(not stray_names and set(added_nets) == tie_names and not mismatched,
          f"change list: {len(added_cells)} cells in {len(groups)} groups, {len(stray_names)} named off the spare pattern; "
          f"{len(added_nets)} nets, {len(set(added_nets) ^ tie_names)} off the lo and hi pair of each group; "
          f"{len(mismatched)} cells where the map and the change list disagree{examples(stray_names + sorted(mismatched))}")

    # components against the change list
    old_cells = {name: cell for name, cell in old["components"].items() if not FILLER.match(cell[0])}
    new_cells = {name: cell for name, cell in new["components"].items() if not FILLER.match(cell[0])}
    removed = sorted(set(old_cells) - set(new_cells))
    changed = sorted(name for name in old_cells if name in new_cells and old_cells[name] != new_cells[name])
    added = {name: new_cells[name] for name in set(new_cells) - set(old_cells)}
    unlisted = sorted(name for name in added if added_cells.get(name) != added[name])
    absent = sorted(name for name in added_cells if name not in added)
    unplaced = old["unplaced"] + new["unplaced"] + prefill["unplaced"]
    check(not (removed or changed or unlisted or absent or unplaced),
          f"components: {len(old_cells) - len(removed) - len(changed)} of {len(old_cells)} 1.3 cells held, "
          f"{len(added)} added; removed {len(removed)}, moved or resized {len(changed)}, "
          f"added off the change list {len(unlisted)}, listed but absent {len(absent)}, "
          f"unplaced {len(unplaced)}{examples(removed + changed + unlisted + absent + unplaced)}")

    # row gaps that received a spare
    prefill_cells = {name: cell for name, cell in prefill["components"].items() if not FILLER.match(cell[0])}
    drift = sorted(name for name in set(prefill_cells) | set(old_cells) if prefill_cells.get(name) != old_cells.get(name))
    rows, gaps = row_gaps(prefill, sizes, site)
    gaps_by_row = {}
    for index, left, right in gaps:
        gaps_by_row.setdefault(index, []).append((left, right))
    spare_gaps = {}
    outside_gaps = []
    for name, (master, x, y, orient) in added_cells.items():
        gap = gap_of(footprint(master, x, y, orient, sizes, unit), rows, gaps_by_row, site_height)
        if gap is None:
            outside_gaps.append(name)
        else:
            spare_gaps.setdefault(gap, []).append(name)
    check(not drift and not outside_gaps,
          f"gaps: {len(gaps)} free row spans in the 1.3 placement before fill ({len(drift)} cells differ from 1.3 final); "
          f"{len(added_cells) - len(outside_gaps)} of {len(added_cells)} spares inside {len(spare_gaps)} of them"
          f"{examples(drift + sorted(outside_gaps))}")

    # fillers bounded by the change list
    old_fill = Counter(cell for cell in old["components"].values() if FILLER.match(cell[0]))
    new_fill = Counter(cell for cell in new["components"].values() if FILLER.match(cell[0]))
    gone = old_fill - new_fill
    come = new_fill - old_fill
    fill_inside = fill_outside = 0
    cover = {gap: [] for gap in spare_gaps}
    for cell in list(gone.elements()) + list(come.elements()):
        gap = gap_of(footprint(*cell, sizes, unit), rows, gaps_by_row, site_height)
        if gap in spare_gaps:
            fill_inside += 1
        else:
            fill_outside += 1
    spare_places = set(added_cells.values())
    for cell in new["components"].values():
        if FILLER.match(cell[0]) or cell in spare_places:
            box = footprint(*cell, sizes, unit)
            gap = gap_of(box, rows, gaps_by_row, site_height)
            if gap in cover:
                cover[gap].append((box[0], box[2]))
    holes = 0
    for (index, left, right), spans in cover.items():
        cursor = left
        for start, end in sorted(spans):
            holes += start != cursor
            cursor = end
        holes += cursor != right
    check(fill_outside == 0 and holes == 0,
          f"fillers: {sum(gone.values())} removed, {sum(come.values())} added, {fill_inside} inside gaps with a spare, "
          f"{fill_outside} outside; {len(cover)} gaps with a spare tiled by spares and fillers in 1.4, {holes} holes or overlaps")

    # tie nets
    bad_nets = sorted(name for name in added_nets if name in old["nets"] or name not in new["nets"])
    for name, text in new["nets"].items():
        head = text.split(" + ")[0]
        members = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
        if members != added_nets[name]:
            bad_nets.append(name)
    wiring = {}
    tie_vias = Counter()
    for name, text in new["nets"].items():
        shapes, placements = tie_wiring(name, text, widths, new["vias"], lef_vias, unit)
        for layer, box in shapes:
            wiring.setdefault(layer, []).append(box)
        tie_vias.update(placements)
    check(not bad_nets, f"tie nets: {len(added_nets)} listed, {len(added_nets) - len(bad_nets)} new in 1.4 with the listed "
          f"connections and wiring, {sum(len(boxes) for boxes in wiring.values())} wire, patch and via shapes{examples(bad_nets)}")

    # GDS placement against the DEF files
    old_layout, new_layout = db.Layout(), db.Layout()
    old_layout.read(old_gds)
    new_layout.read(new_gds)
    for path, layout in ((old_gds, old_layout), (new_gds, new_layout)):
        if layout.top_cell() is None:
            raise InputError(f"{path} has no single top cell")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise InputError("the GDS files differ in database unit")
    dbu = new_layout.dbu
    scale = 1 / (unit * dbu)
    if abs(scale - round(scale)) > 1e-9:
        raise InputError(f"DEF unit {unit} is no whole number of GDS units {dbu}")
    scale = round(scale)
    others = []
    for label, layout, design in (("1.3", old_layout, old), ("1.4", new_layout, new)):
        placed, other = instances(layout, sizes, unit)
        others.append(other)
        wanted = Counter(design["components"].values())
        check(placed == wanted, f"{label} GDS: {sum(placed.values())} cell placements in {layout.top_cell().name}, "
              f"{sum((placed - wanted).values())} not in the {label} DEF, {sum((wanted - placed).values())} of the DEF missing")

    # via placements held, new ones on the tie nets
    expected = Counter({(name, x * scale, y * scale, code): count for (name, x, y, code), count in tie_vias.items()})
    come_vias = Counter({(re.sub(r"^VIA_", "", name), x, y, code): count for (name, x, y, code), count in (others[1] - others[0]).items()})
    gone_vias = others[0] - others[1]
    check(not gone_vias and come_vias == expected,
          f"GDS vias: {sum((others[0] & others[1]).values())} of {sum(others[0].values())} 1.3 via placements held, "
          f"{sum(gone_vias.values())} removed, {sum(come_vias.values())} added, {sum((come_vias - expected).values())} "
          f"of them off the tie nets, {sum((expected - come_vias).values())} tie-net vias missing")

    # cell definitions held
    def layers(layout):
        return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}

    old_layers, new_layers = layers(old_layout), layers(new_layout)
    old_names = {cell.name for cell in old_layout.each_cell()} - {old_layout.top_cell().name}
    new_names = {cell.name for cell in new_layout.each_cell()} - {new_layout.top_cell().name}
    redrawn = []
    for name in sorted(old_names & new_names):
        for key in set(old_layers) | set(new_layers):
            shapes = [db.Region(layout.cell(name).begin_shapes_rec(table[key])) if key in table else db.Region()
                      for layout, table in ((old_layout, old_layers), (new_layout, new_layers))]
            if not (shapes[0] ^ shapes[1]).is_empty():
                redrawn.append(name)
                break
    check(not redrawn and old_names <= new_names,
          f"GDS cells: {len(old_names & new_names) - len(redrawn)} of {len(old_names)} 1.3 cell definitions held, "
          f"{len(redrawn)} redrawn, {len(old_names - new_names)} gone, new in 1.4{examples(sorted(new_names - old_names)) or ' none'}"
          f"{examples(redrawn + sorted(old_names - new_names))}")

    # allowed regions
    spare_region = db.Region()
    for name, (master, x, y, width, height, orient) in spares.items():
        spare_region.insert(db.Box(x * scale, y * scale, (x + width) * scale, (y + height) * scale))
    gap_region = db.Region()
    for index, left, right in spare_gaps:
        bottom = rows[index][0]
        gap_region.insert(db.Box(left * scale, bottom * scale, right * scale, (bottom + site_height) * scale))
    spare_region.merge()
    gap_region.merge()

    # the cells draw gate cut, contacts and rails past their outline into the next row, so each
    # layer's allowed region grows by the most that any spare or filler master reaches out on it.
    masters = {cell[0] for cell in added_cells.values()} | {cell[0] for cell in gone} | {cell[0] for cell in come}
    reach = overhangs((old_layout, new_layout), masters, sizes)
    tie_regions = {}
    for layer, boxes in wiring.items():
        region = db.Region()
        for box in boxes:
            region.insert(db.Box(*(value * scale for value in box)))
        tie_regions[layer] = region.merged()
    drawn = {}
    for key, name in names.items():
        if name.endswith(" drawing"):
            drawn[name.split()[0]] = key
    unmapped = sorted(layer for layer in tie_regions if layer not in drawn)
    if unmapped:
        raise InputError(f"tie wiring on layers without a GDS layer: {unmapped}")

    # per layer XOR
    area = dbu * dbu
    rows_out = []
    totals = {"base": [0.0, 0.0, [], []], "metal": [0.0, 0.0, [], []]}
    missing_wiring = 0.0
    for key in sorted(set(old_layers) | set(new_layers)):
        name = names.get(key, "(not in layer map)")
        stem = name.split()[0]
        kind = "metal" if METAL.match(stem) else "base"
        regions = []
        for layout, table in ((old_layout, old_layers), (new_layout, new_layers)):
            regions.append(db.Region(layout.begin_shapes(layout.top_cell(), table[key])) if key in table else db.Region())
        xor = regions[0] ^ regions[1]
        x, y = reach.get(key, (0, 0))
        if kind == "base":
            allowed = gap_region.sized(x, y, 2)
        else:
            allowed = spare_region.sized(x, y, 2) + tie_regions.get(stem, db.Region())
        outside = (xor - allowed).sized(-SLIVER_DBU)
        lost = 0.0
        if kind == "metal" and stem in tie_regions and key == drawn[stem]:
            lost = (tie_regions[stem] - regions[1]).sized(-SLIVER_DBU).area() * area
            missing_wiring += lost
        xor_area, outside_area = xor.area() * area, outside.area() * area
        totals[kind][0] += xor_area
        totals[kind][1] += outside_area
        if xor_area > 0:
            totals[kind][2].append(f"{key[0]}/{key[1]}")
        if outside_area > 0:
            totals[kind][3].append(f"{key[0]}/{key[1]} {name}")
        rows_out.append((f"{key[0]}/{key[1]}", name, kind, x * dbu, y * dbu, xor_area, outside_area, lost,
                         outside.bbox().to_dtype(dbu) if not outside.is_empty() else None))

    base, metal = totals["base"], totals["metal"]
    check(base[1] == 0, f"base layers: XOR {base[0]:.4f} um2 on {len(base[2])} layers, {base[1]:.6f} um2 outside "
          f"the {len(spare_gaps)} gaps with a spare{examples(base[3])}")
    check(metal[1] == 0 and missing_wiring == 0,
          f"metal layers: XOR {metal[0]:.4f} um2 on {len(metal[2])} layers, {metal[1]:.6f} um2 outside the spare "
          f"footprints and tie wiring{examples(metal[3])}; tie wiring missing from the 1.4 GDS {missing_wiring:.6f} um2")

    print()
    print("layer    name                 class  reach x,y um     xor um2    outside um2  wiring missing um2")
    for layer, name, kind, x, y, xor_area, outside_area, lost, where in rows_out:
        mark = f"  outside within {where}" if where else ""
        print(f"{layer:8s} {name:20s} {kind:6s} {x:6.4f},{y:6.4f} {xor_area:12.6f} {outside_area:12.6f} {lost:12.6f}{mark}")
    changed_layers = [f"{row[0]} {row[1]}" for row in rows_out if row[5] > 0]
    print(f"layers changed: {', '.join(changed_layers) if changed_layers else 'none'}")
    print(f"allowed: {len(spare_gaps)} gaps with a spare, {gap_region.area() * area:.3f} um2, for base layers; "
          f"{len(spares)} spare footprints, {spare_region.area() * area:.3f} um2, and tie wiring for metal layers; "
          f"both grown per layer by the reach of the spare and filler masters past their outline")
    print(f"outside areas drop slivers under {2 * SLIVER_DBU} dbu ({2 * SLIVER_DBU * dbu * 1000:.2f} nm); V0 counts as a base layer")
    print(f"run time {time.time() - started:.0f} s")
    print("GDS COMPARE " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  cannot run: {type(error).__name__}: {error}")
        print("GDS COMPARE FAIL")
        sys.exit(1)
