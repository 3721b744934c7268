#!/usr/bin/env python3
"""Tables of the mutant draws: counts per level and seed, and every mutant
that survived a draw of the released bench with its answer.

    mutant_draws.py counts DRAWS [LEVELS [SEEDS]]
    mutant_draws.py survivors BEFORE AFTER ANSWERS [LEVELS [SEEDS]]

DRAWS, BEFORE and AFTER are folders of draws as make mutant-draws writes
them (LEVEL-SEED/mutants/mutants.csv and LEVEL-SEED.log). LEVELS and SEEDS
are lists with commas, by default both levels and the seventeen draws. A survivor of
BEFORE is answered by the run that catches the same mutant in AFTER, or by
a row of ANSWERS whose pattern matches it. The script fails on a missing or
unread draw, a draw whose mutants differ between BEFORE and AFTER, and a
survivor with no answer.
"""

import csv
import re
import sys
from pathlib import Path

LEVELS = ["transposer_slice", "ragged_transposer_causal"]
SEEDS = ["default"] + [str(seed) for seed in range(2, 18)]
VERDICTS = {"caught", "equivalent", "set aside", "survived"}


def fail(message):
    print(f"mutant_draws: {message}", file=sys.stderr)
    sys.exit(1)


def place(change):
    # the patched copy lives in the build folder, so keep the path from rtl/ on
    return re.sub(r"^\S*?(rtl/)", r"\1", change)


def read_draw(folder, level, seed):
    table = Path(folder) / f"{level}-{seed}" / "mutants" / "mutants.csv"
    log = Path(folder) / f"{level}-{seed}.log"
    if not table.is_file():
        fail(f"no table {table}")
    if not log.is_file() or not re.search(r"^(PASS|FAIL) +mutants", log.read_text(), re.M):
        fail(f"no verdict of the mutants check in {log}")
    rows = {}
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["verdict"] not in VERDICTS:
                fail(f"{table}: unknown verdict {row['verdict']!r}")
            rows[int(row["number"]), row["draw"]] = dict(row, change=place(row["change"]))
    if not rows:
        fail(f"{table} is empty")
    return rows


def counts(folder, levels, seeds):
    print("================================  =======  ======  ======  =========  ==========  =========")
    print("Level                             Seed     Drawn   Caught  Proved     Set aside   Surviving")
    print("================================  =======  ======  ======  =========  ==========  =========")
    for level in levels:
        total = dict.fromkeys(["drawn", "caught", "equivalent", "set aside", "survived"], 0)
        for seed in seeds:
            rows = read_draw(folder, level, seed).values()
            line = {"drawn": len(rows)}
            for verdict in VERDICTS:
                line[verdict] = sum(1 for row in rows if row["verdict"] == verdict)
            for key in total:
                total[key] += line[key]
            print(f"``{level}``".ljust(34) + seed.ljust(9) + str(line["drawn"]).ljust(8) +
                  str(line["caught"]).ljust(8) + str(line["equivalent"]).ljust(11) +
                  str(line["set aside"]).ljust(12) + str(line["survived"]))
        print(f"``{level}``".ljust(34) + "all".ljust(9) + str(total["drawn"]).ljust(8) +
              str(total["caught"]).ljust(8) + str(total["equivalent"]).ljust(11) +
              str(total["set aside"]).ljust(12) + str(total["survived"]))
    print("================================  =======  ======  ======  =========  ==========  =========")


def matches_pattern(text, pattern):
    # only * is a wildcard, since the changes are full of brackets
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text, re.S) is not None


def read_answers(path):
    answers = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if set(row) != {"level", "pattern", "answer"} or not all(row.values()):
                fail(f"{path}: unreadable row {row}")
            answers.append(row)
    return answers


def survivors(before, after, answers_path, levels, seeds):
    answers = read_answers(answers_path)
    used = set()
    merged = {}
    for level in levels:
        for seed in seeds:
            old = read_draw(before, level, seed)
            new = read_draw(after, level, seed)
            if {key: row["change"] for key, row in old.items()} != {key: row["change"] for key, row in new.items()}:
                fail(f"{level} seed {seed}: the draw differs between {before} and {after}")
            for key, row in old.items():
                if row["verdict"] != "survived":
                    continue
                later = new[key]
                if later["verdict"] == "caught":
                    answer = f"caught by ``{later['run'].replace('test=', '+test=')}``"
                else:
                    matches = [index for index, entry in enumerate(answers)
                               if matches_pattern(level, entry["level"])
                               and matches_pattern(row["change"], entry["pattern"])]
                    if len(matches) != 1:
                        fail(f"{level} seed {seed} mutant {key[0]}: {len(matches)} answers for {row['change']}")
                    used.add(matches[0])
                    answer = f"reason {matches[0] + 1}"
                entry = merged.setdefault((level, row["change"]), {"draws": [], "answers": set()})
                entry["draws"].append(f"{seed}/{key[0]}")
                entry["answers"].add(answer)
    for index, entry in enumerate(answers):
        if index not in used:
            fail(f"answer row {index + 2} matches no survivor: {entry['pattern']}")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 14 12 44 30")
    print()
    print("   * - Level")
    print("     - Draws (seed/mutant)")
    print("     - Place and change")
    print("     - Answer")
    for (level, change), entry in sorted(merged.items()):
        if len(entry["answers"]) != 1:
            fail(f"{change}: different answers in different draws: {entry['answers']}")
        print(f"   * - ``{level}``")
        print(f"     - {', '.join(entry['draws'])}")
        print(f"     - {rst_literal(change)}")
        print(f"     - {entry['answers'].pop()}")
    print()
    print("The reasons, each for every survivor that names it:")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 8 92")
    print()
    print("   * - Reason")
    print("     - Why no input sequence within the specification shows the mutant")
    for index, entry in enumerate(answers):
        print(f"   * - {index + 1}")
        print(f"     - {entry['answer']}")


def rst_literal(text):
    # place as a literal, then the change as the command words it
    where, _, what = text.partition(": ")
    what = what.replace("*", "\\*").replace("`", "'")
    return f"``{where}``: {what}"


def main():
    args = sys.argv[1:]
    fixed = {"counts": 2, "survivors": 4}.get(args[0] if args else "", 0)
    if not fixed or not fixed <= len(args) <= fixed + 2:
        fail("usage: mutant_draws.py counts DRAWS | survivors BEFORE AFTER ANSWERS, then LEVELS and SEEDS")
    levels = args[fixed].split(",") if len(args) > fixed else LEVELS
    seeds = args[fixed + 1].split(",") if len(args) > fixed + 1 else SEEDS
    if args[0] == "counts":
        counts(args[1], levels, seeds)
    else:
        survivors(*args[1:4], levels, seeds)


if __name__ == "__main__":
    main()
