# ragged_transposer and its slice, transposer_slice
#
#   make            hand-off views of both levels
#   make test       the CI checks (see README)
#   make signoff    every level from a clean checkout to GDS, then sign-off

THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include checks/checks.mk
-include checks/flat.mk

.PHONY: all test signoff signoff-slice signoff-top function-% mutants-%

all: slice-export top-final

# function checks of one level: specification lock, design file, testbench,
# and coverage from RTL freeze on
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/function-$*

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(THREADS) --out build/signoff/mutants-$*

# continuous integration
CI_STEPS := function-transposer_slice function-ragged_transposer \
    mutants-transposer_slice mutants-ragged_transposer \
    slice-gpl slice-equiv slice-early slice-floorplan-check slice-floorplan-check-bad \
    slice-views top-gpl top-early top-floorplan-check top-floorplan-check-bad \
    checks-slice checks-bad

test:
	checks/ci.sh $(CI_STEPS)

# whole sign-off of each level, the slice first, then the project's own checks
signoff-slice: slice-export
	$(SIGNOFF) run signoff/transposer_slice.toml -j $(SIGNOFF_JOBS) --out build/signoff/full-transposer_slice

signoff-top: signoff-slice all
	$(SIGNOFF) run signoff/ragged_transposer.toml -j $(SIGNOFF_JOBS) --out build/signoff/full-ragged_transposer

# the project's own checks on the final layouts and both levels' runs
FINAL_CHECKS := CHECK_SLICE_DEF=build/transposer_slice/final.def \
    CHECK_TOP_DEF=build/ragged_transposer/final.def \
    FLAT_SLICE_RUN=build/signoff/full-transposer_slice FLAT_TOP_RUN=build/signoff/full-ragged_transposer

signoff: signoff-slice signoff-top
	$(FINAL_CHECKS) checks/ci.sh checks-slice checks-top checks-bad checks-levels checks-levels-bad
