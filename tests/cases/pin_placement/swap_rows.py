#!/usr/bin/env python3
# Swaps the first two pins of a pin table, so that only their order is wrong.
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.read().splitlines(keepends=True)
if len(lines) < 4 or lines[2].split(",")[0] == lines[3].split(",")[0]:
    sys.exit(f"{source} has no two single-shape pins at the top")
lines[2], lines[3] = lines[3], lines[2]
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"swapped {lines[3].split(',')[0]} and {lines[2].split(',')[0]}")
