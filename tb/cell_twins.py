#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+", help="RVT cell models")
    parser.add_argument("--own", nargs="*", default=[], help="models that the project writes itself")
    args = parser.parse_args()

    # ports of each RVT cell
    ports = {}
    for path in args.models:
        text = open(path).read()
        for name, port_list, body in re.findall(r"\bmodule\s+(\w+_R)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            names = [port.strip() for port in (port_list or "").split(",") if port.strip()]
            declared = {}
            for direction, group in re.findall(r"\b(input|output)\s+([^;]+);", body):
                for port in group.split(","):
                    declared[port.strip()] = direction
            ports[name] = [(port, declared.get(port, "input")) for port in names]

    own = set()
    for path in args.own:
        own.update(re.findall(r"\bmodule\s+(\w+)", open(path).read()))

    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(args.netlist).read(), re.M)) - own)
    missing = []
    for cell in used:
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in ports:
            missing.append(cell)
            continue
        names = [port for port, _ in ports[twin]]
        print(f"module {cell} ({', '.join(names)});")
        for port, direction in ports[twin]:
            print(f"  {direction} {port};")
        connections = ", ".join(f".{port}({port})" for port in names)
        print(f"  {twin} twin ({connections});")
        print("endmodule\n")
    if missing:
        print(f"no RVT model for {' '.join(missing)}", file=sys.stderr)
        return 1
    print(f"{len(used)} cells wrapped", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
