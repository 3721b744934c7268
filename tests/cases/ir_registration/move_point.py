#!/usr/bin/env python3
# deliberate test bug: moves the first VDD feed point of a configuration by 5 um in x
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r'(sources\.VDD = \[\n\s+\["M9", )([-\d.]+)', text)
if not match:
    sys.exit(f"{source}: no VDD feed point")
moved = f"{float(match.group(2)) + 5.0:.3f}"
open(target, "w").write(text[:match.start(2)] + moved + text[match.end(2):])
print(f"first VDD feed point moved from x = {match.group(2)} to {moved} um")
