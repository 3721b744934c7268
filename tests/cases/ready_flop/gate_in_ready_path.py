#!/usr/bin/env python3
# Turns the cell that drives ingress_ready into an AND gate with ingress_valid,
# so that ready depends on a port through logic.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

pattern = re.compile(r"(\n\s*)(\w+)(\s+\S+\s*\(\s*\.A\(([^)]*)\),\s*\.Y\(ingress_ready\)\);)")
match = pattern.search(text)
if not match:
    sys.exit("no buffer or inverter drives ingress_ready")
replacement = (f"{match.group(1)}AND2x2_ASAP7_75t_R"
               + match.group(3).replace(".Y(ingress_ready)", ".B(ingress_valid),\n    .Y(ingress_ready)"))
print(f"{match.group(2)} driving ingress_ready becomes AND2x2_ASAP7_75t_R with ingress_valid")
with open(target, "w") as handle:
    handle.write(text[:match.start()] + replacement + text[match.end():])
