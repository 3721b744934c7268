# Release 1.3: the 1.333 GHz speed grade, built beside release 1.2.
# Include after eco/causal_mask/causal.mk.
#
# Both levels are built by the released stage scripts in a make of their own,
# with the level variables pointed at the grade's folders, constraints and
# settings: make grade-TARGET runs make TARGET for the grade.

GRADE := 1333
GRADE_SLICE := $(SLICE)_$(GRADE)
GRADE_TOP := $(TOP)_$(GRADE)
GRADE_SLICE_OUT ?= build/$(GRADE_SLICE)
GRADE_TOP_OUT ?= build/$(GRADE_TOP)

# patched copy of rtl/, model/ and tb/: the causal mask, then the grade's own
# patches
GRADE_SRC := $(GRADE_TOP_OUT)/src
GRADE_PATCHES := $(CAUSAL_PATCHES) $(sort $(wildcard grade_$(GRADE)/*.patch))

grade_stamp = $(GRADE_TOP_OUT)/stamps/$(1).sha256

$(GRADE_SRC)/applied: $(call grade_stamp,src)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl model tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	    patch -p1 -F0 -N --no-backup-if-mismatch -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	sha256sum $(GRADE_PATCHES) > $@

$(call grade_stamp,src): $(GRADE_PATCHES) $(CAUSAL_SOURCES)

.PHONY: grade-src
grade-src: $(GRADE_SRC)/applied

# the grade's slice abstract, committed like release 1.1's
GRADE_SLICE_LEF ?= handoff/$(GRADE_SLICE)/$(SLICE).lef
GRADE_SLICE_VIEWS ?= $(GRADE_SLICE_OUT)/views

GRADE_VARS := GRADE_BUILD=1 \
    SLICE_OUT=$(GRADE_SLICE_OUT) SLICE_GRADE=$(GRADE) \
    TOP_OUT=$(GRADE_TOP_OUT) TOP_GRADE=$(GRADE) TOP_LAST=14_timing_eco \
    TOP_RTL="$(addprefix $(GRADE_SRC)/,$(TOP_RTL))" \
    TOP_SLICE_LEF=$(GRADE_SLICE_LEF) \
    TOP_SLICE_LIB=$(GRADE_SLICE_VIEWS)/$(SLICE)_ss.lib \
    TOP_SLICE_LIB_TT=$(GRADE_SLICE_VIEWS)/$(SLICE)_tt.lib \
    TOP_SLICE_LIB_FF=$(GRADE_SLICE_VIEWS)/$(SLICE)_ff.lib

grade-%: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# both levels to their hand-off views and the top's port table, in one make
# of the grade, so that a parallel make never runs two on the same folders
.PHONY: grade-all
grade-all: grade-src
	$(MAKE) --no-print-directory $(GRADE_VARS) slice-export slice-handoff-files top-final top-port-table

# sign-off of both grade levels, the slice first
GRADE_SLICE_RUN := build/signoff/full-$(GRADE_SLICE)
GRADE_TOP_RUN := build/signoff/full-$(GRADE_TOP)

.PHONY: signoff-grade signoff-grade-slice signoff-grade-top grade-checks grade-checks-run
signoff-grade-slice: grade-all
	$(SIGNOFF) run signoff/$(GRADE_SLICE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(GRADE_SLICE_RUN)

signoff-grade-top: signoff-grade-slice
	$(SIGNOFF) run signoff/$(GRADE_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(GRADE_TOP_RUN)

signoff-grade: signoff-grade-top

# the project's own checks on both grade layouts: the same make targets as
# for release 1.1, run in a make of the grade with the check variables
# pointed at its layouts, runs and patched RTL
GRADE_CHECK_VARS := CHECKS_OUT=build/checks-$(GRADE) CHECK_RTL=$(GRADE_SRC)/rtl \
    CHECK_SLICE_DEF=$(GRADE_SLICE_OUT)/final.def CHECK_TOP_DEF=$(GRADE_TOP_OUT)/final.def \
    CHECK_SLICE_LEF=$(GRADE_SLICE_LEF) \
    CHECK_SLICE_SCAN_RECORD=$(GRADE_SLICE_OUT)/reports/scan_chains.txt \
    CHECK_TOP_SCAN_RECORD=$(GRADE_TOP_OUT)/reports/scan_chains.txt \
    FLAT_OUT=build/flat-$(GRADE) FLAT_SLICE_RUN=$(GRADE_SLICE_RUN) FLAT_TOP_RUN=$(GRADE_TOP_RUN) \
    FLAT_VIEWS=$(GRADE_TOP_OUT)/views/flat FLAT_PLACED_DEF=$(GRADE_TOP_OUT)/8_detail_place.def \
    FLAT_SLICE_LEF=$(GRADE_SLICE_LEF) IR_TOP_ESTIMATE=$(GRADE_TOP_OUT)/reports/ir_estimate.txt \
    PIN_TOP_DEF=$(GRADE_TOP_OUT)/final.def \
    IR_CONFIG=signoff/$(GRADE_TOP).toml IR_MOVED=build/ir_registration-$(GRADE) \
    IR_MOVED_RUN=build/signoff/ir-moved-$(GRADE) \
    HOLD_OUT=build/hold_classes-$(GRADE) HOLD_SLICE_RUN=$(GRADE_SLICE_RUN) HOLD_TOP_RUN=$(GRADE_TOP_RUN)
GRADE_CHECKS := checks-slice checks-top checks-levels flat-reports slice-floorplan-check-final \
    top-floorplan-check pin-placement ir-registration ir-margin ir-margin-bad hold-classes hold-limits \
    clock-balance-offset-bad

grade-checks: grade-src
	$(MAKE) --no-print-directory grade-checks-run $(GRADE_VARS) $(GRADE_CHECK_VARS)

grade-checks-run:
	CI_LOG_DIR=build/ci-$(GRADE) checks/ci.sh $(GRADE_CHECKS)
