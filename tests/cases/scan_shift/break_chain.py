#!/usr/bin/env python3
# Breaks one scan chain: the SI pin of one scan flop, about a third of the way
# through the netlist, is moved to the net on its D pin.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"\n\s*SDFH\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", text))
if not flops:
    sys.exit("no scan flops in the netlist")
flop = flops[len(flops) // 3]
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", flop.group(2)))
if "SI" not in pins or "D" not in pins:
    sys.exit(f"{flop.group(1)} has no SI or D connection")
body = flop.group(0).replace(f".SI({pins['SI']})", f".SI({pins['D']})")
print(f"{flop.group(1).strip()}: SI moved from {pins['SI']} to {pins['D']}")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + body + text[flop.end():])
