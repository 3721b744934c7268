# Include after tools/tools.mk.

CHECKS_OUT := build/checks

# layouts under check
# The placed DEF is the default, so that CI needs no routing. For sign-off,
# give the final DEF (CHECK_SLICE_DEF=build/transposer_slice/final.def), or a
# written netlist as CHECK_SLICE_NETLIST. A netlist is named after its DEF.
CHECK_SLICE_DEF ?= build/transposer_slice/7_detail_place.def
CHECK_TOP_DEF ?= build/ragged_transposer/8_detail_place.def
CHECK_SLICE_LEF ?= handoff/transposer_slice/transposer_slice.lef
slice_export = $(CHECKS_OUT)/transposer_slice/$(basename $(notdir $(CHECK_SLICE_DEF))).v
top_export = $(CHECKS_OUT)/ragged_transposer/$(basename $(notdir $(CHECK_TOP_DEF))).v
CHECK_SLICE_NETLIST ?= $(slice_export)
CHECK_TOP_NETLIST ?= $(top_export)
CHECK_SLICE_SCAN_RECORD ?= build/transposer_slice/reports/scan_chains.txt
CHECK_TOP_SCAN_RECORD ?= build/ragged_transposer/reports/scan_chains.txt

CHECK_RTL ?= rtl
SLVT_LIMIT_PERCENT := 28

# a -bad target runs its check on a fault from tests/cases and fails unless
# the check fails there
CHECK_BAD := $(CHECKS_OUT)/bad
check_make = $(MAKE) --no-print-directory -f tools/tools.mk -f checks/checks.mk
CELL_MODELS := $(CHECKS_OUT)/cells/cells.v
SIM_MODELS := $(CELL_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv

.PHONY: checks-slice checks-top checks-bad \
    scan-shift-slice scan-shift-top scan-shift-bad four-state four-state-bad \
    descriptor-latency descriptor-latency-bad ready-flop-slice ready-flop-top ready-flop-bad \
    slvt-share-slice slvt-share-top slvt-share-bad

checks-slice: scan-shift-slice ready-flop-slice slvt-share-slice four-state descriptor-latency
checks-top: scan-shift-top ready-flop-top slvt-share-top
checks-bad: scan-shift-bad four-state-bad descriptor-latency-bad ready-flop-bad slvt-share-bad

# netlists written from the layout
$(slice_export): $(CHECK_SLICE_DEF) checks/export_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_NETLIST=$@ openroad -exit -no_init -threads 1 \
	    checks/export_netlist.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }

$(top_export): $(CHECK_TOP_DEF) $(CHECK_SLICE_LEF) checks/export_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_BLOCK_LEFS=$(CHECK_SLICE_LEF) CHECK_NETLIST=$@ \
	    openroad -exit -no_init -threads 1 checks/export_netlist.tcl > $(basename $@).log 2>&1 \
	    || { tail -5 $(basename $@).log; exit 1; }

$(CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(@D)
	CHECK_CELL_MODELS=$@ yosys -q -c checks/cell_models.tcl > $(@D)/yosys.log 2>&1 \
	    || { tail -5 $(@D)/yosys.log; exit 1; }

# scan shift: $(call scan_shift,OUT,TOP,NETLISTS,RECORDS)
define scan_shift
@mkdir -p $(1)
python3 -B checks/scan_chains.py prepare --top $(2) --netlist $(3) --models $(SIM_MODELS) \
    --bench checks/scan_shift_tb.sv $(4) --out $(1)
$(call simulate,$(1)/files.f,scan_shift_tb,$(1)/simulation.log)
python3 -B checks/scan_chains.py judge --expected $(1)/expected.json --log $(1)/simulation.log
endef

SCAN_SLICE_OUT ?= $(CHECKS_OUT)/transposer_slice/scan
scan_slice_records = --record $(CHECK_SLICE_SCAN_RECORD)
scan-shift-slice: $(CHECK_SLICE_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(SCAN_SLICE_OUT),transposer_slice,$(CHECK_SLICE_NETLIST),$(scan_slice_records))

# the slice chains reach the top's ports unchanged, so they are held to the
# slice's own record
scan_top_netlists = $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
scan_top_records = --record $(CHECK_TOP_SCAN_RECORD) --slice-record $(CHECK_SLICE_SCAN_RECORD)
scan-shift-top: $(scan_top_netlists) $(CELL_MODELS)
	$(call scan_shift,$(CHECKS_OUT)/ragged_transposer/scan,ragged_transposer,$(scan_top_netlists),$(scan_top_records))

scan-shift-bad: $(CHECK_SLICE_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_BAD)
	python3 tests/cases/scan_shift/break_chain.py $(CHECK_SLICE_NETLIST) $(CHECK_BAD)/scan_netlist.v
	if $(check_make) scan-shift-slice CHECK_SLICE_NETLIST=$(CHECK_BAD)/scan_netlist.v \
	    SCAN_SLICE_OUT=$(CHECK_BAD)/scan > $(CHECK_BAD)/scan_shift.log 2>&1; \
	    then echo "scan shift check passed a broken chain"; exit 1; fi
	grep -E 'does not shift|^scan shift.*FAIL' $(CHECK_BAD)/scan_shift.log

# four-state RTL simulation of both levels from an unknown start
FOUR_STATE_OUT ?= $(CHECKS_OUT)/four_state
check_slice_rtl = $(sort $(wildcard $(CHECK_RTL)/common/*.sv $(CHECK_RTL)/slice/*.sv))
check_top_rtl = $(check_slice_rtl) $(sort $(wildcard $(CHECK_RTL)/top/*.sv))
check_rtl_models = tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv

four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	@printf '%s\n' $(check_slice_rtl) $(check_rtl_models) checks/four_state_slice_tb.sv > $(FOUR_STATE_OUT)/slice.f
	@printf '%s\n' $(check_top_rtl) $(check_rtl_models) checks/top_traffic.sv checks/four_state_top_tb.sv \
	    > $(FOUR_STATE_OUT)/top.f
	$(call simulate,$(FOUR_STATE_OUT)/slice.f,four_state_slice_tb,$(FOUR_STATE_OUT)/slice.log)
	$(call simulate,$(FOUR_STATE_OUT)/top.f,four_state_top_tb,$(FOUR_STATE_OUT)/top.log)
	@grep -h '^four-state.*PASS' $(FOUR_STATE_OUT)/slice.log $(FOUR_STATE_OUT)/top.log

# $(call patched_rtl,FOLDER,PATCH): a copy of the RTL with one fault
define patched_rtl
rm -rf $(1)
mkdir -p $(1)
cp -r $(CHECK_RTL) $(1)/rtl
patch -s -p1 -d $(1) < $(2)
endef

four-state-bad:
	$(call patched_rtl,$(CHECK_BAD)/four_state,tests/cases/four_state/drop_error_reset.patch)
	if $(check_make) four-state CHECK_RTL=$(CHECK_BAD)/four_state/rtl \
	    FOUR_STATE_OUT=$(CHECK_BAD)/four_state > $(CHECK_BAD)/four_state.log 2>&1; \
	    then echo "four-state check passed RTL with a reset missing"; exit 1; fi
	grep -E '^four-state.*FAIL' $(CHECK_BAD)/four_state.log

# descriptor latency of the RTL top, with probes inside it
LATENCY_OUT ?= $(CHECKS_OUT)/descriptor_latency
descriptor-latency:
	@mkdir -p $(LATENCY_OUT)
	@printf '%s\n' $(check_top_rtl) $(check_rtl_models) checks/top_traffic.sv checks/descriptor_latency_tb.sv \
	    > $(LATENCY_OUT)/files.f
	$(call simulate,$(LATENCY_OUT)/files.f,descriptor_latency_tb,$(LATENCY_OUT)/simulation.log)
	@grep -h '^descriptor latency.*PASS' $(LATENCY_OUT)/simulation.log

descriptor-latency-bad:
	$(call patched_rtl,$(CHECK_BAD)/descriptor_latency,tests/cases/descriptor_latency/extra_column_stage.patch)
	if $(check_make) descriptor-latency CHECK_RTL=$(CHECK_BAD)/descriptor_latency/rtl \
	    LATENCY_OUT=$(CHECK_BAD)/descriptor_latency > $(CHECK_BAD)/descriptor_latency.log 2>&1; \
	    then echo "descriptor latency check passed an extra column stage"; exit 1; fi
	grep -E '^descriptor latency.*FAIL' $(CHECK_BAD)/descriptor_latency.log

# ingress_ready from a flop through buffers and inverters alone
# $(call ready_flop,TOP,NETLISTS,LOG)
define ready_flop
@mkdir -p $(dir $(3))
CHECK_TOP=$(1) CHECK_NETLISTS="$(2)" sta -no_init -exit -threads 1 checks/ready_flop.tcl > $(3) 2>&1 \
    || { grep -E 'FAIL|Error' $(3); exit 1; }
@grep '^ready flop' $(3)
endef

READY_SLICE_LOG ?= $(CHECKS_OUT)/transposer_slice/ready_flop.log
ready-flop-slice: $(CHECK_SLICE_NETLIST)
	$(call ready_flop,transposer_slice,$(CHECK_SLICE_NETLIST),$(READY_SLICE_LOG))

ready-flop-top: $(scan_top_netlists)
	$(call ready_flop,ragged_transposer,$(scan_top_netlists),$(CHECKS_OUT)/ragged_transposer/ready_flop.log)

ready-flop-bad: $(CHECK_SLICE_NETLIST)
	@mkdir -p $(CHECK_BAD)
	python3 tests/cases/ready_flop/gate_in_ready_path.py $(CHECK_SLICE_NETLIST) $(CHECK_BAD)/ready_netlist.v
	if $(check_make) ready-flop-slice CHECK_SLICE_NETLIST=$(CHECK_BAD)/ready_netlist.v \
	    READY_SLICE_LOG=$(CHECK_BAD)/ready_flop_run.log > $(CHECK_BAD)/ready_flop.log 2>&1; \
	    then echo "ready flop check passed a gate in the ready path"; exit 1; fi
	grep -E '^ready.*FAIL' $(CHECK_BAD)/ready_flop.log

# SLVT cells over the level's own standard cells
slvt-share-slice: $(CHECK_SLICE_NETLIST)
	python3 -B checks/slvt_share.py --top transposer_slice --netlist $(CHECK_SLICE_NETLIST) --limit $(SLVT_LIMIT_PERCENT)

slvt-share-top: $(CHECK_TOP_NETLIST)
	python3 -B checks/slvt_share.py --top ragged_transposer --netlist $(CHECK_TOP_NETLIST) --limit $(SLVT_LIMIT_PERCENT)

slvt-share-bad: $(CHECK_SLICE_NETLIST)
	@mkdir -p $(CHECK_BAD)
	python3 tests/cases/slvt_share/rename_to_slvt.py $(CHECK_SLICE_NETLIST) $(CHECK_BAD)/slvt_netlist.v
	if python3 -B checks/slvt_share.py --top transposer_slice --netlist $(CHECK_BAD)/slvt_netlist.v \
	    --limit $(SLVT_LIMIT_PERCENT) > $(CHECK_BAD)/slvt_share.log 2>&1; \
	    then echo "SLVT share check passed a netlist over the limit"; exit 1; fi
	grep -E '^SLVT share.*FAIL' $(CHECK_BAD)/slvt_share.log
