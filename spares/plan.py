#!/usr/bin/env python3
"""Spare-cell plan: each kind's radius from its Liberty delay at SS into M2, and the grid pitch."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_delay  # noqa: E402

# kind: cell, tie net of its inputs, input pins
KINDS = {
    "dff": ("SDFHx2_ASAP7_75t_L", "lo", ["D", "SI", "SE", "CLK"]),
    "nand2": ("NAND2x2_ASAP7_75t_L", "hi", ["A", "B"]),
    "nor2": ("NOR2x2_ASAP7_75t_L", "lo", ["A", "B"]),
    "inv0": ("INVx2_ASAP7_75t_L", "hi", ["A"]),
    "inv1": ("INVx2_ASAP7_75t_L", "hi", ["A"]),
    "and3": ("AND3x2_ASAP7_75t_L", "hi", ["A", "B", "C"]),
    "or3": ("OR3x2_ASAP7_75t_L", "lo", ["A", "B", "C"]),
    "ao22": ("AO22x2_ASAP7_75t_L", "hi", ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2x2_ASAP7_75t_L", "lo", ["A", "B"]),
    "buf": ("BUFx2_ASAP7_75t_L", "lo", ["A"]),
}
TIES = {"tielo": ("TIELOx1_ASAP7_75t_L", "lo", "L"), "tiehi": ("TIEHIx1_ASAP7_75t_L", "hi", "H")}

# The wire that a metal-only connection adds may cost a spare this much at SS
# over its unloaded stage. The pitch leaves room for legalization, which sets a
# member up to the allowance (x plus y) from its grid point.
WIRE_ALLOWANCE_PS = 25.0
INPUT_SLEW_PS = 40.0
FAR_PIN_FF = 0.6
LAYER = "M2"
PLACEMENT_ALLOWANCE_UM = 3.0
STEP_UM = 0.5


def radius(cell, rc, related):
    base = liberty_delay.stage_delay(cell, INPUT_SLEW_PS, 0.0, rc, FAR_PIN_FF, related)
    length = 0.0
    while liberty_delay.stage_delay(cell, INPUT_SLEW_PS, length + STEP_UM, rc, FAR_PIN_FF, related) - base <= WIRE_ALLOWANCE_PS:
        length += STEP_UM
    return base, length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", help="the plan as Tcl variables, for the stage")
    args = parser.parse_args()

    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    rc = liberty_delay.layer_rc(os.path.join(args.platform, "setRC.tcl"), LAYER)
    names = sorted({cell for cell, *_ in KINDS.values()})
    cells = liberty_delay.read_cells(lib_dir, "LVT_SS", names)

    kinds = {}
    print(f"spare plan: {LAYER} {rc[0] * 1000:.1f} ohm/um {rc[1]:.4f} fF/um, input slew {INPUT_SLEW_PS:.0f} ps, "
          f"far pin {FAR_PIN_FF} fF, wire allowance {WIRE_ALLOWANCE_PS:.0f} ps at SS")
    print(f"{'kind':6s} {'cell':22s} {'unloaded':>9s} {'radius':>7s} {'at radius':>10s} {'at 30 um':>9s}")
    for kind, (name, tie, pins) in KINDS.items():
        related = ["CLK"] if name.startswith("SDF") else None
        base, length = radius(cells[name], rc, related)
        at_radius = liberty_delay.stage_delay(cells[name], INPUT_SLEW_PS, length, rc, FAR_PIN_FF, related)
        at_30 = liberty_delay.stage_delay(cells[name], INPUT_SLEW_PS, 30.0, rc, FAR_PIN_FF, related)
        missing = [pin for pin in pins if pin not in cells[name].inputs]
        if missing:
            raise SystemExit(f"{name} has no input {' '.join(missing)}")
        kinds[kind] = {"cell": name, "tie": tie, "inputs": pins, "unloaded_ps": round(base, 1),
                       "radius_um": length, "delay_at_radius_ps": round(at_radius, 1)}
        print(f"{kind:6s} {name:22s} {base:7.1f}ps {length:5.1f}um {at_radius:8.1f}ps {at_30:7.1f}ps")

    smallest = min(entry["radius_um"] for entry in kinds.values())
    pitch = smallest - PLACEMENT_ALLOWANCE_UM
    if pitch <= 0:
        raise SystemExit(f"no pitch: smallest radius {smallest} um")
    print(f"smallest radius {smallest:.1f} um, grid pitch {pitch:.1f} um, placement allowance {PLACEMENT_ALLOWANCE_UM:.1f} um")

    plan = {"kinds": kinds,
            "ties": {kind: {"cell": name, "net": net, "output": pin} for kind, (name, net, pin) in TIES.items()},
            "pitch_um": pitch, "placement_allowance_um": PLACEMENT_ALLOWANCE_UM,
            "wire_allowance_ps": WIRE_ALLOWANCE_PS, "input_slew_ps": INPUT_SLEW_PS, "far_pin_ff": FAR_PIN_FF,
            "layer": LAYER, "layer_rc": {"kohm_per_um": rc[0], "ff_per_um": rc[1]}}
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=2)
        handle.write("\n")
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"set spare_pitch {pitch}\n")
            handle.write(f"set spare_allowance {PLACEMENT_ALLOWANCE_UM}\n")
            for kind, entry in kinds.items():
                handle.write(f"dict set spare_kinds {kind} {{cell {entry['cell']} tie {entry['tie']} "
                             f"inputs {{{' '.join(entry['inputs'])}}} radius {entry['radius_um']} "
                             f"delay {entry['delay_at_radius_ps']}}}\n")
            for kind, (name, net, pin) in TIES.items():
                handle.write(f"dict set spare_ties {kind} {{cell {name} net {net} output {pin}}}\n")


if __name__ == "__main__":
    main()
