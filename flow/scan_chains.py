#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
BUFFERS = re.compile(r"(BUF|HB)")
INVERTERS = re.compile(r"(INV|CKINV)")
SPARE_GROUP = re.compile(r"(spare_g\d+)_")
TIE_OUTPUTS = {"L": ("tielo", "TIELO"), "H": ("tiehi", "TIEHI")}


def read_def(path):
    masters = {}
    drivers = {}
    pin_net = {}
    section = None
    net = None
    for line in open(path):
        words = line.strip()
        if section is None:
            if match := re.match(r"(COMPONENTS|NETS) \d+ ;", words):
                section = match[1]
            continue
        if words.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            if match := re.match(r"- (\S+) (\S+)", words):
                masters[match[1].replace("\\", "")] = match[2]
            continue

        # net heads only, the wiring is skipped
        if words.startswith("- "):
            net = words.split()[1].replace("\\", "")
        elif not words.startswith("("):
            net = None
            continue
        if net is None:
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", words.split(" + ")[0]):
            instance = instance.replace("\\", "")
            pin_net[instance, pin] = net
            if instance == "PIN" or pin in ("Y", "QN", "L", "H"):
                drivers.setdefault(net, []).append((instance, pin))
        if " + " in words or words.endswith(";"):
            net = None
    return masters, drivers, pin_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", help="chains file: chain, flops, inverted")
    args = parser.parse_args()
    masters, drivers, pin_net = read_def(args.def_file)

    # driver behind a net, through buffers and inverters
    def source(net):
        inversions = 0
        while True:
            cells = [member for member in drivers.get(net, []) if member[0] != "PIN" or not member[1].startswith("scan_out")]
            if len(cells) != 1:
                return None, inversions
            instance, pin = cells[0]
            master = masters.get(instance, "")
            if instance == "PIN" or not (BUFFERS.match(master) or INVERTERS.match(master)):
                return cells[0], inversions
            inversions += bool(INVERTERS.match(master))
            net = pin_net.get((instance, "A"))

    # A spare flop with every input on its own group's tie cell is not a
    # functional flop and stays off the chains; with one input elsewhere it is one.
    def tied_spare(name):
        group = SPARE_GROUP.match(name)
        if not group:
            return False
        for pin in ("D", "SI", "SE", "CLK"):
            cells = drivers.get(pin_net.get((name, pin)), [])
            if len(cells) != 1 or cells[0][1] not in TIE_OUTPUTS:
                return False
            instance, output = cells[0]
            suffix, prefix = TIE_OUTPUTS[output]
            if instance != f"{group[1]}_{suffix}" or not masters.get(instance, "").startswith(prefix):
                return False
        return True

    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    tied = {name for name in flops if tied_spare(name)}
    flops -= tied
    seen = set()
    rows = []
    failures = 0
    for chain in range(CHAINS):
        # back from scan_out through its gate to the last flop
        problem = None
        gate, inversions = source(pin_net.get(("PIN", f"scan_out[{chain}]")))
        last = None
        if gate and masters.get(gate[0], "").startswith("AND2"):
            for pin in ("A", "B"):
                driver, extra = source(pin_net.get((gate[0], pin)))
                if driver and driver[0] in flops:
                    last, inversions = driver[0], inversions + extra
        if last is None:
            problem = "scan_out is not a flop ANDed with scan_enable"

        # back along SI to scan_in
        length = 0
        current = last
        while current and not problem:
            if current in seen:
                problem = f"{current} is on two chains or a loop"
                break
            seen.add(current)
            length += 1
            inversions += 1
            driver, extra = source(pin_net.get((current, "SI")))
            inversions += extra
            if driver == ("PIN", f"scan_in[{chain}]"):
                break
            if not driver or driver[0] not in flops or driver[1] != "QN":
                problem = f"SI of {current} comes from {driver}"
            current = driver[0] if driver else None

        if problem:
            failures += 1
            print(f"chain {chain:2d}: FAIL {problem}")
            continue
        rows.append((chain, length, inversions % 2))
        print(f"chain {chain:2d}: {length:5d} flops, scan_out {'inverted' if inversions % 2 else 'true'}")

    unchained = len(flops - seen)
    print(f"{len(seen)} of {len(flops)} scan flops on a chain")
    print(f"{len(tied)} tied spare flip-flops left out")
    if unchained:
        failures += 1
    if args.out:
        with open(args.out, "w") as out:
            for row in rows:
                out.write("%d %d %d\n" % row)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
