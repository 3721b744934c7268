#!/usr/bin/env python3
# Scales the resistance and capacitance of the top's net at one slice pin, as
# if its route had been made that much longer.
import argparse
import re
import sys


def pin_net(netlist, lane, pin):
    text = open(netlist).read()
    start = text.find(f"\\gen_slice[{lane}].u_slice ")
    if start < 0:
        sys.exit(f"no instance gen_slice[{lane}].u_slice in {netlist}")
    block = text[start:text.index(");", start)]

    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    name, bit = match.group(1), match.group(2)
    connection = re.search(r"\." + name + r"\((\{[^}]*\}|[^)]*)\)", block)
    if not connection:
        sys.exit(f"gen_slice[{lane}].u_slice has no pin {name}")
    items = [item.strip() for item in connection.group(1).strip("{}").split(",")]
    if bit is None:
        net = items[0]
    else:
        net = items[len(items) - 1 - int(bit)]
    return net[1:] if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--out-spef", required=True)
    args = parser.parse_args()

    net = pin_net(args.netlist, args.lane, args.pin)
    key = None
    inside = False
    section = None
    scaled = 0
    with open(args.spef) as reading, open(args.out_spef, "w") as writing:
        for line in reading:
            words = line.split()
            if key is None and len(words) == 2 and words[1] == net and words[0].startswith("*"):
                key = words[0]
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET":
                    inside = words[1] in (key, net)
                    if inside:
                        line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}\n"
            elif inside and section in ("*CAP", "*RES") and len(words) >= 3:
                words[-1] = f"{float(words[-1]) * args.factor:g}"
                line = " ".join(words) + "\n"
                scaled += 1
            writing.write(line)
    if scaled == 0:
        sys.exit(f"no parasitics of net {net} in {args.spef}")
    print(f"net {net} at gen_slice[{args.lane}].u_slice/{args.pin}: {scaled} values scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
