#!/usr/bin/env python3
"""Before-and-after table from release 1.2 to the 1.333 GHz grade, in
reStructuredText.

    python3 runs/compare_grade.py --build DIR --name R16 > runs/r16_before_after.rst

DIR is the build folder of one whole `make signoff`, which holds release 1.2
(the slice of release 1.1 and the ECO'd top) and the grade: the sign-off runs
full-<configuration> and ir-moved-<causal|1333>, the hold tables
hold_classes/slice, hold_classes-causal/top and hold_classes-1333/<slice|top>,
the flat reports in causal_mask/views/flat and ragged_transposer_1333/views/
flat, the clock balance summaries of flat-causal and flat-1333, and the check
logs of ci, ci-causal and ci-1333. A missing file, figure or table row stops
the script with an error.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import compare_releases as releases  # noqa: E402

# (level, sign-off configuration, hold table, check log folder) of each side
BEFORE = {"slice": ("transposer_slice", "hold_classes/slice", "ci"),
          "top": ("ragged_transposer_causal", "hold_classes-causal/top", "ci-causal")}
AFTER = {"slice": ("transposer_slice_1333", "hold_classes-1333/slice", "ci-1333"),
         "top": ("ragged_transposer_1333", "hold_classes-1333/top", "ci-1333")}
FLAT = {"before": ("causal_mask/views/flat", "flat-causal"),
        "after": ("ragged_transposer_1333/views/flat", "flat-1333")}
IR_MOVED = {"before": "ir-moved-causal", "after": "ir-moved-1333"}

PORTS = re.compile(r"^(reg_req|reg_write|reg_addr|reg_wdata|reg_ack|reg_rdata|ingress_\w+|egress_\w+|"
                   r"mask_\w+|scan_in|scan_out|desc_\w+|rst_n|error)(\[(\d+)\])?$")
SLICE_PIN = re.compile(r"^gen_slice\[(\d+)\]\.u_slice/(\w+)")


def fail(text):
    sys.exit(f"compare_grade: {text}")


def need(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


def slack_rows(build, config, mode, corner):
    """(side, kind, slack_ps, endpoint, startpoint) of every timed endpoint."""
    path = need(Path(build) / "signoff" / f"full-{config}" / "timing" / mode / corner / "sta.tsv")
    rows = []
    for line in path.read_text().splitlines():
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 7:
            fail(f"unparsed line in {path}: {line}")
        rows.append((fields[1], fields[2], 1000 * float(fields[4]), fields[5], fields[6]))
    if not rows:
        fail(f"no slack rows in {path}")
    return rows


def tns(build, config, mode, corner, side):
    rows = [row for row in slack_rows(build, config, mode, corner) if row[0] == side]
    if not rows:
        fail(f"no {side} rows for {config} {mode} {corner}")
    return sum(min(0.0, row[2]) for row in rows)


def port_name(name):
    match = PORTS.match(name)
    return (match.group(1), int(match.group(3)) if match.group(3) else 0) if match else None


def lane_of(port, index):
    if port == "ingress_data" or port == "egress_data":
        return index // 256
    if port == "ingress_side":
        return index // 24
    return index


def top_group(end, start):
    start_port, end_port = port_name(start), port_name(end)
    start_slice, end_slice = SLICE_PIN.match(start), SLICE_PIN.match(end)
    if start_port and start_port[0] in ("reg_req", "reg_write", "reg_addr", "reg_wdata"):
        return "register port in"
    if end_port and end_port[0] in ("reg_ack", "reg_rdata"):
        return "register port out"
    if start_port and start_port[0].startswith("ingress_"):
        row = "north" if lane_of(*start_port) < 4 else "south"
        return f"ingress, {row} row"
    if end_port and end_port[0] == "ingress_ready":
        return "ready out"
    if end_port and end_port[0].startswith("egress_"):
        row = "north" if start_slice and int(start_slice.group(1)) < 4 else "south"
        return f"egress, {row} row"
    if start_port and start_port[0] in ("egress_credit", "mask_credit"):
        return "credit in"
    if end_port and end_port[0].startswith("mask_"):
        return "mask out"
    if start_port and start_port[0] == "scan_in":
        return "scan in"
    if end_port and end_port[0] == "scan_out":
        return "scan out"
    if end_slice and end_slice.group(2).startswith("desc_"):
        return "descriptor to slices"
    if start_slice:
        return "slices to top registers"
    if start_port or end_port:
        return "other ports"
    if end_slice:
        return "top registers to slices"
    return "top register to register"


def slice_group(end, start):
    start_port, end_port = port_name(start), port_name(end)
    if start_port and start_port[0].startswith("ingress_"):
        return "ingress in"
    if end_port and end_port[0] == "ingress_ready":
        return "ready out"
    if end_port and end_port[0].startswith("egress_"):
        return "egress out"
    if start_port and start_port[0] == "egress_credit":
        return "credit in"
    if start_port and start_port[0] in ("desc_valid", "desc_data", "rst_n"):
        return "descriptor and reset in"
    if end_port and end_port[0] in ("desc_credit", "error"):
        return "credit and error out"
    if start_port and start_port[0] == "scan_in":
        return "scan in"
    if end_port and end_port[0] == "scan_out":
        return "scan out"
    if start_port or end_port:
        return "other ports"
    return "inside the slice"


def group_worst(build, config, grouper):
    worst = {}
    for side, _, slack, end, start in slack_rows(build, config, "func", "SS"):
        if side != "max":
            continue
        group = grouper(end, start)
        worst[group] = min(worst.get(group, slack), slack)
    return worst


def slvt(build, folder, level):
    module = "transposer_slice" if level == "slice" else "ragged_transposer"
    path = need(Path(build) / folder / f"checks-{level}.log")
    match = re.search(rf"^SLVT share {module}: ([\d.]+)% \((\d+) of (\d+) cells", path.read_text(), re.MULTILINE)
    if not match:
        fail(f"no SLVT share of {module} in {path}")
    return f"{match.group(1)}% ({int(match.group(2)):,} of {int(match.group(3)):,})"


def balance(build, folder):
    path = need(Path(build) / folder / "clock_balance" / "summary.txt")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(SS|TT|FF) lane \d .* ([+-][\d.]+) ps from the top registers", line)
        if match:
            values.setdefault(match.group(1), []).append(float(match.group(2)))
    if set(values) != {"SS", "TT", "FF"}:
        fail(f"no slice rows at every corner in {path}")
    return "; ".join(f"{c} {min(v):+.1f}..{max(v):+.1f}" for c, v in ((c, values[c]) for c in ("SS", "FF")))


def flat(build, folder, name):
    return releases.flat_worst_in(Path(build) / folder / f"{name}.rpt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--name", required=True)
    args = parser.parse_args()
    build = args.build
    names = ["Figure", "release 1.2", f"1.333 GHz ({args.name})"]

    print(".. generated by runs/compare_grade.py from the build folder of one whole run, do not edit")
    print()
    print(f"Before and after: release 1.2 and the 1.333 GHz grade ({args.name})")
    print("=" * len(f"Before and after: release 1.2 and the 1.333 GHz grade ({args.name})"))
    for level in ("slice", "top"):
        rows = []
        data = []
        for side in (BEFORE, AFTER):
            config, hold_folder, check_folder = side[level]
            verdict, fig = releases.figures(build, config)
            hold = releases.buffers(releases.hold_tables(Path(build) / hold_folder / "summary.txt"))
            data.append((config, verdict, fig, hold, check_folder))
        rows.append(["configuration"] + [f"``{d[0]}``" for d in data])
        rows.append(["sign-off verdict"] + [d[1] for d in data])
        rows.append(["clock"] + [f"{1000 * releases.figure(d[2], 'period_ns'):.0f} ps" for d in data])
        for kind, side in (("setup", "max"), ("hold", "min")):
            for corner in ("SS", "FF"):
                rows.append([f"{kind} {corner}, func / shift"] +
                            [f"{releases.ps(releases.figure(d[2], f'{kind}_slack_func_{corner}_ns'))} / "
                             f"{releases.ps(releases.figure(d[2], f'{kind}_slack_shift_{corner}_ns'))}" for d in data])
                rows.append([f"{kind} TNS {corner}, func / shift"] +
                            [f"{tns(build, d[0], 'func', corner, side):.1f} / "
                             f"{tns(build, d[0], 'shift', corner, side):.1f} ps" for d in data])
        rows.append(["SLVT share"] + [slvt(build, d[4], level) for d in data])
        rows.append(["placed cells"] + [f"{int(releases.figure(d[2], 'placed_cells')):,}" for d in data])
        rows.append(["cell area"] + [f"{releases.figure(d[2], 'cell_area_um2'):,.1f} um2" for d in data])
        rows.append(["hold buffers"] + [f"{int(d[3]['all']['buffers']):,}" for d in data])
        rows.append(["outline"] + [f"{releases.figure(d[2], 'die_width_um'):.2f} x "
                                   f"{releases.figure(d[2], 'die_height_um'):.2f} um "
                                   f"({releases.figure(d[2], 'die_area_um2'):,.0f} um2)" for d in data])
        if level == "slice":
            rows.append(["utilization"] + [f"{releases.figure(d[2], 'utilisation_pct'):.1f}%" for d in data])
        rows.append(["static drop"] + [f"{releases.figure(d[2], 'ir_drop_pct'):.2f}%" for d in data])
        if level == "top":
            rows.append(["static drop, moved bumps"] +
                        [f"{releases.figure(releases.figures_at(build, IR_MOVED[key]), 'ir_drop_pct'):.2f}%"
                         for key in ("before", "after")])
        rows.append(["power at TT, workload"] + [f"{releases.figure(d[2], 'power_mw'):.1f} mW" for d in data])
        grouper = slice_group if level == "slice" else top_group
        worst = [group_worst(build, d[0], grouper) for d in data]
        for group in sorted(set(worst[0]) | set(worst[1])):
            rows.append([f"worst setup SS, {group}"] +
                        [f"{w[group]:+.1f} ps" if group in w else "--" for w in worst])
        title = "transposer_slice" if level == "slice" else "ragged_transposer"
        print()
        print(f"``{title}``")
        print("-" * (len(title) + 4))
        print()
        print(releases.table(rows, names))

    print()
    print("Flat timing and clock balance")
    print("-----------------------------")
    print()
    rows = []
    for label, name in (("flat setup SS, func", "func_setup_SS"), ("flat hold SS, func", "func_hold_SS"),
                        ("flat hold FF, func", "func_hold_FF"), ("flat setup SS, shift", "shift_setup_SS"),
                        ("flat hold SS, shift", "shift_hold_SS"), ("flat hold FF, shift", "shift_hold_FF")):
        rows.append([label] + [f"{flat(build, FLAT[key][0], name):+.1f} ps" for key in ("before", "after")])
    rows.append(["slice clocks against the top's registers"] +
                [balance(build, FLAT[key][1]) + " ps" for key in ("before", "after")])
    print(releases.table(rows, names))
    print()
    print("Worst setup per group is that of the endpoints whose worst path starts or ends at the")
    print("group's ports or pins, in functional mode at SS, from each sign-off run's timing table.")


if __name__ == "__main__":
    main()
