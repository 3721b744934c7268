# Hold buffers and hold slack by endpoint class, at both levels (make hold-classes)
#
# For each level: the hold buffers of the final layout by class; the hold
# slack of each class before any hold repair (the clock tree stage with its
# hold buffers taken out, on placement estimates); after repair on the global
# routes; and at sign-off, on the parasitics of the level's sign-off run. The
# loss tables give what routing, fill and extraction took between the global
# routes and sign-off, for the endpoints within 25 ps of the targets. Each
# summary ends with the files that its readings read and their SHA-256, and
# the readings stop unless they all come from the present final layout.

HOLD_OUT := build/hold_classes
HOLD_SLICE_RUN ?= build/signoff/full-$(SLICE)
HOLD_TOP_RUN ?= build/signoff/full-$(TOP)
hold_run = $(PNR) -exit checks/hold_classes.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
hold_inputs = python3 -B checks/hold_inputs.py

# The readings make their global routes afresh. The thread count is pinned
# here, apart from the layout's THREADS, so that it is part of the recorded
# inputs.
HOLD_THREADS := 4

.PHONY: hold-classes hold-classes-slice hold-classes-top hold-loss-bad hold-limits hold-limits-bad hold-inputs-bad
hold-classes: hold-classes-slice hold-classes-top
	@cat $(HOLD_OUT)/slice/summary.txt $(HOLD_OUT)/top/summary.txt

# hold buffers of the final layouts against the plan's limits (Hold targets)
HOLD_LIMIT_SLICE := 1500
HOLD_LIMIT_TOP := 2000
hold-limits:
	$(hold_inputs) current $(HOLD_OUT)/slice/summary.txt --final $(SLICE_OUT)/final.odb
	python3 -B checks/hold_limits.py $(HOLD_OUT)/slice/summary.txt $(HOLD_LIMIT_SLICE)
	$(hold_inputs) current $(HOLD_OUT)/top/summary.txt --final $(TOP_OUT)/final.odb
	python3 -B checks/hold_limits.py $(HOLD_OUT)/top/summary.txt $(HOLD_LIMIT_TOP)

# a count over the limit, and a summary without its count, must fail
hold-limits-bad:
	@mkdir -p $(HOLD_OUT)/bad
	if python3 -B checks/hold_limits.py tests/cases/hold_loss/summary_over.txt $(HOLD_LIMIT_SLICE) \
	    > $(HOLD_OUT)/bad/limits_over.log 2>&1; then echo "hold limit check passed 5,681 buffers"; exit 1; fi
	if python3 -B checks/hold_limits.py tests/cases/hold_loss/summary_no_count.txt $(HOLD_LIMIT_SLICE) \
	    > $(HOLD_OUT)/bad/limits_no_count.log 2>&1; then echo "hold limit check passed a summary without a count"; exit 1; fi
	cat $(HOLD_OUT)/bad/limits_over.log $(HOLD_OUT)/bad/limits_no_count.log

# $(call hold_level,LEVEL,ENV,SDC,DB_CTS,DB_GRT,DB_FINAL,RUN,STAGES)
# STAGES: the DEF of each stage from the global routes to the last one
define hold_level
	@rm -f $(HOLD_OUT)/$(1)/summary.txt $(HOLD_OUT)/$(1)/inputs_*.csv
	@mkdir -p $(HOLD_OUT)/$(1)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(6) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_THREADS=$(HOLD_THREADS) \
	    $(call hold_run,$(HOLD_OUT)/$(1)/count.log)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(4) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_THREADS=$(HOLD_THREADS) HOLD_TAG=before_repair \
	    HOLD_TIMING=1 HOLD_STRIP=1 HOLD_PARASITICS=placement HOLD_SDC=$(3) $(call hold_run,$(HOLD_OUT)/$(1)/before_repair.log)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(5) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_THREADS=$(HOLD_THREADS) HOLD_TAG=global_route \
	    HOLD_TIMING=1 HOLD_PARASITICS=global_route HOLD_SDC=$(3) $(call hold_run,$(HOLD_OUT)/$(1)/global_route.log)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(6) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_THREADS=$(HOLD_THREADS) HOLD_TAG=signoff \
	    HOLD_TIMING=1 HOLD_PARASITICS=$(7)/parasitics HOLD_SDC=$(3) $(call hold_run,$(HOLD_OUT)/$(1)/signoff.log)
	$(hold_inputs) collect --folder $(HOLD_OUT)/$(1) --final $(6) --run $(7) --stages $(8) \
	    --kit $(FLOW_HOME)/platforms/asap7 --out $(HOLD_OUT)/$(1)/inputs.csv > $(HOLD_OUT)/$(1)/inputs_read.csv
	python3 -B checks/hold_loss.py $(HOLD_OUT)/$(1)/hold_slack_global_route.csv \
	    $(HOLD_OUT)/$(1)/hold_slack_signoff.csv --out $(HOLD_OUT)/$(1)/loss.csv > $(HOLD_OUT)/$(1)/loss.log
	{ echo "# $(1): hold buffers by class in the final layout"; cat $(HOLD_OUT)/$(1)/hold_buffers_final.csv; \
	  echo "# $(1): hold slack by class before repair (placement estimates)"; cat $(HOLD_OUT)/$(1)/hold_worst_before_repair.csv; \
	  echo "# $(1): hold slack by class at sign-off"; cat $(HOLD_OUT)/$(1)/hold_worst_signoff.csv; \
	  echo "# $(1): slack lost from global routes to sign-off, endpoints within 25 ps"; cat $(HOLD_OUT)/$(1)/loss.csv; \
	  echo "# $(1): inputs read, with their SHA-256"; cat $(HOLD_OUT)/$(1)/inputs_read.csv; } \
	    > $(HOLD_OUT)/$(1)/summary.txt
endef

hold-classes-slice:
	$(call hold_level,slice,$(SLICE_ENV),$(SLICE_SDC),$(SLICE_OUT)/8_clock_tree.odb,$(SLICE_OUT)/9_global_route.odb,$(SLICE_OUT)/final.odb,$(HOLD_SLICE_RUN),\
	    $(SLICE_OUT)/9_global_route.def $(SLICE_OUT)/10_detail_route.def $(SLICE_OUT)/$(SLICE_LAST).def)

hold-classes-top:
	$(call hold_level,top,$(TOP_ENV),$(TOP_SDC),$(TOP_OUT)/10_clock_tree.odb,$(TOP_OUT)/11_global_route.odb,$(TOP_OUT)/final.odb,$(HOLD_TOP_RUN),\
	    $(TOP_OUT)/11_global_route.def $(TOP_OUT)/12_detail_route.def $(TOP_OUT)/13_fill.def \
	    $(if $(filter-out 13_fill,$(TOP_LAST)),$(TOP_OUT)/$(TOP_LAST).def))

# a slack table with an unparsed slack must stop the loss table; the inputs'
# bad cases run first, because the loss table rests on them
hold-loss-bad: hold-inputs-bad
	@mkdir -p $(HOLD_OUT)/bad
	if python3 -B checks/hold_loss.py tests/cases/hold_loss/early.csv tests/cases/hold_loss/late_bad.csv \
	    > $(HOLD_OUT)/bad/loss.log 2>&1; then echo "loss table written from an unparsed slack"; exit 1; fi
	cat $(HOLD_OUT)/bad/loss.log

# A sign-off run of an earlier layout must stop the readings, and a summary
# read before the layout was rebuilt must stop the limits. The same case with
# the run of the final layout must pass, so that the failure is the one meant.
HOLD_INPUTS_BAD := $(HOLD_OUT)/bad/inputs
HOLD_INPUTS_STAGES := 11_global_route.def 12_detail_route.def 13_fill.def
hold-inputs-bad:
	python3 -B tests/cases/hold_loss/earlier_layout.py $(HOLD_INPUTS_BAD)
	$(hold_inputs) collect --folder $(HOLD_INPUTS_BAD)/readings --final $(HOLD_INPUTS_BAD)/layout/final.odb \
	    --run $(HOLD_INPUTS_BAD)/run_final --stages $(addprefix $(HOLD_INPUTS_BAD)/layout/,$(HOLD_INPUTS_STAGES)) \
	    --kit $(HOLD_INPUTS_BAD)/kit --out $(HOLD_INPUTS_BAD)/inputs.csv > $(HOLD_INPUTS_BAD)/inputs_read.csv
	if $(hold_inputs) collect --folder $(HOLD_INPUTS_BAD)/readings_earlier --final $(HOLD_INPUTS_BAD)/layout/final.odb \
	    --run $(HOLD_INPUTS_BAD)/run_earlier --stages $(addprefix $(HOLD_INPUTS_BAD)/layout/,$(HOLD_INPUTS_STAGES)) \
	    --kit $(HOLD_INPUTS_BAD)/kit --out $(HOLD_INPUTS_BAD)/inputs_earlier.csv > $(HOLD_INPUTS_BAD)/run_earlier.log 2>&1; \
	    then echo "hold inputs passed a sign-off run of an earlier layout"; exit 1; fi
	grep -q "was made on another layout than the final one" $(HOLD_INPUTS_BAD)/run_earlier.log
	{ echo "# top: inputs read, with their SHA-256"; cat $(HOLD_INPUTS_BAD)/inputs_read.csv; } > $(HOLD_INPUTS_BAD)/summary.txt
	$(hold_inputs) current $(HOLD_INPUTS_BAD)/summary.txt --final $(HOLD_INPUTS_BAD)/layout/final.odb
	if $(hold_inputs) current $(HOLD_INPUTS_BAD)/summary.txt --final $(HOLD_INPUTS_BAD)/rebuilt/final.odb \
	    > $(HOLD_INPUTS_BAD)/rebuilt.log 2>&1; then echo "hold inputs passed a summary of an earlier layout"; exit 1; fi
	grep -q "was read from another layout" $(HOLD_INPUTS_BAD)/rebuilt.log
	cat $(HOLD_INPUTS_BAD)/run_earlier.log $(HOLD_INPUTS_BAD)/rebuilt.log
