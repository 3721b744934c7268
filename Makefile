# ragged_transposer and its slice, transposer_slice
#
#   make            hand-off views of both levels
#   make test       the CI checks (see README)
#   make signoff    every level from a clean checkout to GDS, then sign-off

THREADS ?= 8
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv from a whole run
SIGNOFF_RECORD ?=

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include checks/checks.mk
-include checks/flat.mk
include checks/pins.mk
include checks/hold.mk
include eco/causal_mask/causal.mk
include grade_1333/grade.mk
include checks/draws.mk

.PHONY: all test signoff signoff-slice signoff-top function-% mutants-% handoff handoff-slice handoff-top slice-handoff-files \
    top-handoff-files ir-registration ir-registration-bad

all: slice-export slice-handoff-files top-final top-port-table causal-final grade-all

# hand-off files committed under handoff/, rewritten from the build
slice-handoff-files: $(SLICE_VIEWS)/$(SLICE).lef $(SLICE_PIN_TABLE) $(SLICE_BUDGET_TABLE)
top-handoff-files: $(TOP_PORT_TABLE)
# A speed grade keeps the slice's pins of release 1.1, so its pin table is
# compared with that one, and its abstract, budgets and top ports are its own.
HANDOFF_SLICE := handoff/$(SLICE)$(if $(SLICE_GRADE),_$(SLICE_GRADE))
HANDOFF_TOP := handoff/$(TOP)$(if $(TOP_GRADE),_$(TOP_GRADE))
handoff: handoff-slice handoff-top
handoff-slice: slice-handoff-files
	@mkdir -p $(HANDOFF_SLICE)
	cp $(SLICE_VIEWS)/$(SLICE).lef $(SLICE_BUDGET_TABLE) $(HANDOFF_SLICE)/
	$(if $(SLICE_GRADE),cmp $(SLICE_PIN_TABLE) handoff/$(SLICE)/$(SLICE)_pins.csv,cp $(SLICE_PIN_TABLE) handoff/$(SLICE)/)
handoff-top: top-handoff-files
	@mkdir -p $(HANDOFF_TOP)
	cp $(TOP_PORT_TABLE) $(HANDOFF_TOP)/

# function checks of one level: specification lock, design file, testbench,
# and coverage from RTL freeze on
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage --out build/signoff/function-$*

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(THREADS) --out build/signoff/mutants-$*

# the causal mask configuration reads the patched copy of the RTL and bench
function-$(CAUSAL) mutants-$(CAUSAL): causal-src
function-$(GRADE_TOP) mutants-$(GRADE_TOP): grade-src

# continuous integration
CI_STEPS := function-transposer_slice function-ragged_transposer function-$(CAUSAL) \
    mutants-transposer_slice mutants-ragged_transposer mutants-$(CAUSAL) \
    slice-gpl slice-equiv slice-early slice-floorplan-check slice-floorplan-check-bad \
    slice-views top-gpl top-early top-floorplan-check top-floorplan-check-bad pin-placement pin-placement-bad \
    ir-registration-bad slice-budget-table-bad hold-loss-bad hold-limits-bad \
    checks-slice checks-bad \
    function-$(GRADE_SLICE) function-$(GRADE_TOP) grade-slice-gpl grade-slice-equiv grade-slice-early \
    grade-slice-floorplan-check ir-margin-bad mutant-draws-bad

test:
	checks/ci.sh $(CI_STEPS)

# whole sign-off of each level, the slice first, then the project's own checks
signoff-slice: slice-export slice-handoff-files
	$(SIGNOFF) run signoff/transposer_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/full-transposer_slice

signoff-top: signoff-slice all top-handoff-files
	$(SIGNOFF) run signoff/ragged_transposer.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/full-ragged_transposer

# the top's static drop with its bump map moved to the registration farthest
# from the assumed one, 25 um in x and y
IR_MOVED ?= build/ir_registration
IR_MOVED_SHIFT := 25 25
IR_CONFIG ?= signoff/$(TOP).toml
IR_MOVED_RUN ?= build/signoff/ir-moved
ir_registration = python3 -B checks/ir_registration.py --assumed $(TOP_OUT)/reports/power_sources.toml

ir-registration: $(TOP_OUT)/reports/power_sources.toml $(TOP_OUT)/final.def
	@mkdir -p $(IR_MOVED)
	$(TOP_ENV) TOP_BUMP_SHIFT="$(IR_MOVED_SHIFT)" TOP_POWER_SOURCES=$(IR_MOVED)/power_sources.toml \
	    $(call layout_report,$(TOP_FLOW)/power_sources.tcl,$(IR_MOVED)/power_sources.log)
	$(ir_registration) --config $(IR_CONFIG) --moved $(IR_MOVED)/power_sources.toml --out $(IR_MOVED)/$(notdir $(IR_CONFIG))
	$(SIGNOFF) run $(IR_MOVED)/$(notdir $(IR_CONFIG)) --only ir -j $(SIGNOFF_JOBS) --out $(IR_MOVED_RUN)

# a configuration whose feed points are not the assumed registration's
ir-registration-bad: $(TOP_OUT)/reports/power_sources.toml
	@mkdir -p $(IR_MOVED)/bad
	python3 -B tests/cases/ir_registration/move_point.py signoff/$(TOP).toml $(IR_MOVED)/bad/$(TOP).toml
	if $(ir_registration) --config $(IR_MOVED)/bad/$(TOP).toml --moved $(TOP_OUT)/reports/power_sources.toml \
	    --out $(IR_MOVED)/bad/moved.toml > $(IR_MOVED)/bad/check.log 2>&1; \
	    then echo "registration check passed a configuration with a moved feed point"; exit 1; fi
	cat $(IR_MOVED)/bad/check.log

# the project's own checks on the final layouts and both levels' runs
FINAL_CHECKS := CHECK_SLICE_DEF=build/transposer_slice/final.def \
    CHECK_TOP_DEF=build/ragged_transposer/final.def \
    FLAT_SLICE_RUN=build/signoff/full-transposer_slice FLAT_TOP_RUN=build/signoff/full-ragged_transposer \
    PIN_TOP_DEF=build/ragged_transposer/final.def

signoff: signoff-slice signoff-top signoff-causal signoff-grade
	$(FINAL_CHECKS) checks/ci.sh checks-slice checks-top checks-bad checks-levels flat-reports checks-levels-bad \
	    slice-floorplan-check-final pin-placement pin-placement-bad ir-registration ir-registration-bad \
	    hold-classes hold-limits hold-loss-bad hold-limits-bad causal-checks grade-checks
