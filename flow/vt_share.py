#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of the standard cells")
    args = parser.parse_args()

    counts = dict.fromkeys(FLAVOURS.values(), 0)
    skipped = {"physical": 0, "macro": 0}
    inside = False
    for line in open(args.def_file):
        words = line.split()
        if not inside:
            inside = words[:1] == ["COMPONENTS"]
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        if words[:1] != ["-"]:
            continue
        master = words[2]
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not flavour:
            skipped["macro"] += 1
        elif PHYSICAL.match(master):
            skipped["physical"] += 1
        else:
            counts[FLAVOURS[flavour[1]]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no standard cells in {args.def_file}")
        return 1
    for name, count in counts.items():
        print(f"{name:5s} {count:7d}  {100 * count / total:6.2f}%")
    print(f"total {total:7d}  ({skipped['physical']} taps and fill, {skipped['macro']} macros left out)")
    share = 100 * counts["SLVT"] / total
    verdict = "pass" if share <= args.max_slvt else "FAIL"
    print(f"vt share: SLVT {share:.2f}% of standard cells, limit {args.max_slvt:g}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
