# ragged_transposer and its slice, transposer_slice
#
#   make            hand-off views of both levels
#   make test       the CI checks (see README)
#   make signoff    every level from a clean checkout to GDS, then sign-off

THREADS ?= 8
SIGNOFF ?= signoff
LEVELS := transposer_slice ragged_transposer

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/slice.mk
-include flow/top.mk
include checks/checks.mk

.PHONY: all test signoff function-% early-% mutants-%

all: slice-export

# function checks of one level: specification lock, design file, testbench
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out build/signoff/function-$*

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(THREADS) --out build/signoff/mutants-$*

CI_STEPS := function-transposer_slice function-ragged_transposer \
    mutants-transposer_slice slice-gpl slice-equiv slice-early slice-floorplan-check slice-floorplan-check-bad

test:
	checks/ci.sh $(CI_STEPS)
