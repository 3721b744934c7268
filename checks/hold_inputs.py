#!/usr/bin/env python3
"""Inputs of the hold readings of one level, digested and checked.

collect reads the inputs_TAG.csv lists that checks/hold_classes.tcl writes
for each reading and stops unless every reading comes from one build: the
count and the sign-off reading read the final database, the global-route
database is the stage that the final database was routed from, every timed
reading read the same constraints and views, the sign-off run was made on
the final DEF, and its SPEF covers exactly the routed nets of the database.
It writes every file with its SHA-256 (--out) and prints a shorter table for
the summary.

current stops unless a summary's final database is still the level's final
database, so that a table of an earlier layout is never read as this one's.
"""
import argparse
import csv
import hashlib
import io
import os
import sys

FILE_ROLES = {"database", "constraints", "liberty", "lef", "spef", "guides", "nets"}
ROLES = FILE_ROLES | {"threads"}
TIMED = ["before_repair", "global_route", "signoff"]
READINGS = ["final"] + TIMED
SECTION = "inputs read, with their SHA-256"

digests = {}
failures = []


def fail(message):
    failures.append(message)


def stop():
    for message in failures:
        print(f"FAIL hold inputs: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    if path not in digests:
        if not os.path.isfile(path):
            failures.append(f"{path} does not exist")
            stop()
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        digests[path] = sha.hexdigest()
    return digests[path]


def load_inputs(folder, reading):
    path = os.path.join(folder, f"inputs_{reading}.csv")
    if not os.path.isfile(path):
        fail(f"no list of inputs {path}: the reading did not finish")
        stop()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["role", "corner", "value"]:
            fail(f"{path} lacks the columns role, corner, value")
            stop()
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if row["role"] not in ROLES or not row["value"]:
            fail(f"{path}:{number}: unparsed row {row}")
            stop()
    if not any(row["role"] == "database" for row in rows):
        fail(f"{path} names no database")
        stop()
    return rows


def single(rows, reading, role):
    values = [row["value"] for row in rows if row["role"] == role]
    if len(values) != 1:
        fail(f"the {reading} reading lists {len(values)} files of role {role}, not one")
        stop()
    return values[0]


def by_corner(rows, role):
    table = {}
    for row in rows:
        if row["role"] == role:
            table.setdefault(row["corner"], []).append(digest(row["value"]))
    return {corner: sorted(values) for corner, values in table.items()}


def spef_nets(path):
    names, nets, in_map = {}, set(), False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    fail(f"{path}: unparsed line {line.strip()}")
                    stop()
                nets.add(names.get(fields[1], fields[1]).replace("\\", ""))
    if not nets:
        fail(f"{path} holds no net")
    return nets


def stamp_digest(stage_def, parent_def):
    stage = os.path.splitext(os.path.basename(stage_def))[0]
    stamp = os.path.join(os.path.dirname(stage_def), "stamps", f"{stage}.sha256")
    if not os.path.isfile(stamp):
        fail(f"no stamp {stamp}, so {stage_def} cannot be traced to {parent_def}")
        return None
    with open(stamp) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and os.path.basename(fields[1]) == os.path.basename(parent_def):
                return fields[0]
    fail(f"stamp {stamp} does not name {os.path.basename(parent_def)}")
    return None


def shown(path, folder):
    inside = os.path.relpath(os.path.abspath(path), os.path.abspath(folder))
    return path if inside.startswith("..") else os.path.join("<folder>", inside)


def collect(args):
    readings = {name: load_inputs(args.folder, name) for name in READINGS}
    final_def = os.path.splitext(args.final)[0] + ".def"
    stages = args.stages

    # one final database
    for name in ("final", "signoff"):
        path = single(readings[name], name, "database")
        if digest(path) != digest(args.final):
            fail(f"the {name} reading read {path}, not the final database {args.final}")

    # the global routes of the stage that the final layout was routed from
    route_db = os.path.splitext(stages[0])[0] + ".odb"
    path = single(readings["global_route"], "global_route", "database")
    if digest(path) != digest(route_db):
        fail(f"the global_route reading read {path}, not {route_db}")
    for parent, stage in zip(stages, stages[1:]):
        recorded = stamp_digest(stage, parent)
        if recorded is not None and recorded != digest(parent):
            fail(f"{stage} was not routed from the present {parent}: its stamp holds {recorded[:16]}, "
                 f"the file is {digest(parent)[:16]}")
    last = os.path.splitext(stages[-1])[0]
    if digest(final_def) != digest(last + ".def") or digest(args.final) != digest(last + ".odb"):
        fail(f"the final layout {final_def} is not the last stage {last}")

    # one set of constraints, views and threads
    reference = readings[TIMED[0]]
    for name in TIMED[1:]:
        for role in ("liberty", "constraints"):
            if by_corner(readings[name], role) != by_corner(reference, role):
                fail(f"the {name} reading read other {role} files than the {TIMED[0]} reading")
    counts = {single(rows, name, "threads") for name, rows in readings.items()}
    if len(counts) != 1:
        fail(f"the readings ran on different thread counts: {sorted(counts)}")

    # the sign-off run was made on the final DEF, and its SPEF covers the routed nets
    run_def = os.path.join(args.run, "layout", "final.def")
    if not os.path.isfile(run_def):
        fail(f"no {run_def}: the sign-off run does not show which layout it extracted")
    elif digest(run_def) != digest(final_def):
        fail(f"the sign-off run {args.run} was made on another layout than the final one "
             f"({digest(run_def)[:16]} against {digest(final_def)[:16]} of {final_def})")
    spefs = {row["corner"]: row["value"] for row in readings["signoff"] if row["role"] == "spef"}
    if sorted(spefs) != ["ff", "ss"]:
        fail(f"the signoff reading read SPEF for the corners {sorted(spefs)}, not ff and ss")
    with open(single(readings["signoff"], "signoff", "nets")) as handle:
        routed = {line.strip() for line in handle if line.strip()}
    if not routed:
        fail("the signoff reading lists no routed net")
    for corner, path in sorted(spefs.items()):
        if os.path.dirname(os.path.abspath(path)) != os.path.abspath(os.path.join(args.run, "parasitics")):
            fail(f"{path} is not a SPEF of the sign-off run {args.run}")
        nets = spef_nets(path)
        missing, extra = sorted(routed - nets), sorted(nets - routed)
        if missing or extra:
            fail(f"{path} lacks {len(missing)} routed nets of the database (such as {missing[:3]}) "
                 f"and holds {len(extra)} nets that the database lacks (such as {extra[:3]})")
    if failures:
        stop()

    # tables
    rows = []
    for name in READINGS:
        for row in readings[name]:
            value = row["value"]
            if row["role"] in FILE_ROLES:
                rows.append([name, row["role"], row["corner"], shown(value, args.folder), digest(value)])
            else:
                rows.append([name, row["role"], row["corner"], value, ""])
    rows.append(["layout", "final", "", final_def, digest(final_def)])
    for stage in stages:
        rows.append(["layout", "stage", "", stage, digest(stage)])
    rows.append(["layout", "signoff_run", "", run_def, digest(run_def)])
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["reading", "role", "corner", "file", "sha256"])
        writer.writerows(rows)

    # the kit's own files are shown as one digest a group, the rest one by one
    kit = os.path.abspath(args.kit) + os.sep
    groups = {}
    for row in rows:
        if os.path.abspath(row[3]).startswith(kit):
            groups.setdefault(tuple(row[:3]), []).append(row[3:])
        else:
            groups[tuple(row[:3]) + (row[3],)] = [row[3:]]
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["reading", "role", "corner", "files", "sha256"])
    for key, members in groups.items():
        if len(key) == 4:
            writer.writerow(list(key[:3]) + members[0])
        else:
            joined = "".join(f"{sha}  {path}\n" for path, sha in sorted(members))
            writer.writerow(list(key) + [f"{len(members)} files of the kit", hashlib.sha256(joined.encode()).hexdigest()])


def current(args):
    with open(args.summary) as handle:
        text = handle.read()
    lines, inside = [], False
    for line in text.splitlines():
        if line.startswith("# "):
            inside = line.endswith(SECTION)
            continue
        if inside and line.strip():
            lines.append(line)
    if not lines:
        fail(f"{args.summary} names no inputs, so its tables cannot be tied to a layout")
        stop()
    rows = list(csv.DictReader(io.StringIO("\n".join(lines))))
    final_def = os.path.splitext(args.final)[0] + ".def"
    recorded = {(row.get("reading"), row.get("role")): row.get("sha256") for row in rows}
    for key, path in ((("final", "database"), args.final), (("layout", "final"), final_def)):
        if not recorded.get(key):
            fail(f"{args.summary} has no row {key[0]},{key[1]}")
        elif recorded[key] != digest(path):
            fail(f"{args.summary} was read from another layout than the present {path} "
                 f"({recorded[key][:16]} against {digest(path)[:16]})")
    if failures:
        stop()
    print(f"PASS hold inputs  {args.summary} was read from the present {args.final}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="check and digest the inputs of one level's readings")
    gather.add_argument("--folder", required=True, help="folder of the readings")
    gather.add_argument("--final", required=True, help="final database of the level (.odb, its .def beside it)")
    gather.add_argument("--run", required=True, help="folder of the sign-off run")
    gather.add_argument("--stages", required=True, nargs="+",
                        help="DEF of each stage from the global routes to the last stage")
    gather.add_argument("--out", required=True, help="CSV file of every input and its SHA-256")
    gather.add_argument("--kit", required=True, help="folder of the kit, whose files the summary groups")
    check = commands.add_parser("current", help="check that a summary was read from the present final layout")
    check.add_argument("summary")
    check.add_argument("--final", required=True, help="final database of the level (.odb, its .def beside it)")
    args = parser.parse_args()
    if args.command == "collect":
        collect(args)
    else:
        current(args)


if __name__ == "__main__":
    main()
