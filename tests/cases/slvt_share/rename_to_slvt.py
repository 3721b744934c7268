#!/usr/bin/env python3
# Moves every RVT logic cell of a netlist to its SLVT twin.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"^(\s*(?!ICG)\w+)_ASAP7_75t_R(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)
if count == 0:
    sys.exit("no RVT cells in the netlist")
print(f"{count} RVT cells renamed to SLVT")
with open(target, "w") as handle:
    handle.write(text)
