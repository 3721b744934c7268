# Include after tools/tools.mk.
#
# Every step depends on a stamp that holds the SHA-256 sums of its inputs. The
# stamp is rewritten only when a sum changes, so a step is redone when the
# content of its inputs changes, not their dates.

SLICE := transposer_slice
SLICE_OUT := build/$(SLICE)
SLICE_FLOW := flow/slice
THREADS ?= 8

SLICE_RTL ?= rtl/common/clock_gate.sv rtl/common/sram_256x64.sv $(sort $(wildcard rtl/slice/*.sv))
# a speed grade has constraint files of its own (MODE_1333.sdc) and a
# settings file read after the settings (flow/slice/grade_1333.tcl)
SLICE_GRADE ?=
slice_sdc = constraints/$(SLICE)/$(1)$(if $(SLICE_GRADE),_$(SLICE_GRADE)).sdc
SLICE_SDC := $(call slice_sdc,func)
SLICE_VIEW_SDC := $(call slice_sdc,views)
# the released levels leave out every grade's files
SLICE_GRADED := $(wildcard constraints/$(SLICE)/*_[0-9][0-9][0-9][0-9].sdc)
SLICE_CONSTRAINTS := $(sort $(if $(SLICE_GRADE),$(wildcard constraints/$(SLICE)/*.sdc),\
    $(filter-out $(SLICE_GRADED),$(wildcard constraints/$(SLICE)/*.sdc))))
SLICE_NETLIST := $(SLICE_OUT)/synth/$(SLICE).v
SLICE_ENV := SLICE_OUT=$(SLICE_OUT) SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) SLICE_THREADS=$(THREADS) \
    SLICE_VIEW_SDC=$(SLICE_VIEW_SDC) SLICE_GRADE=$(SLICE_GRADE)
SLICE_COMMON := $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/checks.tcl tools/tools.mk tools/layout_stage.tcl \
    $(if $(SLICE_GRADE),$(SLICE_FLOW)/grade_$(SLICE_GRADE).tcl)

slice_stamp = $(SLICE_OUT)/stamps/$(1).sha256

$(SLICE_OUT)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# synthesis
$(SLICE_NETLIST): $(call slice_stamp,synth)
	@mkdir -p $(@D)
	$(call synthesize,$(SLICE),$(SLICE_SDC),$(@D),$(SLICE_RTL))

$(call slice_stamp,synth): $(SLICE_RTL) $(SLICE_CONSTRAINTS) tools/synth.tcl tools/tools.mk

# layout stages: each reads the database of the stage before
define slice_stage
$(SLICE_OUT)/$(1).odb $(SLICE_OUT)/$(1).def &: $(call slice_stamp,$(1))
	@mkdir -p $(SLICE_OUT)/logs
	$(SLICE_ENV) $$(call $(3),$(SLICE_FLOW)/$(1).tcl,$(SLICE_OUT)/logs/$(1).log)

$(call slice_stamp,$(1)): $(SLICE_FLOW)/$(1).tcl $(SLICE_COMMON) $(2)
endef

$(eval $(call slice_stage,1_floorplan,$(SLICE_NETLIST) $(SLICE_CONSTRAINTS),layout_stage))
$(eval $(call slice_stage,2_taps,$(SLICE_OUT)/1_floorplan.def,layout_stage))
$(eval $(call slice_stage,3_power_grid,$(SLICE_OUT)/2_taps.def,layout_stage))
$(eval $(call slice_stage,4_scan_swap,$(SLICE_OUT)/3_power_grid.def,layout_stage))
$(eval $(call slice_stage,5_global_place,$(SLICE_OUT)/4_scan_swap.def $(SLICE_CONSTRAINTS),layout_stage))
$(eval $(call slice_stage,6_scan_stitch,$(SLICE_OUT)/5_global_place.def $(SLICE_CONSTRAINTS),layout_stage))
$(eval $(call slice_stage,7_detail_place,$(SLICE_OUT)/6_scan_stitch.def $(SLICE_CONSTRAINTS),layout_stage))

# placed timing at the slow corner
$(SLICE_OUT)/reports/placed_summary.txt: $(call slice_stamp,placed_timing)
	@mkdir -p $(SLICE_OUT)/logs
	$(SLICE_ENV) $(call layout_report,$(SLICE_FLOW)/placed_timing.tcl,$(SLICE_OUT)/logs/placed_timing.log)
	@cat $@

$(call slice_stamp,placed_timing): $(SLICE_FLOW)/placed_timing.tcl $(SLICE_COMMON) $(SLICE_OUT)/7_detail_place.def $(SLICE_CONSTRAINTS)

# clock tree, routing and fill, at the slow and fast corners
SLICE_TIMED := $(SLICE_CONSTRAINTS) $(SLICE_FLOW)/corners.tcl $(SLICE_FLOW)/reports.tcl flow/scan_order.tcl flow/hold_repair.tcl \
    flow/early_clock.tcl
$(eval $(call slice_stage,8_clock_tree,$(SLICE_OUT)/7_detail_place.def $(SLICE_TIMED),layout_stage))
$(eval $(call slice_stage,9_global_route,$(SLICE_OUT)/8_clock_tree.def $(SLICE_TIMED),layout_stage))
$(eval $(call slice_stage,10_detail_route,$(SLICE_OUT)/9_global_route.def $(SLICE_TIMED),layout_stage))
$(eval $(call slice_stage,11_fill,$(SLICE_OUT)/10_detail_route.def,layout_stage))

# final database: the last stage, or the last ECO on it
SLICE_LAST ?= 11_fill
$(SLICE_OUT)/final.odb $(SLICE_OUT)/final.def &: $(SLICE_OUT)/$(SLICE_LAST).def
	cp $(SLICE_OUT)/$(SLICE_LAST).odb $(SLICE_OUT)/final.odb
	cp $(SLICE_OUT)/$(SLICE_LAST).def $(SLICE_OUT)/final.def

# GDS: cells from the platform's GDS as instances, SRAMs as black boxes
$(SLICE_OUT)/final.gds: $(call slice_stamp,gds)
	klayout -zz -r $(SLICE_FLOW)/stream_gds.py -rd input=$(SLICE_OUT)/final.def -rd output=$@ \
	    > $(SLICE_OUT)/logs/gds.log 2>&1 || { tail -20 $(SLICE_OUT)/logs/gds.log; exit 1; }

$(call slice_stamp,gds): $(SLICE_FLOW)/stream_gds.py $(SLICE_OUT)/final.def

# hand-off views
SLICE_VIEWS := $(SLICE_OUT)/views
SLICE_CORNERS := ss tt ff
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/$(SLICE),.lef .v .sdc) \
    $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/$(SLICE)_$(corner).lib $(SLICE_VIEWS)/$(SLICE)_$(corner).spef)

$(SLICE_VIEWS)/$(SLICE).lef $(SLICE_VIEWS)/$(SLICE).v $(SLICE_VIEWS)/$(SLICE).sdc &: $(call slice_stamp,views)
	$(SLICE_ENV) $(call layout_stage,$(SLICE_FLOW)/views.tcl,$(SLICE_OUT)/logs/views.log)
	python3 $(SLICE_FLOW)/pin_stubs.py $(SLICE_VIEWS)/$(SLICE).lef $(SLICE_VIEWS)/$(SLICE).lef

$(call slice_stamp,views): $(SLICE_FLOW)/views.tcl $(SLICE_FLOW)/pin_stubs.py $(SLICE_COMMON) $(SLICE_OUT)/final.def $(SLICE_CONSTRAINTS)

$(SLICE_VIEWS)/$(SLICE)_%.lib $(SLICE_VIEWS)/$(SLICE)_%.spef: $(call slice_stamp,view_corner) $(SLICE_OUT)/final.def
	VIEW_CORNER=$* $(SLICE_ENV) $(call layout_stage,$(SLICE_FLOW)/view_corner.tcl,$(SLICE_OUT)/logs/view_$*.log)

$(call slice_stamp,view_corner): $(SLICE_FLOW)/view_corner.tcl $(SLICE_COMMON) $(SLICE_OUT)/final.def $(SLICE_CONSTRAINTS)

# port budgets of the slice by port group, from both sign-off configurations
SLICE_BUDGET_TABLE := $(SLICE_VIEWS)/$(SLICE)_budgets.csv
slice-budget-table: $(SLICE_BUDGET_TABLE)

SLICE_CONFIG := signoff/$(SLICE)$(if $(SLICE_GRADE),_$(SLICE_GRADE)).toml
SLICE_TOP_CONFIG := signoff/ragged_transposer$(if $(SLICE_GRADE),_$(SLICE_GRADE)).toml

$(SLICE_BUDGET_TABLE): flow/slice/budget_table.py $(SLICE_CONFIG) $(SLICE_TOP_CONFIG) \
    $(patsubst %.toml,%.limits.toml,$(SLICE_CONFIG) $(SLICE_TOP_CONFIG)) $(SLICE_CONSTRAINTS) rtl/slice/$(SLICE).sv
	@mkdir -p $(@D)
	python3 -B flow/slice/budget_table.py --slice-config $(SLICE_CONFIG) --top-config $(SLICE_TOP_CONFIG) \
	    --func-sdc $(SLICE_SDC) --shift-sdc $(call slice_sdc,shift) --out $@

# a slice configuration without the egress budgets
SLICE_BUDGET_BAD := build/budget_table_bad
slice-budget-table-bad:
	@mkdir -p $(SLICE_BUDGET_BAD)
	python3 -B tests/cases/budget_table/drop_group.py signoff/$(SLICE).toml 'egress_*' $(SLICE_BUDGET_BAD)/$(SLICE).toml
	if python3 -B flow/slice/budget_table.py --slice-config $(SLICE_BUDGET_BAD)/$(SLICE).toml \
	    --out $(SLICE_BUDGET_BAD)/budgets.csv > $(SLICE_BUDGET_BAD)/budget_table.log 2>&1; \
	    then echo "budget table written without the egress budgets"; exit 1; fi
	cat $(SLICE_BUDGET_BAD)/budget_table.log

# worst setup slack of each path group at SS: placed with an ideal clock, and
# routed on the parasitics of the slice's sign-off run
GROUPS_SLICE_RUN ?= build/signoff/full-$(basename $(notdir $(SLICE_CONFIG)))
slice-groups: $(SLICE_OUT)/7_detail_place.def
	$(SLICE_ENV) GROUP_LEVEL=slice GROUP_DB=$(SLICE_OUT)/7_detail_place.odb GROUP_REPORT=$(SLICE_OUT)/reports/placed_groups.txt \
	    $(call layout_report,flow/path_groups.tcl,$(SLICE_OUT)/logs/placed_groups.log)
	@cat $(SLICE_OUT)/reports/placed_groups.txt

slice-groups-routed: $(SLICE_OUT)/final.def
	$(SLICE_ENV) GROUP_LEVEL=slice GROUP_DB=$(SLICE_OUT)/final.odb GROUP_PROPAGATED=1 \
	    GROUP_SPEF=$(GROUPS_SLICE_RUN)/parasitics/SS.spef GROUP_REPORT=$(SLICE_OUT)/reports/routed_groups.txt \
	    $(call layout_report,flow/path_groups.tcl,$(SLICE_OUT)/logs/routed_groups.log)
	@cat $(SLICE_OUT)/reports/routed_groups.txt

# netlist for the equivalence check, from the detailed placement
$(eval $(call slice_stage,equivalence_netlist,$(SLICE_OUT)/7_detail_place.def,layout_stage))

.PHONY: slice-groups slice-groups-routed slice-synth slice-floorplan slice-gpl slice-place slice-timing slice-cts slice-route \
    slice-final slice-views slice-export slice-equiv slice-early slice-floorplan-check \
    slice-floorplan-check-bad slice-floorplan-check-placed-as-final slice-floorplan-check-final slice-budget-table slice-budget-table-bad slice-image slice-image-routed slice-ci

slice-synth: $(SLICE_NETLIST)
slice-floorplan: $(SLICE_OUT)/3_power_grid.def
slice-gpl: $(SLICE_OUT)/6_scan_stitch.def
slice-place: $(SLICE_OUT)/7_detail_place.def
slice-timing: $(SLICE_OUT)/reports/placed_summary.txt
slice-cts: $(SLICE_OUT)/8_clock_tree.def
slice-route: $(SLICE_OUT)/10_detail_route.def
slice-final: $(SLICE_OUT)/final.def $(SLICE_OUT)/final.gds
slice-views: $(SLICE_VIEW_FILES)
slice-export: slice-final slice-views slice-budget-table

# equivalence of the detailed placement with the RTL
SLICE_EQUIV := $(SLICE_OUT)/equiv
slice-equiv: $(SLICE_OUT)/equivalence_netlist.def $(SLICE_NETLIST)
	rm -rf $(SLICE_EQUIV)
	mkdir -p $(SLICE_EQUIV)/ref $(SLICE_EQUIV)/net
	cp $(SLICE_OUT)/equivalence_netlist.v $(SLICE_EQUIV)/net/net.v
	cp -r $(SLICE_OUT)/synth/stages $(SLICE_EQUIV)/stages
	$(call equivalence_reference,$(SLICE),$(SLICE_EQUIV)/ref/ref.v,$(SLICE_RTL))
	$(call equivalence_job,$(SLICE_EQUIV),$(SLICE))
	$(call equivalence_run,$(SLICE_EQUIV))

# constraints and taps of the placed block
slice-early: $(SLICE_OUT)/7_detail_place.def
	signoff run $(SLICE_CONFIG) --early $(SLICE_OUT)/7_detail_place.def \
	    --out build/signoff/early-$(basename $(notdir $(SLICE_CONFIG)))

# floorplan and scan targets of the placed block
slice-floorplan-check: $(SLICE_OUT)/7_detail_place.def
	CHECK_DEF=$(SLICE_OUT)/7_detail_place.def CHECK_SETTINGS=$(SLICE_FLOW)/settings.tcl \
	    openroad -exit -no_init checks/floorplan_check.tcl

# the check must fail on a floorplan with known faults
slice-floorplan-check-bad: $(SLICE_OUT)/7_detail_place.def
	GOOD_DEF=$(SLICE_OUT)/7_detail_place.def BAD_DEF=$(SLICE_OUT)/floorplan_bad.def \
	    openroad -exit -no_init tests/cases/floorplan_check/break_floorplan.tcl > $(SLICE_OUT)/logs/floorplan_bad.log 2>&1
	if CHECK_DEF=$(SLICE_OUT)/floorplan_bad.def CHECK_SETTINGS=$(SLICE_FLOW)/settings.tcl \
	    openroad -exit -no_init checks/floorplan_check.tcl > $(SLICE_OUT)/logs/floorplan_check_bad.log 2>&1; \
	    then echo "floorplan check passed a floorplan with faults"; exit 1; fi
	for item in macros keep-outs pins m6-bands; do \
	    grep -E "^FAIL +$$item " $(SLICE_OUT)/logs/floorplan_check_bad.log || { echo "floorplan check missed the fault in $$item"; exit 1; }; \
	done
	grep -E "m6-bands .* signal wires or vias on M6 lie in a band" $(SLICE_OUT)/logs/floorplan_check_bad.log > /dev/null
	grep -E "keep-outs .* rows shorter than" $(SLICE_OUT)/logs/floorplan_check_bad.log > /dev/null
	GOOD_DEF=$(SLICE_OUT)/7_detail_place.def BAD_DEF=$(SLICE_OUT)/floorplan_thin.def \
	    openroad -exit -no_init tests/cases/floorplan_check/thin_core.tcl > $(SLICE_OUT)/logs/floorplan_thin.log 2>&1
	if CHECK_DEF=$(SLICE_OUT)/floorplan_thin.def CHECK_SETTINGS=$(SLICE_FLOW)/settings.tcl CHECK_STAGE=final \
	    openroad -exit -no_init checks/floorplan_check.tcl > $(SLICE_OUT)/logs/floorplan_check_thin.log 2>&1; \
	    then echo "floorplan check passed a final layout with a third of its cells removed"; exit 1; fi
	grep -E '^FAIL +utilization' $(SLICE_OUT)/logs/floorplan_check_thin.log

# Listed miss, outside CI: the placed slice judged as a final layout was a bad
# input while repair grew the slice by several points after placement; on the
# 126.36 um slice it lies within the utilization tolerance, so this case fails.
slice-floorplan-check-placed-as-final: $(SLICE_OUT)/7_detail_place.def
	if CHECK_DEF=$(SLICE_OUT)/7_detail_place.def CHECK_SETTINGS=$(SLICE_FLOW)/settings.tcl CHECK_STAGE=final \
	    openroad -exit -no_init checks/floorplan_check.tcl > $(SLICE_OUT)/logs/floorplan_check_early.log 2>&1; \
	    then echo "floorplan check passed the placed utilization as final"; exit 1; fi
	grep -E '^FAIL +utilization' $(SLICE_OUT)/logs/floorplan_check_early.log

# utilization and floorplan of the final layout
slice-floorplan-check-final: $(SLICE_OUT)/final.def
	CHECK_DEF=$(SLICE_OUT)/final.def CHECK_SETTINGS=$(SLICE_FLOW)/settings.tcl CHECK_STAGE=final \
	    openroad -exit -no_init checks/floorplan_check.tcl

# small picture for the README, and the pictures of each grade
SLICE_IMAGE = doc/images/$(SLICE)$(if $(SLICE_GRADE),_$(SLICE_GRADE))

slice-image: $(SLICE_OUT)/7_detail_place.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(SLICE_FLOW)/image.tcl \
	    > $(SLICE_OUT)/logs/image.log 2>&1 || { tail -5 $(SLICE_OUT)/logs/image.log; exit 1; }
	convert $(SLICE_OUT)/reports/placed.png -resize 560x560 -colors 48 $(SLICE_IMAGE)_placed.png

slice-image-routed: $(SLICE_OUT)/final.def
	IMAGE_DEF=$(SLICE_OUT)/final.def IMAGE_PNG=$(SLICE_OUT)/reports/routed.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(SLICE_FLOW)/image.tcl > $(SLICE_OUT)/logs/image_routed.log 2>&1 \
	    || { tail -5 $(SLICE_OUT)/logs/image_routed.log; exit 1; }
	convert $(SLICE_OUT)/reports/routed.png -resize 560x560 -colors 64 $(SLICE_IMAGE)_routed.png

slice-ci: slice-gpl slice-equiv slice-place slice-early slice-floorplan-check
