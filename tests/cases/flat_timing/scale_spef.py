#!/usr/bin/env python3
# Scales every resistance and capacitance of a SPEF file by one factor.
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
section = None
scaled = 0
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        words = line.split()
        if words and words[0].startswith("*"):
            section = words[0]
            if section == "*D_NET" and len(words) == 3:
                line = f"*D_NET {words[1]} {float(words[2]) * factor:g}\n"
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * factor:g}"
            line = " ".join(words) + "\n"
            scaled += 1
        writing.write(line)
if scaled == 0:
    sys.exit(f"no resistance or capacitance in {source}")
print(f"{scaled} values scaled by {factor:g} into {target}")
