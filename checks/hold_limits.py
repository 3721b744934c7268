#!/usr/bin/env python3
"""Hold buffers of each level against the plan's limits (doc/plan.rst, Hold
targets): at most 1,500 in the slice and 2,000 among the top's own cells.

    python3 checks/hold_limits.py SUMMARY LIMIT

SUMMARY is a level's hold_classes summary.txt. The check fails when the
count is over the limit, and when the table or its 'all' row is missing or
cannot be read.
"""
import csv
import io
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_limits.py SUMMARY LIMIT")
    path, limit = sys.argv[1], int(sys.argv[2])
    with open(path) as handle:
        text = handle.read()
    lines, inside, title = [], False, None
    for line in text.splitlines():
        if line.startswith("# "):
            inside = "hold buffers by class in the final layout" in line
            if inside:
                title = line[2:]
            continue
        if inside and line.strip():
            lines.append(line)
    if not lines:
        sys.exit(f"FAIL hold buffers: no table of hold buffers by class in {path}")
    rows = list(csv.DictReader(io.StringIO("\n".join(lines))))
    total = [row for row in rows if row.get("class") == "all"]
    if len(total) != 1:
        sys.exit(f"FAIL hold buffers: no single 'all' row in {path}")
    try:
        count = int(total[0]["buffers"])
        by_class = {row["class"]: int(row["buffers"]) for row in rows}
    except (KeyError, TypeError, ValueError):
        sys.exit(f"FAIL hold buffers: unparsed count in {path}")
    level = title.split(":")[0]
    detail = ", ".join(f"{name} {value:,}" for name, value in by_class.items() if name != "all")
    verdict = "PASS" if count <= limit else "FAIL"
    print(f"{verdict} hold buffers  {level}: {count:,} of at most {limit:,} ({detail})")
    sys.exit(0 if count <= limit else 1)


if __name__ == "__main__":
    main()
