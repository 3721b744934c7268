#!/usr/bin/env bash
# Applies a fault patch to a copy of the sources, builds the level's bench on
# it and runs one run, which must fail: the script passes only if the run
# prints BENCH FAIL and no BENCH PASS.
set -euo pipefail
design=$1
patch=$2
run=$3
out=$4

rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl model tb "$out/src/"
patch -p1 -F0 -N --no-backup-if-mismatch -d "$out/src" < "$patch" > "$out/patch.log"

read -r top files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["top"], " ".join(design["files"] + design["bench"]["files"]))
' "designs/$design.json")

(cd "$out/src" && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module "$top" --Mdir ../obj -o bench \
    $files) > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "designs/$design.json")
"$out/obj/bench" "+test=$run" "+period_ns=$period" > "$out/run.log" 2>&1 || true
grep -m3 'BENCH FAIL' "$out/run.log" || { echo "$patch: +test=$run did not fail"; tail -5 "$out/run.log"; exit 1; }
if grep -q '^BENCH PASS' "$out/run.log"; then
    echo "$patch: +test=$run passed"
    exit 1
fi
