# Release 1.2: the causal mask option as an ECO on the routed top of
# release 1.1. Include after flow/top.mk.
#
# The patches apply to a copy of rtl/, model/ and tb/ in the build folder, so
# that make still rebuilds release 1.1 from the files as released.

CAUSAL := ragged_transposer_causal
CAUSAL_OUT := build/causal_mask
CAUSAL_SRC := $(CAUSAL_OUT)/src
CAUSAL_PATCHES := eco/causal_mask/rtl.patch eco/causal_mask/model.patch eco/causal_mask/tb.patch
CAUSAL_SOURCES := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*/*.sv))

causal_stamp = $(CAUSAL_OUT)/stamps/$(1).sha256

$(CAUSAL_OUT)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy: any patch that does not apply exactly stops the build
$(CAUSAL_SRC)/applied: $(call causal_stamp,src)
	rm -rf $(CAUSAL_SRC)
	mkdir -p $(CAUSAL_SRC)
	cp -r rtl model tb $(CAUSAL_SRC)/
	for patch in $(CAUSAL_PATCHES); do \
	    patch -p1 -F0 -N --no-backup-if-mismatch -d $(CAUSAL_SRC) < $$patch || exit 1; \
	done
	sha256sum $(CAUSAL_PATCHES) > $@

$(call causal_stamp,src): $(CAUSAL_PATCHES) $(CAUSAL_SOURCES)

.PHONY: causal-src
causal-src: $(CAUSAL_SRC)/applied

# patched top through the released synthesis script: the reference for
# equivalence and the source of the cells that the ECO adds
CAUSAL_NETLIST := $(CAUSAL_OUT)/synth/$(TOP).v
CAUSAL_RTL = $(addprefix $(CAUSAL_SRC)/,$(TOP_RTL))

$(CAUSAL_NETLIST): $(call causal_stamp,synth)
	@mkdir -p $(@D)
	$(call synthesize,$(TOP),$(TOP_SDC),$(@D),$(TOP_SLICE_BOX) $(CAUSAL_RTL))

$(call causal_stamp,synth): $(CAUSAL_SRC)/applied $(TOP_SLICE_BOX) $(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk

.PHONY: causal-synth
causal-synth: $(CAUSAL_NETLIST)

# ECO steps on the routed top of release 1.1, each from the database of the
# step before
CAUSAL_START := $(TOP_OUT)/$(TOP_LAST).odb
CAUSAL_FLOW := eco/causal_mask
CAUSAL_ENV := $(TOP_ENV) TOP_OUT=$(CAUSAL_OUT) CAUSAL_START=$(CAUSAL_START)
CAUSAL_COMMON := $(CAUSAL_FLOW)/common.tcl $(TOP_COMMON)

define causal_step
$(CAUSAL_OUT)/$(1).odb $(CAUSAL_OUT)/$(1).def &: $(call causal_stamp,$(1))
	@mkdir -p $(CAUSAL_OUT)/logs $(CAUSAL_OUT)/reports
	$(CAUSAL_ENV) $$(call layout_stage,$(CAUSAL_FLOW)/$(1).tcl,$(CAUSAL_OUT)/logs/$(1).log)

$(call causal_stamp,$(1)): $(CAUSAL_FLOW)/$(1).tcl $(CAUSAL_COMMON) $(2)
endef

$(eval $(call causal_step,1_netlist,$(CAUSAL_START) $(basename $(CAUSAL_START)).def))
$(eval $(call causal_step,2_place,$(CAUSAL_OUT)/1_netlist.odb $(CAUSAL_OUT)/1_netlist.def))
$(eval $(call causal_step,3_route,$(CAUSAL_OUT)/2_place.odb $(CAUSAL_OUT)/2_place.def))
$(eval $(call causal_step,4_fill,$(CAUSAL_OUT)/3_route.odb $(CAUSAL_OUT)/3_route.def flow/scan_order.tcl))

# final database: the last ECO step
CAUSAL_LAST ?= 4_fill
$(CAUSAL_OUT)/final.odb $(CAUSAL_OUT)/final.def &: $(CAUSAL_OUT)/$(CAUSAL_LAST).odb $(CAUSAL_OUT)/$(CAUSAL_LAST).def
	cp $(CAUSAL_OUT)/$(CAUSAL_LAST).odb $(CAUSAL_OUT)/final.odb
	cp $(CAUSAL_OUT)/$(CAUSAL_LAST).def $(CAUSAL_OUT)/final.def

$(CAUSAL_OUT)/final.gds: $(call causal_stamp,gds)
	@mkdir -p $(CAUSAL_OUT)/logs
	klayout -zz -r $(TOP_FLOW)/stream_gds.py -rd input=$(CAUSAL_OUT)/final.def -rd output=$@ \
	    -rd slice_lef=$(TOP_SLICE_LEF) -rd slice_gds=$(SLICE_OUT)/final.gds \
	    > $(CAUSAL_OUT)/logs/gds.log 2>&1 || { tail -20 $(CAUSAL_OUT)/logs/gds.log; exit 1; }

$(call causal_stamp,gds): $(TOP_FLOW)/stream_gds.py $(CAUSAL_OUT)/final.def $(TOP_SLICE_LEF) $(SLICE_OUT)/final.gds

# hand-off views and timing of the ECO'd top, by the top's own scripts
CAUSAL_VIEWS := $(CAUSAL_OUT)/views
CAUSAL_VIEW_FILES := $(addprefix $(CAUSAL_VIEWS)/$(TOP),.lef .v .sdc) \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(CAUSAL_VIEWS)/$(TOP)_$(corner).lib $(CAUSAL_VIEWS)/$(TOP)_$(corner).spef)

$(CAUSAL_VIEWS)/$(TOP).lef $(CAUSAL_VIEWS)/$(TOP).v $(CAUSAL_VIEWS)/$(TOP).sdc &: $(call causal_stamp,views)
	@mkdir -p $(CAUSAL_OUT)/logs
	$(CAUSAL_ENV) $(call layout_stage,$(TOP_FLOW)/views.tcl,$(CAUSAL_OUT)/logs/views.log)

$(call causal_stamp,views): $(TOP_FLOW)/views.tcl $(TOP_COMMON) $(CAUSAL_OUT)/final.def $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)

$(CAUSAL_VIEWS)/$(TOP)_%.lib $(CAUSAL_VIEWS)/$(TOP)_%.spef: $(call causal_stamp,view_corner) $(CAUSAL_OUT)/final.def
	@mkdir -p $(CAUSAL_OUT)/logs
	VIEW_CORNER=$* $(CAUSAL_ENV) TOP_SDC=$(TOP_VIEW_SDC) \
	    $(call layout_stage,$(TOP_FLOW)/view_corner.tcl,$(CAUSAL_OUT)/logs/views_$*.log)

$(call causal_stamp,view_corner): $(TOP_FLOW)/view_corner.tcl $(TOP_COMMON) $(CAUSAL_OUT)/final.def \
    $(TOP_VIEW_SDC) $(TOP_CONSTRAINTS) $(TOP_SLICE_CORNERS)

$(CAUSAL_VIEWS)/$(TOP)_ports.csv: $(CAUSAL_OUT)/final.def $(TOP_FLOW)/port_table.py
	@mkdir -p $(@D)
	python3 -B $(TOP_FLOW)/port_table.py $< $@

$(CAUSAL_OUT)/reports/routed_%.txt: $(call causal_stamp,routed_%)
	@mkdir -p $(CAUSAL_OUT)/logs
	$(CAUSAL_ENV) TOP_SDC=constraints/$(TOP)/$*.sdc TOP_MODE=$* \
	    $(call layout_report,$(TOP_FLOW)/routed_timing.tcl,$(CAUSAL_OUT)/logs/routed_$*.log)

$(call causal_stamp,routed_func) $(call causal_stamp,routed_shift): \
    $(TOP_FLOW)/routed_timing.tcl $(TOP_COMMON) $(CAUSAL_OUT)/final.def $(TOP_TIMED)

.PHONY: causal-final causal-views causal-routed-timing
causal-final: $(CAUSAL_OUT)/final.def $(CAUSAL_OUT)/final.gds causal-views
causal-views: $(CAUSAL_VIEW_FILES) $(CAUSAL_VIEWS)/$(TOP)_ports.csv
causal-routed-timing: $(CAUSAL_OUT)/reports/routed_func.txt $(CAUSAL_OUT)/reports/routed_shift.txt

# sign-off of the ECO'd top, then the project's own checks on it: the same
# make targets as for the top, pointed at the ECO's layout, its scan chain
# record, the patched RTL and its own sign-off run
CAUSAL_RUN := build/signoff/full-$(CAUSAL)

.PHONY: signoff-causal causal-checks causal-handoff-files
signoff-causal: signoff-slice causal-src $(CAUSAL_NETLIST) causal-final
	$(SIGNOFF) run signoff/$(CAUSAL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(CAUSAL_RUN)

CAUSAL_CHECK_VARS := CHECKS_OUT=build/checks-causal CHECK_RTL=$(CAUSAL_SRC)/rtl \
    CHECK_SLICE_DEF=$(SLICE_OUT)/final.def CHECK_TOP_DEF=$(CAUSAL_OUT)/final.def \
    CHECK_TOP_SCAN_RECORD=$(CAUSAL_OUT)/reports/scan_chains.txt \
    FLAT_OUT=build/flat-causal FLAT_SLICE_RUN=build/signoff/full-$(SLICE) FLAT_TOP_RUN=$(CAUSAL_RUN) \
    FLAT_VIEWS=$(CAUSAL_VIEWS)/flat PIN_TOP_DEF=$(CAUSAL_OUT)/final.def \
    IR_CONFIG=signoff/$(CAUSAL).toml IR_MOVED=build/ir_registration-causal IR_MOVED_RUN=build/signoff/ir-moved-causal \
    HOLD_OUT=build/hold_classes-causal
CAUSAL_CHECKS := checks-top four-state descriptor-latency checks-levels flat-reports pin-placement \
    ir-registration hold-classes-causal hold-limits-causal

# variables given on make's command line reach every step that checks/ci.sh runs
causal-checks:
	$(MAKE) --no-print-directory causal-checks-run $(CAUSAL_CHECK_VARS)

.PHONY: causal-checks-run
causal-checks-run:
	CI_LOG_DIR=build/ci-causal checks/ci.sh $(CAUSAL_CHECKS)

# hold tables of the ECO'd top: before repair and on the global routes of
# release 1.1, whose stages the ECO continues, and at the ECO's sign-off
CAUSAL_STEPS := 1_netlist 2_place 3_route 4_fill
.PHONY: hold-classes-causal hold-limits-causal
hold-classes-causal:
	$(call hold_level,top,$(TOP_ENV),$(TOP_SDC),$(TOP_OUT)/10_clock_tree.odb,$(TOP_OUT)/11_global_route.odb,$(CAUSAL_OUT)/final.odb,$(CAUSAL_RUN),\
	    $(TOP_OUT)/11_global_route.def $(TOP_OUT)/12_detail_route.def $(TOP_OUT)/$(TOP_LAST).def \
	    $(addprefix $(CAUSAL_OUT)/,$(addsuffix .def,$(CAUSAL_STEPS))))
	@cat $(HOLD_OUT)/top/summary.txt

hold-limits-causal:
	$(hold_inputs) current $(HOLD_OUT)/top/summary.txt --final $(CAUSAL_OUT)/final.odb
	python3 -B checks/hold_limits.py $(HOLD_OUT)/top/summary.txt $(HOLD_LIMIT_TOP)

# picture of the ECO's cells at the south end of the west column
.PHONY: causal-image
causal-image: $(CAUSAL_OUT)/final.def
	@mkdir -p $(CAUSAL_OUT)/logs $(CAUSAL_OUT)/reports
	$(TOP_ENV) TOP_OUT=$(CAUSAL_OUT) TOP_PICTURE_DEF=$< TOP_PICTURE=$(abspath $(CAUSAL_OUT)/reports/eco.png) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init $(CAUSAL_FLOW)/picture.tcl \
	    > $(CAUSAL_OUT)/logs/picture.log 2>&1 || { tail -5 $(CAUSAL_OUT)/logs/picture.log; exit 1; }
	convert $(CAUSAL_OUT)/reports/eco.png -resize 400x -colors 48 doc/images/$(CAUSAL)_eco.png

# the bench patch again, after a change of the released bench moves its
# context: the same added lines, applied without fuzz, with new line numbers
CAUSAL_TB := tb/top/ragged_transposer_tb.sv
.PHONY: causal-tb-patch
causal-tb-patch:
	rm -rf $(CAUSAL_OUT)/tb_patch
	mkdir -p $(CAUSAL_OUT)/tb_patch/a/$(dir $(CAUSAL_TB)) $(CAUSAL_OUT)/tb_patch/b/$(dir $(CAUSAL_TB))
	cp $(CAUSAL_TB) $(CAUSAL_OUT)/tb_patch/a/$(CAUSAL_TB)
	cp $(CAUSAL_TB) $(CAUSAL_OUT)/tb_patch/b/$(CAUSAL_TB)
	patch -p1 -F0 -N --no-backup-if-mismatch -d $(CAUSAL_OUT)/tb_patch/b < eco/causal_mask/tb.patch
	cd $(CAUSAL_OUT)/tb_patch && { diff -u --label a/$(CAUSAL_TB) --label b/$(CAUSAL_TB) a/$(CAUSAL_TB) b/$(CAUSAL_TB) > tb.patch; test $$? -eq 1; }
	mv $(CAUSAL_OUT)/tb_patch/tb.patch eco/causal_mask/tb.patch
