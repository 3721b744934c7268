#!/usr/bin/env bash
# Runs each CI step as a make target, goes on after a failure, and ends with
# one summary line. Any failed step fails the run.
set -u
cd "$(dirname "$0")/.."

steps=("$@")
passed=0
failed=0
failures=()
logs=${CI_LOG_DIR:-build/ci}
mkdir -p "$logs"

for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$logs/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$step")
        tail -30 "$logs/$step.log"
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
done

for step in "${failures[@]}"; do
    echo "failed step: $step (log $logs/$step.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
