# Satinwood-FCP build

BUILD := build/fcp
THREADS := 6
PARAMS ?=
RTL ?= rtl/fcp_pkg.sv $(filter-out rtl/fcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DESIGN_JSON ?= design.json
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
MODES := func64 func32 shift capture
PLACED := 3_5_place_detail
GLOBAL := 3_3_place_global

include tools/tools.mk
include tools/messages.mk

export FCP_PLATFORM := $(FLOW_HOME)/platforms/asap7
export FCP_BUILD_DIR := $(BUILD)
export FCP_THREADS := $(THREADS)
export FCP_VT_LIST := R L SL
export FCP_MACROS := fakeram7_256x256 fakeram7_256x32 fakeram7_64x28
export OMP_NUM_THREADS := $(THREADS)
export FCP_PARAMS := $(PARAMS)

# Run a stage only when the content of its inputs or its command changed.
# $(1) name, $(2) inputs, $(3) outputs, $(4) command
define stage
	@mkdir -p $(BUILD)
	@for input in $(2); do [ -f $$input ] || { echo "$(1): input $$input is missing"; exit 1; }; done; \
	sum=$$( { echo '$(4)'; sha256sum $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(1): inputs unchanged, skipped"; \
	else \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; \
	  rm -f $(BUILD)/$(1).stamp; \
	  if ( $(4) ) > $(BUILD)/$(1).log 2>&1; then \
	    echo $$sum > $(BUILD)/$(1).stamp; echo "$(1): done"; \
	  else \
	    tail -25 $(BUILD)/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(CONSTRAINTS)

.PHONY: synth floorplan place-global place timing check-flow equivalence early check-floorplan \
        check-floorplan-fails flow-ci

# Synthesis
synth:
	$(call stage,synth,$(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(BUILD)/1_synth.v,\
	  : $(PARAMS) && rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth && \
	  FCP_SYNTH_DIR=$(BUILD)/synth FCP_RTL="$(RTL)" FCP_SDC=constraints/func64.sdc \
	  FCP_DONT_USE="$(SYNTHESIS_DONT_USE)" FCP_EFFORT=$(SYNTHESIS_EFFORT) $(SYNTHESIS) && \
	  cp $(BUILD)/synth/fcp_top.v $(BUILD)/1_synth.v)

# Floorplan, power grid and scan flop swap
floorplan: synth
	$(call stage,floorplan,$(BUILD)/1_synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,\
	  $(BUILD)/2_3_scan_swap.odb,$(LAYOUT) flow/floorplan.tcl)

# First global placement, scan stitching and timing-driven global placement
place-global: floorplan
	$(call stage,place_global,$(BUILD)/2_3_scan_swap.odb $(FLOW_COMMON) flow/place_global.tcl flow/scan_stitch.tcl,\
	  $(BUILD)/$(GLOBAL).odb $(BUILD)/scan_chains.txt,$(LAYOUT) flow/place_global.tcl)

# Repair and detailed placement, then timing of every mode
place: place-global
	$(call stage,place_detail,$(BUILD)/$(GLOBAL).odb $(FLOW_COMMON) flow/place_detail.tcl,\
	  $(BUILD)/$(PLACED).odb,$(LAYOUT) flow/place_detail.tcl)
	$(MAKE) --no-print-directory timing

timing:
	$(call stage,timing,$(BUILD)/$(PLACED).odb $(FLOW_COMMON) flow/report.tcl,\
	  $(foreach mode,$(MODES),$(BUILD)/timing_$(mode).txt),\
	  $(foreach mode,$(MODES),FCP_MODE=$(mode) FCP_STAGE=$(PLACED) $(LAYOUT) flow/report.tcl &&) true)
	@grep -H -E "^(wns_ps|tns_ps|cells|slvt_pct)" $(BUILD)/timing_*.txt

# Constraints, macros and supplies of a placed stage, in every mode
CHECK_STAGE ?= $(PLACED)
check-flow:
	$(call stage,check_$(CHECK_STAGE),$(BUILD)/$(CHECK_STAGE).odb $(FLOW_COMMON) flow/check.tcl,\
	  $(foreach mode,$(MODES),$(BUILD)/check_$(CHECK_STAGE)_$(mode).txt),\
	  $(foreach mode,$(MODES),FCP_MODE=$(mode) FCP_STAGE=$(CHECK_STAGE) $(LAYOUT) flow/check.tcl &&) true)
	@if grep -E "$(LAYOUT_UNMATCHED)" $(BUILD)/check_$(CHECK_STAGE).log; then \
	  echo "check-flow: a constraint names nothing"; rm -f $(BUILD)/check_$(CHECK_STAGE).stamp; exit 1; fi
	@echo "check-flow: every constraint names something"

# Equivalence of the last layout netlist with the RTL
EQ_STAGE ?= $(PLACED)
equivalence:
	$(call stage,equivalence_$(EQ_STAGE),$(BUILD)/$(EQ_STAGE).v $(RTL) $(EQUIVALENCE_INPUTS),$(BUILD)/eq/report.json,\
	  : $(PARAMS) && $(EQUIVALENCE) $(BUILD)/eq $(BUILD)/$(EQ_STAGE).v $(BUILD)/synth/stages $(RTL))

# The sign-off command's early checks on the placed DEF
EARLY_STAGE ?= $(PLACED)
early:
	signoff run signoff/fcp.toml -D design=$(DESIGN_JSON) --early $(BUILD)/$(EARLY_STAGE).def

# Floorplan and scan targets on the placed DEF and the flow's settings
check-floorplan:
	python3 scripts/check_floorplan.py --def $(BUILD)/$(EARLY_STAGE).def --settings flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --flops $(BUILD)/flops.txt

# The same check on a DEF with bank 1 turned by 90 degrees, and on one with the free-list SRAM moved to one
# site (54 nm) right of the next-cell SRAM, which is 8,360 nm wide, each of which it must refuse
check-floorplan-fails:
	@mkdir -p build/flow
	sed -E '/^ *- u_bank1\.u_macro /s/ (N|FN|S|FS) ;/ E ;/' $(BUILD)/$(EARLY_STAGE).def > build/flow/doctored.def
	@if python3 scripts/check_floorplan.py --def build/flow/doctored.def --settings flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --flops $(BUILD)/flops.txt; then \
	  echo "check-floorplan-fails: the DEF with a turned bank passed"; exit 1; \
	else \
	  echo "check-floorplan-fails: the DEF with a turned bank was refused, as it must be"; \
	fi
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  right = int(re.search(r'- u_next\.u_macro \S+ \+ \w+ \( (\d+) ', text).group(1)) + 8360; \
	  text = re.sub(r'(- u_free\.u_macro \S+ \+ \w+ \( )\d+', lambda m: m.group(1) + str(right + 54), text); \
	  open(sys.argv[2], 'w').write(text)" $(BUILD)/$(EARLY_STAGE).def build/flow/close_macros.def
	@if python3 scripts/check_floorplan.py --def build/flow/close_macros.def --settings flow/settings.tcl \
	  --chains $(BUILD)/scan_chains.txt --flops $(BUILD)/flops.txt | tee build/flow/close_macros.log | \
	  grep "^FAIL  u_free.u_macro and u_next.u_macro 0.054 um apart"; then \
	  echo "check-floorplan-fails: the DEF with two SRAMs one site apart was refused, as it must be"; \
	else \
	  echo "check-floorplan-fails: the DEF with two SRAMs one site apart was not refused"; exit 1; \
	fi

# Continuous integration: through global placement, then the checks
flow-ci: place-global
	$(MAKE) --no-print-directory check-flow CHECK_STAGE=$(GLOBAL)
	$(MAKE) --no-print-directory equivalence EQ_STAGE=$(GLOBAL)
	$(MAKE) --no-print-directory early EARLY_STAGE=$(GLOBAL)
	$(MAKE) --no-print-directory check-floorplan EARLY_STAGE=$(GLOBAL)
	$(MAKE) --no-print-directory check-floorplan-fails EARLY_STAGE=$(GLOBAL)

# Project checks, models and the layout after placement
include scripts/checks.mk
include scripts/grade_checks.mk
include scripts/spares.mk
include formal/model.mk
include formal/proof.mk
-include flow/backend.mk
include flow/eco1.mk
include flow/fcp1200.mk
include flow/eco2.mk
include flow/releases.mk
include scripts/eco_runs.mk

# Unit testbenches of the RTL units
.PHONY: unit bench mutants coverage ci ci-base signoff signoff-1.2 signoff-1.1 checks-eco1 rate-switch
unit:
	bash tests/unit/link/run.sh
	bash tests/unit/datapath/run.sh
	bash tests/unit/control/run.sh

# The reference model's own checks, and the testbench on the RTL as the sign-off command runs it
bench:
	python3 model/fcp_model.py --self-test
	signoff run signoff/fcp.toml -D design=$(DESIGN_JSON) --only lock,design,bench --out build/signoff_bench


mutants:
	signoff run signoff/fcp.toml -D design=$(DESIGN_JSON) --only mutants --out build/signoff_mutants

coverage:
	signoff run signoff/fcp.toml -D design=$(DESIGN_JSON) --only coverage --out build/signoff_coverage

# What CI runs on every landing: the lock, design, bench, coverage and mutants of release 1.4's configuration,
# then its flow through global placement. The 1,200 MHz grade's flow and the proofs run beside it, with their
# output shown at the end.
CI_PROOFS := prove-room prove-room-fails prove-room-release14 prove-buffer-four prove-buffer-four-fails
ci:
	python3 model/fcp_model.py --self-test
	$(MAKE) --no-print-directory eco-source release14-source release21-source
	@status=0; \
	echo "ci: the 1,200 MHz grade's checks run beside, log in build/ci_release21.log"; \
	$(MAKE) --no-print-directory release21-ci > build/ci_release21.log 2>&1 & grade=$$!; \
	echo "ci: the proofs run beside, log in build/ci_proofs.log"; \
	$(MAKE) --no-print-directory -o eco-source $(CI_PROOFS) > build/ci_proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory ci-base || status=1; \
	wait $$grade || { echo "ci: the 1,200 MHz grade's checks failed"; status=1; }; \
	wait $$proofs || { echo "ci: the proofs failed"; status=1; }; \
	cat build/ci_release21.log build/ci_proofs.log; \
	exit $$status

ci-base:
	signoff run signoff/fcp_release14.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_release14
	$(MAKE) --no-print-directory release14-ci

# Rate switch under traffic on the final routed netlist, with the duty-cycle distortion that timing of the
# same layout gives at SS, TT and FF. The simulation has no delays.
rate-switch: eco duty-cycle
	$(MAKE) --no-print-directory check-rate-switch RATE_NETLIST=$(BUILD)/$(FINAL).v
	@cat $(BUILD)/checks/rate_switch.txt $(BUILD)/checks/duty_cycle.txt

# The sign-off of the newest release of each grade: release 1.4 and release 2.1. Both compare their abstract with
# release 1.2's final DEF, which the frozen chain rebuilds, and their layouts and checks may run side by side
# (make -j2 signoff). Two sign-off runs at once, beside a CI run, ran a 48 GB machine out of memory, so each
# sign-off run waits for the other under one lock file.
SIGNOFF_ARGS ?=
SIGNOFF_ONE = mkdir -p build && flock build/.signoff.lock
signoff: signoff-1.5 signoff-2.2

# The whole sign-off of release 1.2, ECO 1: the frozen layout chain from synthesis through its ECO stage, the functional
# ECO on that database, its GDS, views and picture, then the sign-off command on the ECO's configuration, then
# the project's checks on the ECO layout and the ECO's runs on both RTLs. The checks run even when sign-off
# fails, and the target fails when either does. SIGNOFF_ARGS takes --record or --release.
ECO_CHECKS = CHECKS_BUILD=$(ECO_BUILD) CHECKS_STAGE=$(ECO_FINAL) CHECKS_CHAINS=$(ECO_BUILD)/scan_chains.txt \
  RATE_NETLIST=$(ECO_BUILD)/$(ECO_FINAL).v SYNTH_NETLIST=$(ECO_BUILD)/1_synth.v \
  CLOCKS_SIGNOFF=build/signoff/fcp_eco1/report.json CHECKS_DESIGN=$(ECO_SOURCE)/design.json
signoff-1.2: eco1
	$(ECO_MAKE) gds views-build picture duty-cycle
	@status=0; \
	$(SIGNOFF_ONE) signoff run signoff/fcp_eco1.toml $(SIGNOFF_ARGS) --out build/signoff/fcp_eco1 || status=1; \
	$(ECO_MAKE) checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-runs || status=1; \
	$(MAKE) --no-print-directory prove-room || status=1; \
	exit $$status

# The project's checks on the ECO layout alone, the ECO's runs on both RTLs and the room proof
checks-eco1:
	$(ECO_MAKE) checks $(ECO_CHECKS)
	$(MAKE) --no-print-directory eco-runs
	$(MAKE) --no-print-directory prove-room

# The same for release 1.1 alone, on its own layout and configuration
signoff-1.1: gds views-build picture duty-cycle
	@status=0; \
	$(SIGNOFF_ONE) signoff run signoff/fcp.toml -D design=$(DESIGN_JSON) $(SIGNOFF_ARGS) --out build/signoff/fcp || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_STAGE=$(FINAL) RATE_NETLIST=$(BUILD)/$(FINAL).v || status=1; \
	exit $$status
