# Include after tools/tools.mk and flow/slice.mk.
#
# Every step depends on a stamp that holds the SHA-256 sums of its inputs, and
# is redone when the content of its inputs changes, not their dates.

TOP := ragged_transposer
TOP_OUT := build/$(TOP)
TOP_FLOW := flow/top
THREADS ?= 8

TOP_RTL ?= rtl/common/clock_gate.sv rtl/common/reset_synchronizer.sv $(sort $(wildcard rtl/top/*.sv))
# a speed grade has constraint files of its own (MODE_1333.sdc) and a
# settings file read after the settings (flow/top/grade_1333.tcl)
TOP_GRADE ?=
top_sdc = constraints/$(TOP)/$(1)$(if $(TOP_GRADE),_$(TOP_GRADE)).sdc
TOP_SDC := $(call top_sdc,func)
# the layout reads every constraint file but those of the timing views, and the
# released top leaves out every grade's files
TOP_VIEW_SDC := $(call top_sdc,views)
TOP_GRADED := $(wildcard constraints/$(TOP)/*_[0-9][0-9][0-9][0-9].sdc)
TOP_CONSTRAINTS := $(filter-out constraints/$(TOP)/views%,$(sort $(if $(TOP_GRADE),$(wildcard constraints/$(TOP)/*.sdc),\
    $(filter-out $(TOP_GRADED),$(wildcard constraints/$(TOP)/*.sdc)))))
TOP_NETLIST := $(TOP_OUT)/synth/$(TOP).v

# the slice as the top sees it: its committed abstract and its slow-corner
# timing view, and from the clock tree on its typical and fast views too
TOP_SLICE_LEF ?= handoff/$(SLICE)/$(SLICE).lef
TOP_SLICE_LIB ?= $(SLICE_OUT)/views/$(SLICE)_ss.lib
TOP_SLICE_LIB_TT ?= $(SLICE_OUT)/views/$(SLICE)_tt.lib
TOP_SLICE_LIB_FF ?= $(SLICE_OUT)/views/$(SLICE)_ff.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_SLICE_CORNERS := $(TOP_SLICE_VIEWS) $(TOP_SLICE_LIB_TT) $(TOP_SLICE_LIB_FF)

TOP_ENV := TOP_OUT=$(TOP_OUT) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_THREADS=$(THREADS) \
    TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
    TOP_SLICE_LIB_TT=$(TOP_SLICE_LIB_TT) TOP_SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) LAYOUT_SETTINGS=tools/top_layout.tcl \
    TOP_GRADE=$(TOP_GRADE)
TOP_COMMON := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/checks.tcl tools/tools.mk tools/layout_stage.tcl tools/top_layout.tcl \
    $(if $(TOP_GRADE),$(TOP_FLOW)/grade_$(TOP_GRADE).tcl)

top_stamp = $(TOP_OUT)/stamps/$(1).sha256

$(TOP_OUT)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# synthesis
# The slice is kept as a black box: its ports are taken from the slice RTL.
TOP_SLICE_BOX := $(TOP_OUT)/synth/$(SLICE)_box.sv

$(TOP_SLICE_BOX): rtl/slice/$(SLICE).sv
	@mkdir -p $(@D)
	{ echo '(* blackbox *)'; \
	  awk '/^module $(SLICE)/ { keep = 1 } keep { print } keep && /^\);/ { exit }' $<; \
	  echo endmodule; } > $@

$(TOP_NETLIST): $(call top_stamp,synth)
	@mkdir -p $(@D)
	$(call synthesize,$(TOP),$(TOP_SDC),$(@D),$(TOP_SLICE_BOX) $(TOP_RTL))

$(call top_stamp,synth): $(TOP_SLICE_BOX) $(TOP_RTL) $(TOP_CONSTRAINTS) tools/synth.tcl tools/tools.mk

# layout stages: each reads the database of the stage before
define top_stage
$(TOP_OUT)/$(1).odb $(TOP_OUT)/$(1).def &: $(call top_stamp,$(1))
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) $$(call layout_stage,$(TOP_FLOW)/$(1).tcl,$(TOP_OUT)/logs/$(1).log)

$(call top_stamp,$(1)): $(TOP_FLOW)/$(1).tcl $(TOP_COMMON) $(2)
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST) $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)))
$(eval $(call top_stage,2_taps,$(TOP_OUT)/1_floorplan.def))
$(eval $(call top_stage,3_power_grid,$(TOP_OUT)/2_taps.def))
$(eval $(call top_stage,4_port_buffers,$(TOP_OUT)/3_power_grid.def $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)))
$(eval $(call top_stage,5_scan_swap,$(TOP_OUT)/4_port_buffers.def))
$(eval $(call top_stage,6_global_place,$(TOP_OUT)/5_scan_swap.def $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)))
$(eval $(call top_stage,7_scan_stitch,$(TOP_OUT)/6_global_place.def $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)))
$(eval $(call top_stage,8_detail_place,$(TOP_OUT)/7_scan_stitch.def $(TOP_FLOW)/nets.tcl $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)))

# clock tree, routing and fill, at the slow and fast corners; the slice's
# abstract and views are frozen before detailed routing starts
TOP_TIMED := $(TOP_CONSTRAINTS) $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/reports.tcl $(TOP_FLOW)/nets.tcl $(TOP_SLICE_CORNERS) \
    flow/scan_order.tcl flow/hold_repair.tcl flow/early_clock.tcl $(TOP_FLOW)/port_hold.tcl
$(eval $(call top_stage,10_clock_tree,$(TOP_OUT)/8_detail_place.def $(TOP_TIMED)))
$(eval $(call top_stage,11_global_route,$(TOP_OUT)/10_clock_tree.def $(TOP_TIMED)))
$(eval $(call top_stage,12_detail_route,$(TOP_OUT)/11_global_route.def $(TOP_TIMED)))
$(eval $(call top_stage,13_fill,$(TOP_OUT)/12_detail_route.def))
$(eval $(call top_stage,14_timing_eco,$(TOP_OUT)/13_fill.def $(TOP_TIMED) $(TOP_FLOW)/slice_clock_eco.tcl))

# final database: the last stage, or the last ECO on it
TOP_LAST ?= 13_fill
$(TOP_OUT)/final.odb $(TOP_OUT)/final.def &: $(TOP_OUT)/$(TOP_LAST).def
	cp $(TOP_OUT)/$(TOP_LAST).odb $(TOP_OUT)/final.odb
	cp $(TOP_OUT)/$(TOP_LAST).def $(TOP_OUT)/final.def

# GDS: the kit's cells as instances, and the slice from its own GDS
$(TOP_OUT)/final.gds: $(call top_stamp,gds)
	@mkdir -p $(TOP_OUT)/logs
	klayout -zz -r $(TOP_FLOW)/stream_gds.py -rd input=$(TOP_OUT)/final.def -rd output=$@ \
	    -rd slice_lef=$(TOP_SLICE_LEF) -rd slice_gds=$(SLICE_OUT)/final.gds \
	    > $(TOP_OUT)/logs/gds.log 2>&1 || { tail -20 $(TOP_OUT)/logs/gds.log; exit 1; }

$(call top_stamp,gds): $(TOP_FLOW)/stream_gds.py $(TOP_OUT)/final.def $(TOP_SLICE_LEF) $(SLICE_OUT)/final.gds

# hand-off views
# Their stamps stay in the views folder, so that writing the views touches no
# file of the layout.
TOP_VIEWS := $(TOP_OUT)/views
TOP_VIEW_CORNERS := ss tt ff
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/$(TOP),.lef .v .sdc) \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner).spef)

top_view_stamp = $(TOP_VIEWS)/stamps/$(1).sha256

$(TOP_VIEWS)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).v $(TOP_VIEWS)/$(TOP).sdc &: $(call top_view_stamp,views)
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) $(call layout_stage,$(TOP_FLOW)/views.tcl,$(TOP_OUT)/logs/views.log)

$(call top_view_stamp,views): $(TOP_FLOW)/views.tcl $(TOP_COMMON) $(TOP_OUT)/final.def $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)

# one corner a session, each with the slices' view of that corner
$(TOP_VIEWS)/$(TOP)_%.lib $(TOP_VIEWS)/$(TOP)_%.spef: $(call top_view_stamp,view_corner) $(TOP_OUT)/final.def
	@mkdir -p $(TOP_OUT)/logs
	VIEW_CORNER=$* $(TOP_ENV) TOP_SDC=$(TOP_VIEW_SDC) \
	    $(call layout_stage,$(TOP_FLOW)/view_corner.tcl,$(TOP_OUT)/logs/views_$*.log)

$(call top_view_stamp,view_corner): $(TOP_FLOW)/view_corner.tcl $(TOP_COMMON) $(TOP_OUT)/final.def \
    $(TOP_VIEW_SDC) $(TOP_CONSTRAINTS) $(TOP_SLICE_CORNERS)

# timing of the routed top on extracted wires, at every corner, in each mode
$(TOP_OUT)/reports/routed_%.txt: $(call top_stamp,routed_%)
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) TOP_SDC=$(call top_sdc,$*) TOP_MODE=$* \
	    $(call layout_report,$(TOP_FLOW)/routed_timing.tcl,$(TOP_OUT)/logs/routed_$*.log)

$(call top_stamp,routed_func) $(call top_stamp,routed_shift): \
    $(TOP_FLOW)/routed_timing.tcl $(TOP_COMMON) $(TOP_OUT)/final.def $(TOP_TIMED)

# placed timing at the slow corner, in each mode
$(TOP_OUT)/reports/placed_%.txt: $(call top_stamp,9_timing_%)
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) TOP_SDC=$(call top_sdc,$*) TOP_MODE=$* \
	    $(call layout_report,$(TOP_FLOW)/9_timing.tcl,$(TOP_OUT)/logs/9_timing_$*.log)
	@cat $@

$(call top_stamp,9_timing_func) $(call top_stamp,9_timing_shift): \
    $(TOP_FLOW)/9_timing.tcl $(TOP_COMMON) $(TOP_OUT)/8_detail_place.def $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)

# the top's share of each crossing on the placed top, for the slice budgets
$(TOP_OUT)/reports/placed_crossing_share.txt: $(call top_stamp,crossing_share)
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) $(call layout_report,$(TOP_FLOW)/crossing_share.tcl,$(TOP_OUT)/logs/crossing_share.log)

$(call top_stamp,crossing_share): $(TOP_FLOW)/crossing_share.tcl $(TOP_COMMON) $(TOP_OUT)/8_detail_place.def \
    $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)

# worst setup slack of each path group at SS: placed with an ideal clock, and
# routed on the parasitics of the top's sign-off run
GROUPS_TOP_RUN ?= build/signoff/full-$(TOP)$(if $(TOP_GRADE),_$(TOP_GRADE))
top-groups: $(TOP_OUT)/8_detail_place.def
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) GROUP_LEVEL=top GROUP_DB=$(TOP_OUT)/8_detail_place.odb GROUP_REPORT=$(TOP_OUT)/reports/placed_groups.txt \
	    $(call layout_report,flow/path_groups.tcl,$(TOP_OUT)/logs/placed_groups.log)
	@cat $(TOP_OUT)/reports/placed_groups.txt

top-groups-routed: $(TOP_OUT)/final.def
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) GROUP_LEVEL=top GROUP_DB=$(TOP_OUT)/final.odb GROUP_PROPAGATED=1 \
	    GROUP_SPEF=$(GROUPS_TOP_RUN)/parasitics/SS.spef GROUP_REPORT=$(TOP_OUT)/reports/routed_groups.txt \
	    $(call layout_report,flow/path_groups.tcl,$(TOP_OUT)/logs/routed_groups.log)
	@cat $(TOP_OUT)/reports/routed_groups.txt

# feed points of the bumps on the M9 straps, for the IR-drop check
$(TOP_OUT)/reports/power_sources.toml: $(call top_stamp,power_sources)
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) $(call layout_report,$(TOP_FLOW)/power_sources.tcl,$(TOP_OUT)/logs/power_sources.log)

$(call top_stamp,power_sources): $(TOP_FLOW)/power_sources.tcl $(TOP_COMMON) $(TOP_OUT)/3_power_grid.def

# static drop estimate on the placed grid, fed at those points
$(TOP_OUT)/reports/ir_estimate.txt: $(call top_stamp,ir_estimate)
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) $(call layout_report,$(TOP_FLOW)/ir_estimate.tcl,$(TOP_OUT)/logs/ir_estimate.log)
	@cat $@

$(call top_stamp,ir_estimate): $(TOP_FLOW)/ir_estimate.tcl $(TOP_COMMON) $(TOP_OUT)/8_detail_place.def \
    $(TOP_OUT)/reports/power_sources.toml $(TOP_CONSTRAINTS) $(TOP_SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-gpl top-place top-timing top-power-sources top-ir top-groups top-groups-routed top-crossing-share \
    top-cts top-route top-final top-views top-routed-timing top-image-routed \
    top-early top-floorplan-check top-floorplan-check-bad top-image top-ci

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_OUT)/3_power_grid.def
top-gpl: $(TOP_OUT)/7_scan_stitch.def
top-place: $(TOP_OUT)/8_detail_place.def
top-timing: $(TOP_OUT)/reports/placed_func.txt $(TOP_OUT)/reports/placed_shift.txt
top-power-sources: $(TOP_OUT)/reports/power_sources.toml
top-ir: $(TOP_OUT)/reports/ir_estimate.txt
top-crossing-share: $(TOP_OUT)/reports/placed_crossing_share.txt
top-cts: $(TOP_OUT)/10_clock_tree.def
top-route: $(TOP_OUT)/12_detail_route.def
top-final: $(TOP_OUT)/final.def $(TOP_OUT)/final.gds top-views
top-views: $(TOP_VIEW_FILES)
top-routed-timing: $(TOP_OUT)/reports/routed_func.txt $(TOP_OUT)/reports/routed_shift.txt

# constraints and taps of the placed top
top-early: $(TOP_OUT)/8_detail_place.def
	signoff run signoff/$(TOP)$(if $(TOP_GRADE),_$(TOP_GRADE)).toml --early $(TOP_OUT)/8_detail_place.def \
	    --out build/signoff/early-$(TOP)$(if $(TOP_GRADE),_$(TOP_GRADE))

# floorplan targets of the placed top
TOP_CHECK_ENV := $(TOP_ENV) TOP_CHECK_SETTINGS=$(TOP_FLOW)/settings.tcl

top-floorplan-check: $(TOP_OUT)/8_detail_place.def
	$(TOP_CHECK_ENV) TOP_CHECK_DEF=$< openroad -exit -no_init checks/top_floorplan_check.tcl

# the check must fail on a top with known faults
top-floorplan-check-bad: $(TOP_OUT)/8_detail_place.def
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_CHECK_ENV) GOOD_DEF=$< BAD_DEF=$(TOP_OUT)/floorplan_bad.def \
	    openroad -exit -no_init tests/cases/top_floorplan_check/break_top.tcl > $(TOP_OUT)/logs/floorplan_bad.log 2>&1 \
	    || { tail -5 $(TOP_OUT)/logs/floorplan_bad.log; exit 1; }
	if $(TOP_CHECK_ENV) TOP_CHECK_DEF=$(TOP_OUT)/floorplan_bad.def \
	    openroad -exit -no_init checks/top_floorplan_check.tcl > $(TOP_OUT)/logs/floorplan_check_bad.log 2>&1; \
	    then echo "top floorplan check passed a top with faults"; exit 1; fi
	grep -E '^FAIL' $(TOP_OUT)/logs/floorplan_check_bad.log
	grep -E '^FAIL routing layers: .* [1-9][0-9]* signal shapes above it' $(TOP_OUT)/logs/floorplan_check_bad.log > /dev/null

# small picture for the README, and the pictures of each grade
TOP_IMAGE = doc/images/$(TOP)$(if $(TOP_GRADE),_$(TOP_GRADE))

top-image: $(TOP_OUT)/8_detail_place.def
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) TOP_PICTURE_DEF=$< TOP_PICTURE=$(abspath $(TOP_OUT)/reports/placed.png) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init $(TOP_FLOW)/picture.tcl \
	    > $(TOP_OUT)/logs/picture.log 2>&1 || { tail -5 $(TOP_OUT)/logs/picture.log; exit 1; }
	convert $(TOP_OUT)/reports/placed.png -resize 900x -colors 48 $(TOP_IMAGE)_placed.png

top-image-routed: $(TOP_OUT)/final.def
	@mkdir -p $(TOP_OUT)/logs
	$(TOP_ENV) TOP_PICTURE_DEF=$< TOP_PICTURE=$(abspath $(TOP_OUT)/reports/routed.png) TOP_PICTURE_ROUTED=1 \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init $(TOP_FLOW)/picture.tcl \
	    > $(TOP_OUT)/logs/picture_routed.log 2>&1 || { tail -5 $(TOP_OUT)/logs/picture_routed.log; exit 1; }
	convert $(TOP_OUT)/reports/routed.png -resize 800x -colors 48 $(TOP_IMAGE)_routed.png

top-ci: top-gpl top-early top-floorplan-check top-floorplan-check-bad
