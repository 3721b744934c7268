#!/usr/bin/env bash
# The installed tools that the build and the checks call. None of them comes
# from a package registry, so a missing one stops the run here.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status
