#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

RAIL_ITEM = re.compile(r"^drop/(\w+)$")
ITEM_TEXT = re.compile(r"^\s*([0-9.]+) %.*?([0-9.]+) mV")
ESTIMATE_LINE = re.compile(r"^(\w+)\s+worst drop ([0-9.]+) mV \(([0-9.]+) % of")


class Unreadable(Exception):
    pass


def from_report(path, design):
    """Per-rail drop of one level's whole sign-off run, {rail: (pct, mV)}."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as problem:
        raise Unreadable(f"{path}: {problem}")
    if report.get("top") != design:
        raise Unreadable(f"{path} is a run of {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path} has no IR result")

    rails = {}
    for item in check.get("items", []):
        rail = RAIL_ITEM.match(item.get("name", ""))
        if not rail:
            continue
        values = ITEM_TEXT.match(item.get("text", ""))
        if not values:
            raise Unreadable(f"{path}: cannot read '{item.get('text')}'")
        rails[rail.group(1)] = (float(values.group(1)), float(values.group(2)))
    if rails:
        return rails, ""

    # a run that gives one figure only counts it on every rail
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise Unreadable(f"{path} has neither rail items nor ir_drop_pct")
    return {"*": (figures["ir_drop_pct"], figures["ir_drop_mv"])}, "one figure, counted on every rail"


def from_estimate(path):
    rails = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = ESTIMATE_LINE.match(line)
                if match:
                    rails[match.group(1)] = (float(match.group(3)), float(match.group(2)))
    except OSError as problem:
        raise Unreadable(str(problem))
    if not rails:
        raise Unreadable(f"{path} has no rail drops")
    return rails, "estimate on the placed grid"


def level_share(path):
    """The level's own IR-drop limit, ir_drop_pct of its limits file."""
    try:
        with open(path, "rb") as handle:
            return float(tomllib.load(handle)["limits"]["ir_drop_pct"])
    except (OSError, ValueError, KeyError) as problem:
        raise Unreadable(f"{path}: no [limits] ir_drop_pct ({problem})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--top-report")
    source.add_argument("--top-estimate")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--top-margin", type=float, help="percent the top must keep below its share")
    arguments = parser.parse_args()

    try:
        slice_share = level_share(arguments.slice_limits)
        top_share = level_share(arguments.top_limits)
        slice_rails, slice_note = from_report(arguments.slice_report, "transposer_slice")
        if arguments.top_report:
            top_rails, top_note = from_report(arguments.top_report, "ragged_transposer")
        else:
            top_rails, top_note = from_estimate(arguments.top_estimate)
    except Unreadable as problem:
        print(f"IR sum: FAIL, {problem}")
        return 1

    names = sorted((set(slice_rails) | set(top_rails)) - {"*"})
    if "*" in slice_rails:
        slice_rails = {name: slice_rails["*"] for name in names}
    if "*" in top_rails:
        top_rails = {name: top_rails["*"] for name in names}
    missing = [name for name in names if name not in slice_rails or name not in top_rails]
    if missing or not names:
        print(f"IR sum: FAIL, rails {', '.join(missing) or 'none'} not given at both levels")
        return 1

    print(f"{'rail':<6} {'slice %':>8} {'share':>6} {'top %':>8} {'share':>6} {'sum %':>7} {'limit':>6} {'sum mV':>7}")
    worst = None
    for name in names:
        slice_pct, slice_mv = slice_rails[name]
        top_pct, top_mv = top_rails[name]
        total = slice_pct + top_pct
        print(f"{name:<6} {slice_pct:8.3f} {slice_share:6.2f} {top_pct:8.3f} "
              f"{top_share:6.2f} {total:7.3f} {arguments.limit:6.2f} {slice_mv + top_mv:7.2f}")
        for level, value, share in (("slice", slice_pct, slice_share), ("top", top_pct, top_share)):
            if value > share:
                print(f"note: {name} at the {level} is {value:.3f} %, over its share of {share:g} %")
        if worst is None or total > worst[1]:
            worst = (name, total)
    for level, note in (("slice", slice_note), ("top", top_note)):
        if note:
            print(f"note: {level} drop, {note}")

    name, total = worst
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    estimate = ", estimate" if top_note.startswith("estimate") else ""
    print(f"IR sum: {total:.2f} % on {name} (slice plus top{estimate}), limit {arguments.limit:g} %, {verdict}")
    if arguments.top_margin is not None:
        bound = top_share - arguments.top_margin
        rail, value = max(((name, top_rails[name][0]) for name in names), key=lambda item: item[1])
        margin = "PASS" if value <= bound else "FAIL"
        print(f"IR margin: top {value:.3f} % on {rail}, at most {bound:g} % ({arguments.top_margin:g} % "
              f"below its share of {top_share:g} %), {margin}")
        if margin == "FAIL":
            verdict = "FAIL"
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
