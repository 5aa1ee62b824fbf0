"""Delay of a spare cell at SS into the wire that a metal-only connection adds.

Reads the kit's Liberty tables (NLDM) for the named cells and gives, for each,
the worst table delay from any input to its output at a given input slew,
driving a wire of L um on one layer with one input pin at its far end, plus
the wire's own Elmore delay. The layer's resistance and capacitance per um are
the platform's (setRC.tcl). Used by spares/plan.py.
"""
import bisect
import glob
import gzip
import os
import re


def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def _block(text, start):
    """Index just past the brace that closes the group opened at text[start] == '{'."""
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
    raise ValueError("unbalanced braces")


def _groups(text, kind):
    """(name, body) of each group 'kind (name) { ... }' at any depth, outermost first."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, text):
        end = _block(text, match.end() - 1)
        yield match.group(1), text[match.end():end - 1]


def _numbers(spec):
    return [float(x) for x in re.sub(r"[\\\s\"]", " ", spec).replace(",", " ").split()]


def _table(body, kind):
    match = re.search(r"\b%s\s*\([^)]*\)\s*\{" % kind, body)
    if not match:
        return None
    group = body[match.end():_block(body, match.end() - 1) - 1]
    index_1 = _numbers(re.search(r"index_1\s*\(([^)]*)\)", group).group(1))
    index_2 = _numbers(re.search(r"index_2\s*\(([^)]*)\)", group).group(1))
    values = _numbers(re.search(r"values\s*\(([^;]*)\)\s*;", group, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        raise ValueError(f"{kind}: {len(values)} values for {len(index_1)} x {len(index_2)}")
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def _interp(axis, x):
    i = max(1, min(len(axis) - 1, bisect.bisect_left(axis, x)))
    return i - 1, i, (x - axis[i - 1]) / (axis[i] - axis[i - 1])


def lookup(table, slew, load):
    """Bilinear interpolation, extrapolated along the end segments as Liberty readers do."""
    index_1, index_2, rows = table
    a0, a1, fa = _interp(index_1, slew)
    b0, b1, fb = _interp(index_2, load)
    low = rows[a0][b0] + (rows[a0][b1] - rows[a0][b0]) * fb
    high = rows[a1][b0] + (rows[a1][b1] - rows[a1][b0]) * fb
    return low + (high - low) * fa


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = {}
        self.arcs = []  # (output pin, related pin, rise table, fall table)
        for pin, pin_body in _groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
            if direction == "input":
                self.inputs[pin] = float(re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body).group(1))
            elif direction == "output":
                for _, timing in _groups(pin_body, "timing"):
                    related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing).group(1)
                    if re.search(r"timing_type\s*:\s*\"?(setup|hold|recovery|removal|min_pulse)", timing):
                        continue
                    rise, fall = _table(timing, "cell_rise"), _table(timing, "cell_fall")
                    if rise or fall:
                        self.arcs.append((pin, related, rise, fall))
        if not self.arcs:
            raise ValueError(f"{name}: no delay arc read")

    def delay(self, slew, load, related=None):
        """Worst rise or fall table delay to any output, over the related pins given (all by default)."""
        worst = 0.0
        for _, pin, rise, fall in self.arcs:
            if related and pin not in related:
                continue
            for table in (rise, fall):
                if table:
                    worst = max(worst, lookup(table, slew, load))
        return worst


def read_cells(lib_dir, corner, names):
    """Cells by name from every Liberty file of the corner that holds one of them."""
    wanted, found = set(names), {}
    for path in sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{corner}_nldm_*.lib*"))):
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                end = _block(text, match.end() - 1)
                found[name] = Cell(name, text[match.end():end - 1])
    missing = wanted - set(found)
    if missing:
        raise SystemExit("no Liberty view of " + " ".join(sorted(missing)))
    return found


def layer_rc(set_rc_path, layer):
    """(kohm per um, fF per um) of a layer from the platform's set_layer_rc lines."""
    with open(set_rc_path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc -layer %s -resistance (\S+) -capacitance (\S+)" % layer, line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"no resistance and capacitance of {layer} in {set_rc_path}")


def stage_delay(cell, slew, length_um, rc, load_ff, related=None):
    """The cell's table delay into the wire and the far pin, plus the wire's Elmore delay, in ps."""
    r_per_um, c_per_um = rc
    wire_c = c_per_um * length_um
    gate = cell.delay(slew, wire_c + load_ff, related)
    wire = r_per_um * length_um * (wire_c / 2 + load_ff)  # kohm x fF = ps
    return gate + wire
