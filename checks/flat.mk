# Include after tools/tools.mk and checks/checks.mk.

FLAT_OUT ?= build/flat
FLAT_SLICE_RUN ?= build/signoff/full-transposer_slice
FLAT_TOP_RUN ?= build/signoff/full-ragged_transposer
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_SPEF_DIR ?= $(FLAT_SLICE_RUN)/parasitics
FLAT_TOP_SPEF_DIR ?= $(FLAT_TOP_RUN)/parasitics
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

# the registers that the sign-off configurations list as clocked apart
FLAT_TOP_CONFIG ?= $(or $(IR_CONFIG),signoff/ragged_transposer.toml)
FLAT_SLICE_CONFIG ?= signoff/transposer_slice$(if $(SLICE_GRADE),_$(SLICE_GRADE)).toml
FLAT_OFFSETS ?= $(shell python3 -B checks/offset_registers.py --top $(FLAT_TOP_CONFIG) --slice $(FLAT_SLICE_CONFIG) \
    || echo UNREADABLE)

# libraries of one corner
flat_lib_dir := $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,LVT RVT SLVT,\
    $(flat_lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(flat_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(flat_lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(flat_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(flat_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
    $(flat_lib_dir)/fakeram_256x64.lib

.PHONY: checks-levels checks-levels-estimate checks-levels-bad flat-timing flat-timing-estimate flat-timing-bad flat-reports \
    ir-sum ir-sum-estimate ir-sum-bad clock-balance clock-balance-slice clock-balance-bad

# the final layouts of both levels; the estimates run before the top is routed
checks-levels: flat-timing ir-sum clock-balance
checks-levels-estimate: flat-timing-estimate ir-sum-estimate clock-balance-slice
checks-levels-bad: flat-timing-bad ir-sum-bad clock-balance-bad

# flat timing across both levels
# One session a corner and mode, since with several corners loaded the fast
# corner can get slow delays. Each corner and mode first times the slice
# alone, for the comparison of hold inside it.
# $(call flat_session,SCRIPT,SCOPE,MODE,CORNER,OUT,TOP_NETLIST,TOP_SPEF,SLICE_SPEF)
flat_session = mkdir -p $(5); FLAT_SCOPE=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(4) FLAT_OUT=$(5) \
    FLAT_SCRIPT=checks/$(1).tcl FLAT_TARGET=$@ \
    FLAT_LIBS="$(call flat_libs,$(4))" \
    FLAT_SDC=constraints/$(if $(filter flat,$(2)),ragged_transposer/$(3)$(if $(TOP_GRADE),_$(TOP_GRADE)),transposer_slice/$(3)$(if $(SLICE_GRADE),_$(SLICE_GRADE))).sdc \
    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(8) \
    FLAT_TOP_NETLIST=$(6) FLAT_TOP_SPEF=$(7) FLAT_ALONE=$(dir $(5))$(3)_$(4)_alone/summary.txt \
    FLAT_BALANCE_LIMIT=$(BALANCE_SLICE_LIMIT_PS) FLAT_OFFSETS='$(FLAT_OFFSETS)' \
    $(call timing_check,checks/$(1).tcl,$(5)/session.log)

# $(call flat_timing,OUT,TOP_NETLIST,TOP_SPEF_FOLDER,SLICE_SPEF_FOLDER)
# An empty TOP_SPEF_FOLDER gives the estimate without the top's parasitics.
define flat_timing
@rm -rf $(1)
@status=0; \
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
    $(call flat_session,flat_timing,slice,$(mode),$(corner),$(1)/$(mode)_$(corner)_alone,,,$(4)/$(corner).spef) \
        || { status=1; tail -3 $(1)/$(mode)_$(corner)_alone/session.log; }; \
    $(call flat_session,flat_timing,flat,$(mode),$(corner),$(1)/$(mode)_$(corner),$(2),$(if $(3),$(3)/$(corner).spef),$(4)/$(corner).spef) \
        || { status=1; tail -3 $(1)/$(mode)_$(corner)/session.log; }; \
    cat $(1)/$(mode)_$(corner)/excerpt.txt >> $(1)/excerpt.txt 2>/dev/null || status=1;)) \
cat $(1)/excerpt.txt; \
if [ $$status -ne 0 ]; then echo "flat timing: FAIL, reports in $(1)" | tee $(1)/result.txt; exit 1; fi; \
echo "flat timing: PASS, reports in $(1)" | tee $(1)/result.txt
endef

flat-timing:
	$(call flat_timing,$(FLAT_OUT)/timing,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_DIR),$(FLAT_SLICE_SPEF_DIR))

# reports of the last flat timing run for the top's views: setup at SS, hold at
# FF and SS, and the slack at the slice pins of every port group
FLAT_VIEWS ?= build/ragged_transposer/views/flat
flat-reports:
	@grep -q '^flat timing: PASS' $(FLAT_OUT)/timing/result.txt \
	    || { echo "flat reports: no passing flat timing run in $(FLAT_OUT)/timing"; exit 1; }
	rm -rf $(FLAT_VIEWS)
	mkdir -p $(FLAT_VIEWS)
	for mode in $(FLAT_MODES); do \
	    cp $(FLAT_OUT)/timing/$${mode}_SS/setup.rpt $(FLAT_VIEWS)/$${mode}_setup_SS.rpt && \
	    cp $(FLAT_OUT)/timing/$${mode}_FF/hold.rpt $(FLAT_VIEWS)/$${mode}_hold_FF.rpt && \
	    cp $(FLAT_OUT)/timing/$${mode}_SS/hold.rpt $(FLAT_VIEWS)/$${mode}_hold_SS.rpt && \
	    cp $(FLAT_OUT)/timing/$${mode}_SS/budgets.rpt $(FLAT_VIEWS)/$${mode}_budgets_setup_SS.rpt && \
	    cp $(FLAT_OUT)/timing/$${mode}_FF/budgets.rpt $(FLAT_VIEWS)/$${mode}_budgets_hold_FF.rpt || exit 1; \
	done
	@ls $(FLAT_VIEWS)

# the placed top, without its parasitics and tree
# The netlist is written afresh from the placed DEF on every run. The DEF is
# no prerequisite, so that a check never starts the layout flow.
FLAT_PLACED_DEF ?= build/ragged_transposer/8_detail_place.def
FLAT_SLICE_LEF ?= handoff/transposer_slice/transposer_slice.lef
flat_placed_netlist := $(FLAT_OUT)/placed/ragged_transposer.v
define flat_placed_export
@mkdir -p $(dir $(flat_placed_netlist))
CHECK_DEF=$(FLAT_PLACED_DEF) CHECK_BLOCK_LEFS=$(FLAT_SLICE_LEF) CHECK_NETLIST=$(flat_placed_netlist) \
    openroad -exit -no_init -threads 1 checks/export_netlist.tcl > $(basename $(flat_placed_netlist)).log 2>&1 \
    || { tail -5 $(basename $(flat_placed_netlist)).log; exit 1; }
endef

FLAT_ESTIMATE_OUT ?= $(FLAT_OUT)/timing_estimate
flat-timing-estimate:
	$(flat_placed_export)
	$(call flat_timing,$(FLAT_ESTIMATE_OUT),$(flat_placed_netlist),,$(FLAT_SLICE_SPEF_DIR))

# the slice's parasitics three times too large, on the placed top, and the
# top's route to one slice's ingress pin three times as long, on the routed top
flat_make = $(MAKE) --no-print-directory -f tools/tools.mk -f checks/checks.mk -f checks/flat.mk
FLAT_BAD := $(FLAT_OUT)/bad
# the routed top's worst setup path enters lane 4 at this pin
FLAT_BAD_LANE := 4
FLAT_BAD_PIN := ingress_data[40]
flat-timing-bad:
	@mkdir -p $(FLAT_BAD)/spef $(FLAT_BAD)/top_spef
	for corner in $(FLAT_CORNERS); do \
	    python3 tests/cases/flat_timing/scale_spef.py $(FLAT_SLICE_SPEF_DIR)/$$corner.spef \
	        $(FLAT_BAD)/spef/$$corner.spef 3 || exit 1; \
	done
	if $(flat_make) flat-timing-estimate FLAT_SLICE_SPEF_DIR=$(FLAT_BAD)/spef \
	    FLAT_ESTIMATE_OUT=$(FLAT_BAD)/timing > $(FLAT_BAD)/flat_timing.log 2>&1; \
	    then echo "flat timing check passed slices with scaled parasitics"; exit 1; fi
	grep -h 'FAIL' $(FLAT_BAD)/timing/excerpt.txt > $(FLAT_BAD)/failures.txt
	cut -c1-160 $(FLAT_BAD)/failures.txt
	python3 tests/cases/flat_timing/slow_slice_pin.py --netlist $(FLAT_TOP_NETLIST) --spef $(FLAT_TOP_SPEF_DIR)/SS.spef \
	    --lane $(FLAT_BAD_LANE) --pin '$(FLAT_BAD_PIN)' --factor 3 --out-spef $(FLAT_BAD)/top_spef/SS.spef
	if $(flat_make) flat-timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_TOP_SPEF_DIR=$(FLAT_BAD)/top_spef \
	    FLAT_OUT=$(FLAT_BAD)/slow_pin > $(FLAT_BAD)/slow_pin.log 2>&1; \
	    then echo "flat timing check passed a slow route to a slice pin"; exit 1; fi
	grep -E '^$(FLAT_BAD_LANE) +[a-z]+ +ingress input .*FAIL' $(FLAT_BAD)/slow_pin/timing/func_SS/budgets.rpt

# static IR drop of both levels added, per rail
# Each level's share is the IR limit of its own sign-off, and the sum of both
# is held to the 3% of the requirements.
IR_LIMIT_PERCENT := 3
IR_TOP_ESTIMATE ?= build/ragged_transposer/reports/ir_estimate.txt
ir_sum = python3 -B checks/ir_sum.py --slice-limits signoff/transposer_slice.limits.toml \
    --top-limits signoff/ragged_transposer.limits.toml --limit $(IR_LIMIT_PERCENT) --slice-report $(1)

ir-sum:
	$(call ir_sum,$(FLAT_SLICE_RUN)/report.json) --top-report $(FLAT_TOP_RUN)/report.json

# the top's drop estimated on its placed grid
ir-sum-estimate:
	$(call ir_sum,$(FLAT_SLICE_RUN)/report.json) --top-estimate $(IR_TOP_ESTIMATE)

# the top's own drop at least IR_TOP_MARGIN below its share, at the assumed
# bump registration (the top's sign-off run) and at the moved one
IR_TOP_MARGIN ?= 0.1
.PHONY: ir-margin ir-margin-bad
ir-margin:
	$(call ir_sum,$(FLAT_SLICE_RUN)/report.json) --top-report $(FLAT_TOP_RUN)/report.json --top-margin $(IR_TOP_MARGIN)
	$(call ir_sum,$(FLAT_SLICE_RUN)/report.json) --top-report $(IR_MOVED_RUN)/report.json --top-margin $(IR_TOP_MARGIN)

# a top 0.05% under its share, whose sum with the slice stays within 3%
ir-margin-bad:
	@mkdir -p $(FLAT_BAD)
	if $(call ir_sum,tests/cases/ir_sum/slice_report.json) --top-estimate tests/cases/ir_sum/top_thin_estimate.txt \
	    --top-margin $(IR_TOP_MARGIN) > $(FLAT_BAD)/ir_margin.log 2>&1; then echo "IR margin check passed a thin margin"; exit 1; fi
	grep -E '^IR sum.*PASS' $(FLAT_BAD)/ir_margin.log
	grep -E '^IR margin.*FAIL' $(FLAT_BAD)/ir_margin.log

ir-sum-bad:
	@mkdir -p $(FLAT_BAD)
	if $(call ir_sum,tests/cases/ir_sum/slice_report.json) --top-estimate tests/cases/ir_sum/top_ir_estimate.txt \
	    > $(FLAT_BAD)/ir_sum.log 2>&1; then echo "IR sum check passed a drop over the limit"; exit 1; fi
	grep -E '^IR sum.*FAIL' $(FLAT_BAD)/ir_sum.log

# clock arrival at both levels, in the functional mode at every corner
# The slice alone gives its insertion delay, and the assembled design the
# arrival at each slice's clock pin and at every register.
BALANCE_CORNERS := SS TT FF
BALANCE_SLICE_LIMIT_PS := 30
BALANCE_OUT ?= $(FLAT_OUT)/clock_balance
BALANCE_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
BALANCE_TOP_SPEF_DIR ?= $(FLAT_TOP_RUN)/parasitics

# $(call clock_balance,OUT,SCOPES)
define clock_balance
@rm -rf $(1)
@status=0; \
$(foreach corner,$(BALANCE_CORNERS),\
    $(call flat_session,clock_balance,slice,func,$(corner),$(1)/func_$(corner)_alone,,,$(FLAT_SLICE_SPEF_DIR)/$(corner).spef) \
        || { status=1; tail -3 $(1)/func_$(corner)_alone/session.log; }; \
    cat $(1)/func_$(corner)_alone/summary.txt >> $(1)/summary.txt 2>/dev/null || status=1; \
    $(if $(filter flat,$(2)),\
    $(call flat_session,clock_balance,flat,func,$(corner),$(1)/func_$(corner),$(BALANCE_TOP_NETLIST),$(BALANCE_TOP_SPEF_DIR)/$(corner).spef,$(FLAT_SLICE_SPEF_DIR)/$(corner).spef) \
        || { status=1; tail -3 $(1)/func_$(corner)/session.log; }; \
    cat $(1)/func_$(corner)/summary.txt >> $(1)/summary.txt 2>/dev/null || status=1;)) \
cat $(1)/summary.txt; \
if [ $$status -ne 0 ]; then echo "clock balance: FAIL, reports in $(1)"; exit 1; fi; \
echo "clock balance: PASS, reports in $(1)"
endef

clock-balance:
	$(call clock_balance,$(BALANCE_OUT),slice flat)

# the slice's own figures, before the top has a tree
clock-balance-slice:
	$(call clock_balance,$(FLAT_OUT)/clock_balance_slice,slice)

# one slice clocked late behind four buffers, in the top's netlist and SPEF
BALANCE_BAD_LANE := 5
balance_bad := $(FLAT_BAD)/balance
clock-balance-bad:
	@rm -rf $(balance_bad)
	@mkdir -p $(balance_bad)/spef
	for corner in $(BALANCE_CORNERS); do \
	    python3 tests/cases/clock_balance/delay_slice_clock.py --netlist $(BALANCE_TOP_NETLIST) \
	        --spef $(BALANCE_TOP_SPEF_DIR)/$$corner.spef --lane $(BALANCE_BAD_LANE) --buffers 4 \
	        --out-netlist $(balance_bad)/top.v --out-spef $(balance_bad)/spef/$$corner.spef || exit 1; \
	done
	if $(flat_make) clock-balance BALANCE_OUT=$(balance_bad)/run BALANCE_TOP_NETLIST=$(balance_bad)/top.v \
	    BALANCE_TOP_SPEF_DIR=$(balance_bad)/spef > $(balance_bad)/clock_balance.log 2>&1; \
	    then echo "clock balance check passed a slice clocked late"; exit 1; fi
	grep -E 'lane $(BALANCE_BAD_LANE) .*FAIL' $(balance_bad)/run/summary.txt

# registers listed as clocked ahead that are late: the ingress registers of
# that slice, clocked late behind eight buffers, since they start up to 70 ps
# ahead of the top's registers on the 1.333 GHz grade
BALANCE_OFFSET_BUFFERS := 8
.PHONY: clock-balance-offset-bad
clock-balance-offset-bad:
	@rm -rf $(balance_bad)/offset $(balance_bad)/offset_spef
	@mkdir -p $(balance_bad)/offset_spef
	for corner in $(BALANCE_CORNERS); do \
	    python3 tests/cases/clock_balance/delay_slice_clock.py --netlist $(BALANCE_TOP_NETLIST) \
	        --spef $(BALANCE_TOP_SPEF_DIR)/$$corner.spef --lane $(BALANCE_BAD_LANE) --buffers $(BALANCE_OFFSET_BUFFERS) \
	        --out-netlist $(balance_bad)/offset_top.v --out-spef $(balance_bad)/offset_spef/$$corner.spef || exit 1; \
	done
	if $(flat_make) clock-balance BALANCE_OUT=$(balance_bad)/offset BALANCE_TOP_NETLIST=$(balance_bad)/offset_top.v \
	    BALANCE_TOP_SPEF_DIR=$(balance_bad)/offset_spef FLAT_OFFSETS='gen_slice?$(BALANCE_BAD_LANE)?.u_slice/u_ingress.input_word_q*' \
	    > $(balance_bad)/offset.log 2>&1; then echo "clock balance check passed late offset registers"; exit 1; fi
	grep -E 'offset registers .*FAIL' $(balance_bad)/offset/summary.txt
