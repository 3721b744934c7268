#!/usr/bin/env python3
"""Hold slack lost by class between two readings of the same netlist.

Reads two endpoint slack tables written by checks/hold_classes.tcl (columns
corner, endpoint, class, slack_ps, startpoint), an earlier reading (such as
placement estimates) and a later one (sign-off's extracted parasitics), joins
them on corner and endpoint and prints, for each corner and class, how much
slack the later reading takes away: the median, the 95th percentile and the
largest loss, in ps. A positive loss means the later reading is worse.

Only endpoints whose earlier slack lies under --limit count: those near the
targets that repair works to. An endpoint that appears in the later table
only is left out and counted (the earlier table lists endpoints under 100 ps
only); a table without rows, a missing column, an unknown class or an
unparsed slack stops the script with exit 1.
"""
import argparse
import csv
import statistics
import sys

CLASSES = ["port", "sram", "scan", "register"]


def load(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"corner", "endpoint", "class", "slack_ps"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"hold_loss: {path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            try:
                slack = float(row["slack_ps"])
            except ValueError:
                sys.exit(f"hold_loss: {path}:{number}: slack '{row['slack_ps']}' is not a number")
            if row["class"] not in CLASSES:
                sys.exit(f"hold_loss: {path}:{number}: unknown class '{row['class']}'")
            rows[(row["corner"], row["endpoint"])] = (row["class"], slack)
    if not rows:
        sys.exit(f"hold_loss: {path} has no rows")
    return rows


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(share * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("early", help="slack table of the earlier reading")
    parser.add_argument("late", help="slack table of the later reading")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="only endpoints whose earlier slack lies under this many ps, "
                             "those near the targets that repair works to")
    parser.add_argument("--out", help="CSV file for the table")
    args = parser.parse_args()

    early = load(args.early)
    late = load(args.late)
    losses = {}
    missing = 0
    for key, (klass, slack) in late.items():
        if key not in early:
            missing += 1
            continue
        if early[key][1] >= args.limit:
            continue
        losses.setdefault((key[0], klass), []).append(early[key][1] - slack)
    if not losses:
        sys.exit("hold_loss: no endpoint under the limit is in both tables")

    lines = ["corner,class,endpoints,median_ps,p95_ps,max_ps"]
    for corner in sorted({key[0] for key in losses}):
        for klass in CLASSES:
            values = losses.get((corner, klass))
            if not values:
                lines.append(f"{corner},{klass},0,,,")
                continue
            lines.append("{},{},{},{:.1f},{:.1f},{:.1f}".format(
                corner, klass, len(values), statistics.median(values),
                percentile(values, 0.95), max(values)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    print(f"# endpoints in the later reading only: {missing}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
