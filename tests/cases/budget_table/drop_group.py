#!/usr/bin/env python3
# deliberate test bug: removes the [[timing.port]] entries of one port pattern from a configuration
import re
import sys

source, pattern, target = sys.argv[1:4]
text = open(source).read()
blocks = re.split(r"(?m)^(?=\[)", text)
kept = [block for block in blocks
        if not (block.startswith("[[timing.port]]") and f'name = "{pattern}"' in block)]
if len(kept) == len(blocks):
    sys.exit(f"{source}: no [[timing.port]] named {pattern}")
open(target, "w").write("".join(kept))
print(f"{len(blocks) - len(kept)} entries named {pattern} removed")
