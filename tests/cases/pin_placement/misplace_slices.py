#!/usr/bin/env python3
# Mirrors one slice instance (FN) and moves another east by one pin slot of
# 0.432 um, in a copy of a top-level DEF.
import re
import sys

MIRRORED = r"gen_slice\[2\].u_slice"
MOVED = r"gen_slice\[5\].u_slice"
PIN_SLOT_UM = 0.432

source, target = sys.argv[1:3]
placement = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)( .*)$")
units = None
changed = set()
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            section = "COMPONENTS"
        elif words == ["END", "COMPONENTS"]:
            section = None
        elif section == "COMPONENTS" and len(words) > 1 and words[1] in (MIRRORED, MOVED):
            match = placement.match(line.rstrip("\n"))
            if not match or units is None:
                sys.exit(f"cannot read the placement of {words[1]}")
            head, name, x, y, middle, orientation, tail = match.groups()
            if name == MIRRORED:
                orientation = "FN"
            else:
                x = str(int(x) + round(PIN_SLOT_UM * units))
            line = f"{head}{x} {y}{middle}{orientation}{tail}\n"
            changed.add(name)
        writer.write(line)

if changed != {MIRRORED, MOVED}:
    sys.exit(f"found only {sorted(changed)} in {source}")
print(f"{MIRRORED} mirrored, {MOVED} moved by {PIN_SLOT_UM} um".replace("\\", ""))
