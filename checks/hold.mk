# Hold buffers and hold slack by endpoint class, at both levels (make hold-classes)
#
# For each level: the hold buffers of the final layout by class; the hold
# slack of each class before any hold repair (the clock tree stage with its
# hold buffers taken out, on placement estimates); after repair on the global
# routes; and at sign-off, on the parasitics of the level's sign-off run. The
# loss tables give what routing, fill and extraction took between the global
# routes and sign-off, for the endpoints within 25 ps of the targets.

HOLD_OUT := build/hold_classes
HOLD_SLICE_RUN ?= build/signoff/full-$(SLICE)
HOLD_TOP_RUN ?= build/signoff/full-$(TOP)
hold_run = $(PNR) -exit checks/hold_classes.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

.PHONY: hold-classes hold-classes-slice hold-classes-top hold-loss-bad hold-limits hold-limits-bad
hold-classes: hold-classes-slice hold-classes-top
	@cat $(HOLD_OUT)/slice/summary.txt $(HOLD_OUT)/top/summary.txt

# hold buffers of the final layouts against the plan's limits (Hold targets)
HOLD_LIMIT_SLICE := 1500
HOLD_LIMIT_TOP := 2000
hold-limits:
	python3 -B checks/hold_limits.py $(HOLD_OUT)/slice/summary.txt $(HOLD_LIMIT_SLICE)
	python3 -B checks/hold_limits.py $(HOLD_OUT)/top/summary.txt $(HOLD_LIMIT_TOP)

# a count over the limit, and a summary without its count, must fail
hold-limits-bad:
	@mkdir -p $(HOLD_OUT)/bad
	if python3 -B checks/hold_limits.py tests/cases/hold_loss/summary_over.txt $(HOLD_LIMIT_SLICE) \
	    > $(HOLD_OUT)/bad/limits_over.log 2>&1; then echo "hold limit check passed 5,681 buffers"; exit 1; fi
	if python3 -B checks/hold_limits.py tests/cases/hold_loss/summary_no_count.txt $(HOLD_LIMIT_SLICE) \
	    > $(HOLD_OUT)/bad/limits_no_count.log 2>&1; then echo "hold limit check passed a summary without a count"; exit 1; fi
	cat $(HOLD_OUT)/bad/limits_over.log $(HOLD_OUT)/bad/limits_no_count.log

# $(call hold_level,LEVEL,ENV,SDC,DB_CTS,DB_GRT,DB_FINAL,RUN)
define hold_level
	@mkdir -p $(HOLD_OUT)/$(1)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(6) HOLD_OUT=$(HOLD_OUT)/$(1) $(call hold_run,$(HOLD_OUT)/$(1)/count.log)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(4) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_TAG=before_repair HOLD_TIMING=1 \
	    HOLD_STRIP=1 HOLD_PARASITICS=placement HOLD_SDC=$(3) $(call hold_run,$(HOLD_OUT)/$(1)/before_repair.log)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(5) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_TAG=global_route HOLD_TIMING=1 \
	    HOLD_PARASITICS=global_route HOLD_SDC=$(3) $(call hold_run,$(HOLD_OUT)/$(1)/global_route.log)
	$(2) HOLD_LEVEL=$(1) HOLD_DB=$(6) HOLD_OUT=$(HOLD_OUT)/$(1) HOLD_TAG=signoff HOLD_TIMING=1 \
	    HOLD_PARASITICS=$(7)/parasitics HOLD_SDC=$(3) $(call hold_run,$(HOLD_OUT)/$(1)/signoff.log)
	python3 -B checks/hold_loss.py $(HOLD_OUT)/$(1)/hold_slack_global_route.csv \
	    $(HOLD_OUT)/$(1)/hold_slack_signoff.csv --out $(HOLD_OUT)/$(1)/loss.csv > $(HOLD_OUT)/$(1)/loss.log
	{ echo "# $(1): hold buffers by class in the final layout"; cat $(HOLD_OUT)/$(1)/hold_buffers_final.csv; \
	  echo "# $(1): hold slack by class before repair (placement estimates)"; cat $(HOLD_OUT)/$(1)/hold_worst_before_repair.csv; \
	  echo "# $(1): hold slack by class at sign-off"; cat $(HOLD_OUT)/$(1)/hold_worst_signoff.csv; \
	  echo "# $(1): slack lost from global routes to sign-off, endpoints within 25 ps"; cat $(HOLD_OUT)/$(1)/loss.csv; } \
	    > $(HOLD_OUT)/$(1)/summary.txt
endef

hold-classes-slice:
	$(call hold_level,slice,$(SLICE_ENV),$(SLICE_SDC),$(SLICE_OUT)/8_clock_tree.odb,$(SLICE_OUT)/9_global_route.odb,$(SLICE_OUT)/final.odb,$(HOLD_SLICE_RUN))

hold-classes-top:
	$(call hold_level,top,$(TOP_ENV),$(TOP_SDC),$(TOP_OUT)/10_clock_tree.odb,$(TOP_OUT)/11_global_route.odb,$(TOP_OUT)/final.odb,$(HOLD_TOP_RUN))

# a slack table with an unparsed slack must stop the loss table
hold-loss-bad:
	@mkdir -p $(HOLD_OUT)/bad
	if python3 -B checks/hold_loss.py tests/cases/hold_loss/early.csv tests/cases/hold_loss/late_bad.csv \
	    > $(HOLD_OUT)/bad/loss.log 2>&1; then echo "loss table written from an unparsed slack"; exit 1; fi
	cat $(HOLD_OUT)/bad/loss.log
