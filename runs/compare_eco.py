#!/usr/bin/env python3
"""Before-and-after table of the causal mask ECO, in reStructuredText.

    python3 runs/compare_eco.py --build DIR --name R13 > runs/r13_before_after.rst

DIR is the build folder of one whole `make signoff`, which holds both the top
of release 1.1 and the ECO'd top: the sign-off runs full-ragged_transposer and
full-ragged_transposer_causal, the hold tables hold_classes/top and
hold_classes-causal/top, the flat reports of both tops, the clock balance of
both, and the ECO's step logs. A missing file, figure or table row stops the
script with an error.
"""
import argparse
import csv
import io
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare_releases as releases  # noqa: E402

TOP, CAUSAL = "ragged_transposer", "ragged_transposer_causal"


def fail(text):
    sys.exit(f"compare_eco: {text}")


def report(build, name):
    path = Path(build) / "signoff" / f"full-{name}" / "report.json"
    if not path.is_file():
        fail(f"no report {path}")
    return releases.figures(build, name)


def hold_buffers(build, folder):
    path = Path(build) / folder / "top" / "summary.txt"
    if not path.is_file():
        fail(f"no summary {path}")
    tables = {}
    name = None
    lines = {}
    for line in path.read_text().splitlines():
        if line.startswith("# "):
            name = line
            lines[name] = []
        elif line.strip() and name is not None:
            lines[name].append(line)
    for key, rows in lines.items():
        tables[key] = list(csv.DictReader(io.StringIO("\n".join(rows))))
    return releases.buffers(tables)


def flat_worst(views, name):
    path = Path(views) / "flat" / f"{name}.rpt"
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


def balance(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no clock balance summary {path}")
    spans = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(SS|TT|FF) lane \d .* ([+-][\d.]+) ps from the top registers", line)
        if match:
            spans.setdefault(match.group(1), []).append(float(match.group(2)))
    if set(spans) != {"SS", "TT", "FF"}:
        fail(f"no lane rows for every corner in {path}")
    return spans


def eco_log(build, pattern, step):
    path = Path(build) / "causal_mask" / "logs" / f"{step}.log"
    if not path.is_file():
        fail(f"no log {path}")
    match = re.search(pattern, path.read_text())
    if not match:
        fail(f"no line '{pattern}' in {path}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    build = args.build

    verdicts, figs, holds, flats, spans = [], [], [], [], []
    for name, hold_folder, out in ((TOP, "hold_classes", TOP), (CAUSAL, "hold_classes-causal", "causal_mask")):
        verdict, fig = report(build, name)
        verdicts.append(verdict)
        figs.append(fig)
        holds.append(hold_buffers(build, hold_folder))
        flats.append(Path(build) / out / "views")
    spans.append(balance(Path(build) / "flat" / "clock_balance" / "summary.txt"))
    spans.append(balance(Path(build) / "flat-causal" / "clock_balance" / "summary.txt"))

    figure = releases.figure
    ps = releases.ps
    eco = figs[1]
    rows = [["sign-off verdict"] + verdicts]
    rows.append(["cells added, removed, resized, moved", "--",
                 ", ".join(f"{int(figure(eco, key))}" for key in
                           ("cells_added", "cells_removed", "cells_resized", "cells_moved"))])
    rows.append(["nets rerouted", "--", f"{int(figure(eco, 'nets_rerouted')):,}"])
    rows.append(["fillers removed under new cells", "--",
                 eco_log(build, r"eco: (\d+) fillers removed under new cells", "2_place")])
    rows.append(["placed cells"] + [f"{int(figure(f, 'placed_cells')):,}" for f in figs])
    rows.append(["cell area"] + [f"{figure(f, 'cell_area_um2'):,.1f} um2" for f in figs])
    for kind in ("setup", "hold"):
        for corner in ("SS", "FF"):
            rows.append([f"{kind} {corner}, func / shift"] +
                        [f"{ps(figure(f, f'{kind}_slack_func_{corner}_ns'))} / "
                         f"{ps(figure(f, f'{kind}_slack_shift_{corner}_ns'))}" for f in figs])
    for label, name in (("flat setup SS, func", "func_setup_SS"), ("flat hold FF, func", "func_hold_FF"),
                        ("flat hold SS, func", "func_hold_SS"), ("flat hold FF, shift", "shift_hold_FF")):
        rows.append([label] + [f"{flat_worst(views, name):+.1f} ps" for views in flats])
    for corner in ("SS", "FF"):
        rows.append([f"slice clocks against the top's, {corner}"] +
                    [f"{min(s[corner]):+.1f} to {max(s[corner]):+.1f} ps" for s in spans])
    rows.append(["top's own hold buffers"] + [f"{int(h['all']['buffers']):,}" for h in holds])
    rows.append(["static drop"] + [f"{figure(f, 'ir_drop_pct'):.2f}%" for f in figs])
    rows.append(["power at TT"] + [f"{figure(f, 'power_mw'):.1f} mW" for f in figs])

    print(".. generated by runs/compare_eco.py from the build folder of the run, do not edit")
    print()
    print("Before and after the causal mask ECO")
    print("====================================")
    print()
    print(f"Both tops from the build of {args.name}: release 1.1 (``{TOP}``) and the")
    print(f"ECO'd top of release 1.2 (``{CAUSAL}``), each with its own sign-off run.")
    print()
    print(releases.table(rows, ["Figure", "Release 1.1", "Release 1.2 (ECO)"]))


if __name__ == "__main__":
    main()
