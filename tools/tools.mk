# Tool commands and rules. Everything that names a tool, or holds its own
# options and messages, stays in this file and in tools/.

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
SIM := poppy

# slow-corner libraries for the equivalence check
ASAP7 := $(FLOW_HOME)/platforms/asap7
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(ASAP7)/lib/NLDM/fakeram_256x64.lib

# synthesis: $(call synthesize,TOP,SDC,OUT,SOURCES)
# writes OUT/TOP.v, its reports and OUT/stages for the equivalence check
define synthesize
$(SYNTH) --run-record $(3)/synth.run.json tools/synth.tcl \
    -top $(1) -sdc $(2) -out $(3) -threads $(THREADS) -stages -- $(4) > $(3)/synth.log 2>&1 \
    || { tail -20 $(3)/synth.log; exit 1; }
mv $(3)/synth.v $(3)/$(1).v
endef

# layout: $(call layout_stage,SCRIPT,LOG)
define layout_stage
LAYOUT_STAGE=$(1) $(PNR) --no-guess -exit tools/layout_stage.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# reports that read a finished stage
define layout_report
$(PNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# equivalence: $(call equivalence_reference,TOP,OUT_FILE,SOURCES)
# the scan outputs are tied low in the RTL and driven by the chains in the
# layout, so they leave the reference
define equivalence_reference
$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
    --remove-port scan_out -o $(2) $(3)
endef

# $(call equivalence_job,FOLDER,TOP): a job file in FOLDER, which holds
# ref/ref.v, net/net.v and stages/ one level down
define equivalence_job
{ echo "input_paths:"; \
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
  echo "  - ['net/net.v', 'ref/ref.v.boxes']"; \
  echo "verilog_design1_top: $(2)"; \
  echo "verilog_design2_top: $(2)"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: [stages]"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 600"; \
  echo "report_json: report.json"; \
  echo "log_file: equiv.log"; } > $(1)/job.yaml
endef

# eqcheck refuses inputs behind a symbolic link and in its own folder, so it
# runs in the real folder with the inputs one level down; only 0 is a pass
define equivalence_run
cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
    status=$$?; tail -5 run.log; \
    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)

# simulation: $(call simulate,FILE_LIST,TOP,LOG)
# Runs in four states from an unknown start. Netlists run without delays, so
# timing checks are off. A $error or a failed assertion fails the run.
SIM_SEED ?= 1
SIM_THREADS ?= 2
define simulate
$(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1 \
    || { tail -20 $(3); echo "simulation of $(2) failed, log $(3)"; exit 1; }
endef

# timing scripts of the project's own checks, run in the router's timer:
# $(call timing_check,SCRIPT,LOG); the exit status is the script's
CHECK_THREADS ?= 3
define timing_check
$(PNR) -exit -no_init -threads $(CHECK_THREADS) $(1) > $(2) 2>&1
endef
