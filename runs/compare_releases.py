#!/usr/bin/env python3
"""Before-and-after tables of two builds, in reStructuredText.

    python3 runs/compare_releases.py --before DIR --after DIR \
        --before-name "1.0 (R9)" --after-name "1.1 (R11)" > runs/r11_before_after.rst

DIR is a build folder of a whole `make signoff`: it must hold
signoff/full-<level>/report.json of both levels, hold_classes/<slice|top>/
summary.txt and the flat timing reports in ragged_transposer/views/flat/.
A missing file, figure or table row stops the script with an error.
"""
import argparse
import csv
import io
import json
import re
import sys
from pathlib import Path

SLICE, TOP = "transposer_slice", "ragged_transposer"
SRAM_MW = 4.0
SRAMS_PER_SLICE = 8
SLICES = 8


def fail(text):
    sys.exit(f"compare_releases: {text}")


def figures(build, level):
    path = Path(build) / "signoff" / f"full-{level}" / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    report = json.loads(path.read_text())
    return report["verdict"], report["figures"]


def figures_at(build, run):
    """The figures of any sign-off run, by its folder under signoff/."""
    path = Path(build) / "signoff" / run / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    return json.loads(path.read_text())["figures"]


def figure(table, key):
    if key not in table or table[key] is None:
        fail(f"figure {key} missing")
    return float(table[key])


def hold_classes(build, part):
    return hold_tables(Path(build) / "hold_classes" / part / "summary.txt")


def hold_tables(path):
    if not path.is_file():
        fail(f"no summary {path}")
    sections, name = {}, None
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            name = line
            sections[name] = []
        elif line.strip():
            if name is None:
                fail(f"line outside a section in {path}: {line}")
            sections[name].append(line)
    tables = {}
    for name, lines in sections.items():
        tables[name] = list(csv.DictReader(io.StringIO("\n".join(lines))))
    return tables


def section(tables, text):
    for name, rows in tables.items():
        if text in name:
            return rows
    fail(f"no section '{text}'")


def buffers(tables):
    rows = {row["class"]: row for row in section(tables, "hold buffers by class")}
    for name in ("port", "sram", "scan", "register", "all"):
        if name not in rows:
            fail(f"no hold buffer row {name}")
    return rows


def flat_worst(build, name):
    return flat_worst_in(Path(build) / TOP / "views" / "flat" / f"{name}.rpt")


def flat_worst_in(path):
    if not path.is_file():
        fail(f"no flat report {path}")
    worst = None
    in_table = False
    for line in path.read_text().splitlines():
        if line.startswith("path group"):
            in_table = True
            continue
        if in_table:
            if not line.strip():
                break
            match = re.match(r"^(.*?)\s+(\d+)\s+(-?[\d.]+|-)\s+(-?[\d.]+|-)\s+(\d+|-)$", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            if match.group(3) == "-":
                continue
            value = float(match.group(3))
            worst = value if worst is None else min(worst, value)
    if worst is None:
        fail(f"no slack table in {path}")
    return worst


def ps(value_ns):
    return f"{1000 * value_ns:+.1f} ps"


def table(rows, names):
    widths = [max(len(str(row[i])) for row in rows + [names]) for i in range(len(names))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(n.ljust(w) for n, w in zip(names, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def level_rows(before, after, level, part):
    rows = []
    verdicts = []
    data = []
    for build in (before, after):
        verdict, fig = figures(build, level)
        verdicts.append(verdict)
        data.append((fig, buffers(hold_classes(build, part))))
    labels = [("port paths", "port"), ("SRAM inputs", "sram"), ("scan links", "scan"),
              ("other registers", "register")]
    for label, key in labels:
        if level == TOP and key == "sram":
            continue
        rows.append([f"hold buffers, {label}"] + [f"{int(b[key]['buffers']):,}" for _, b in data])
    rows.append(["hold buffers, all (area)"] +
                [f"{int(b['all']['buffers']):,} ({float(b['all']['area_um2']):.1f} um2)" for _, b in data])
    rows.append(["placed cells"] + [f"{int(figure(f, 'placed_cells')):,}" for f, _ in data])
    rows.append(["cell area"] + [f"{figure(f, 'cell_area_um2'):,.1f} um2" for f, _ in data])
    rows.append(["die"] + [f"{figure(f, 'die_width_um'):.2f} x {figure(f, 'die_height_um'):.2f} um "
                           f"({figure(f, 'die_area_um2'):,.0f} um2)" for f, _ in data])
    if level == SLICE:
        rows.append(["utilization"] + [f"{figure(f, 'utilisation_pct'):.1f}%" for f, _ in data])
    for kind in ("setup", "hold"):
        for corner in ("SS", "FF"):
            rows.append([f"{kind} {corner}, func / shift"] +
                        [f"{ps(figure(f, f'{kind}_slack_func_{corner}_ns'))} / "
                         f"{ps(figure(f, f'{kind}_slack_shift_{corner}_ns'))}" for f, _ in data])
    rows.append(["static drop"] + [f"{figure(f, 'ir_drop_pct'):.2f}%" for f, _ in data])
    for label, key in (("power, registers", "sequential_power_mw"), ("power, logic", "combinational_power_mw"),
                       ("power, clock", "clock_power_mw"),
                       ("power, SRAMs" if level == SLICE else "power, slices", "macro_power_mw"),
                       ("power, total", "power_mw")):
        rows.append([label] + [f"{figure(f, key):.1f} mW" for f, _ in data])
    return rows, verdicts, [f for f, _ in data]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after-name", required=True)
    args = parser.parse_args()
    names = ["Figure", args.before_name, args.after_name]

    print(".. generated by runs/compare_releases.py from the build folders of both runs, do not edit")
    print()
    print("Before and after")
    print("================")
    slice_rows, slice_verdicts, slice_figs = level_rows(args.before, args.after, SLICE, "slice")
    top_rows, top_verdicts, top_figs = level_rows(args.before, args.after, TOP, "top")

    # power with every SRAM at 4 mW: the slice's own power plus 8 SRAMs at 4 mW;
    # the top's own power plus 8 slices so taken
    slice_at_4 = [figure(f, "power_mw") - figure(f, "macro_power_mw") + SRAMS_PER_SLICE * SRAM_MW
                  for f in slice_figs]
    top_at_4 = [figure(t, "power_mw") - figure(t, "macro_power_mw") + SLICES * s
                for t, s in zip(top_figs, slice_at_4)]
    slice_rows.append(["power, SRAMs at 4 mW"] + [f"{v:.1f} mW" for v in slice_at_4])
    top_rows.append(["power, SRAMs at 4 mW"] + [f"{v:.1f} mW" for v in top_at_4])
    slice_rows.insert(0, ["sign-off verdict"] + slice_verdicts)
    top_rows.insert(0, ["sign-off verdict"] + top_verdicts)

    for title, rows in ((SLICE, slice_rows), (TOP, top_rows)):
        print()
        print(f"``{title}``")
        print("-" * (len(title) + 4))
        print()
        print(table(rows, names))

    print()
    print("Flat timing, both levels")
    print("------------------------")
    print()
    rows = []
    for label, name in (("setup SS, func", "func_setup_SS"), ("hold SS, func", "func_hold_SS"),
                        ("hold FF, func", "func_hold_FF"), ("setup SS, shift", "shift_setup_SS"),
                        ("hold SS, shift", "shift_hold_SS"), ("hold FF, shift", "shift_hold_FF")):
        rows.append([label] + [f"{flat_worst(build, name):+.1f} ps" for build in (args.before, args.after)])
    print(table(rows, names))


if __name__ == "__main__":
    main()
