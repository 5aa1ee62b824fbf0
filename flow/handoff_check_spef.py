#!/usr/bin/env python3
"""Holds the hand-off SPEF to sign-off's own extraction of the same layout."""
import argparse
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

CAP_TOLERANCE = 0.02
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15}


def net_caps(path):
    """Total capacitance of each net, and the nets that reach no instance pin."""
    names, caps, unloaded = {}, {}, set()
    scale = name = None
    for line in open(path):
        if not line.startswith("*"):
            continue
        words = line.split()
        if words[0] == "*C_UNIT":
            scale = float(words[1]) * UNITS[words[2].upper()]
        elif words[0] == "*D_NET":
            name = names.get(words[1], words[1])
            caps[name] = float(words[2]) * scale
            unloaded.add(name)
        elif words[0] == "*I":
            unloaded.discard(name)
        elif len(words) == 2 and words[0][1:].isdigit() and not caps:
            names[words[0]] = words[1]
    if scale is None:
        sys.exit(f"{path} gives no capacitance unit")
    return caps, unloaded


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="the hand-off SPEF")
    parser.add_argument("signoff", help="sign-off's output folder of the design")
    parser.add_argument("def_file", help="the final DEF that both were extracted from")
    args = parser.parse_args()

    # sign-off's run must be of the same layout
    report = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report):
        sys.exit(f"{report} is missing: run sign-off on this layout first")
    # An ECO's run also reads the start layout of its frozen check, so the layout is
    # the one that the run's configuration names under [files].
    run = json.load(open(report))
    config = os.path.join("signoff", f"{run.get('name', '')}.toml")
    if not os.path.exists(config):
        sys.exit(f"{config}, the configuration of sign-off's run in {args.signoff}, is missing")
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    # entries of [vars] in the path take their values from the configuration
    variables = settings.get("vars", {})
    layout_path = re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))),
                         settings.get("files", {}).get("def", ""))
    if "$" in layout_path:
        sys.exit(f"{config}: the layout path {layout_path} names a variable that [vars] does not give")
    inputs = run.get("inputs", {})
    if os.path.normpath(layout_path) != os.path.normpath(args.def_file) or inputs.get(layout_path) != sha256(args.def_file):
        sys.exit(f"sign-off's run in {args.signoff} is of another layout than {args.def_file}")
    extracted = sorted(glob.glob(os.path.join(args.signoff, "parasitics", "*.spef")))
    if not extracted:
        sys.exit(f"no parasitics in {args.signoff}/parasitics")

    handoff, handoff_unloaded = net_caps(args.spef)
    total = sum(handoff.values())
    misses = 0
    seen = set()
    for path in extracted:
        digest = sha256(path)
        if digest in seen:
            print(f"{os.path.basename(path)}: the same as above")
            continue
        seen.add(digest)
        reference, reference_unloaded = net_caps(path)
        reference_total = sum(reference.values())
        # a port net that reaches no cell (an unread input) is left out of one extraction or the other
        only_handoff = sorted(set(handoff) - set(reference) - handoff_unloaded)
        only_reference = sorted(set(reference) - set(handoff) - reference_unloaded)
        skipped = (set(handoff) ^ set(reference)) - set(only_handoff) - set(only_reference)
        deviation = total / reference_total - 1
        print(f"{os.path.basename(path)}: {len(reference)} nets, {reference_total * 1e12:.3f} pF;"
              f" hand-off {len(handoff)} nets, {total * 1e12:.3f} pF ({deviation:+.2%});"
              f" {len(skipped)} nets that reach no cell are in one of them only")
        if only_handoff or only_reference:
            misses += 1
            print(f"  nets only in the hand-off: {len(only_handoff)} {' '.join(only_handoff[:5])}")
            print(f"  nets only in sign-off's: {len(only_reference)} {' '.join(only_reference[:5])}")
        if abs(deviation) > CAP_TOLERANCE:
            misses += 1
            print(f"  total capacitance differs by more than {CAP_TOLERANCE:.0%}")
        shared = [name for name in handoff if name in reference]
        worst = max(shared, key=lambda name: abs(handoff[name] - reference[name]))
        print(f"  largest difference of one net: {worst}, {handoff[worst] * 1e15:.3f} fF against"
              f" {reference[worst] * 1e15:.3f} fF")
    print(f"{misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
