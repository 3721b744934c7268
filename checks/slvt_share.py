#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    arguments = parser.parse_args()

    try:
        modules = netlist.read([arguments.netlist])
    except (OSError, ValueError) as problem:
        print(f"SLVT share {arguments.top}: FAIL, {problem}")
        return 1
    if arguments.top not in modules:
        print(f"SLVT share {arguments.top}: FAIL, no module {arguments.top} in {arguments.netlist}")
        return 1

    # the level's own cells: a hardened block inside it is counted at its own
    # level, and macros have no threshold
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, _ in modules[arguments.top].instances:
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"SLVT share {arguments.top}: FAIL, no standard cells in {arguments.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"SLVT share {arguments.top}: {share:.1f}% ({counts['SL']} of {total} cells; "
          f"LVT {counts['L']}, RVT {counts['R']}), limit {arguments.limit:g}%, {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
