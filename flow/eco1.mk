# Functional ECO on the release 1.1 layout: frame FIFO read gap

# The patches apply to a copy of the frozen sources, and the ECO's results stay apart from the frozen build
ECO_BUILD := build/fcp_eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_FINAL := 6_3_eco1
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/unit.patch
ECO_RTL = $(ECO_SOURCE)/rtl/fcp_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/fcp_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv)))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL=$(ECO_FINAL) FINAL_TARGET=eco1-layout \
  START_BUILD=$(BUILD)
START_BUILD ?= $(BUILD)

# The ECO's layout step runs on eight threads, apart from the frozen stages' four
ECO_THREADS := 8
ECO_LAYOUT := FCP_THREADS=$(ECO_THREADS) OMP_NUM_THREADS=$(ECO_THREADS) $(LAYOUT)

.PHONY: eco-source eco1 eco1-reference eco1-synth eco1-patch eco1-layout signoff-1.1 views-1.1

# Apply the patches to a copy of the frozen sources
eco-source:
	python3 scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SOURCE) --copy rtl tb tests/cases tests/unit

# The unit testbenches of the patched copy, on the patched RTL; they build under the copy's own build folder
.PHONY: unit-eco1
unit-eco1: eco-source
	bash $(ECO_SOURCE)/tests/unit/link/run.sh
	bash $(ECO_SOURCE)/tests/unit/datapath/run.sh
	bash $(ECO_SOURCE)/tests/unit/control/run.sh

# Synthesize the patched RTL as the frozen release's synthesis built the parts that the patch leaves alike,
# patch the frozen final database and lay the patch out. The four steps run one after the other, since each
# reads the one before and make -j would start them together.
eco1: eco eco-source
	$(ECO_MAKE) -j1 eco1-reference eco1-synth eco1-patch eco1-layout

# Synthesize the frozen RTL again with the ECO's script, which must give the frozen netlist byte for byte and
# writes the record of how each operator was built
ECO_SYNTH_ENV = FCP_DONT_USE="$(SYNTHESIS_DONT_USE)" FCP_EFFORT=$(SYNTHESIS_EFFORT) FCP_SDC=constraints/func64.sdc
FROZEN_RTL = rtl/fcp_pkg.sv $(filter-out rtl/fcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
eco1-reference:
	$(call stage,eco1_reference,$(FROZEN_RTL) tools/synth_eco.tcl tools/tools.mk $(CONSTRAINTS) \
	  $(START_BUILD)/1_synth.v,$(BUILD)/reference/choices.txt,\
	  rm -rf $(BUILD)/reference && mkdir -p $(BUILD)/reference && \
	  FCP_SYNTH_DIR=$(BUILD)/reference FCP_RTL="$(FROZEN_RTL)" $(ECO_SYNTH_ENV) $(SYNTHESIS_ECO) && \
	  cmp $(BUILD)/reference/fcp_top.v $(START_BUILD)/1_synth.v)

# Synthesize the patched RTL like the reference
eco1-synth:
	$(call stage,eco1_synth,$(ECO_RTL) tools/synth_eco.tcl tools/tools.mk $(CONSTRAINTS) \
	  $(BUILD)/reference/choices.txt,$(BUILD)/1_synth.v,\
	  rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth && \
	  FCP_SYNTH_DIR=$(BUILD)/synth FCP_RTL="$(ECO_RTL)" FCP_LIKE=$(BUILD)/reference/choices.txt $(ECO_SYNTH_ENV) \
	    $(SYNTHESIS_ECO) && \
	  cp $(BUILD)/synth/fcp_top.v $(BUILD)/1_synth.v)
	@grep -h "$(SYNTH_LIKE_NOTE)" $(BUILD)/eco1_synth.log || true

eco1-patch:
	$(call stage,eco1_patch,$(START_BUILD)/$(FINAL_OF_START).v $(START_BUILD)/scan_chains.txt $(BUILD)/1_synth.v \
	  scripts/eco_netlist.py,$(BUILD)/patch.tcl $(BUILD)/patch.txt $(BUILD)/scan_chains.txt,\
	  python3 scripts/eco_netlist.py --start $(START_BUILD)/$(FINAL_OF_START).v --synth $(BUILD)/1_synth.v \
	    --tcl $(BUILD)/patch.tcl --report $(BUILD)/patch.txt --chains $(START_BUILD)/scan_chains.txt \
	    --chains-out $(BUILD)/scan_chains.txt)
	@head -10 $(BUILD)/patch.txt

eco1-layout:
	$(call stage,eco1_layout,$(START_BUILD)/$(FINAL_OF_START).odb $(START_BUILD)/$(FINAL_OF_START).spef \
	  $(BUILD)/patch.tcl $(BACKEND_COMMON) flow/eco1.tcl flow/eco1_report.tcl,\
	  $(BUILD)/$(ECO_FINAL).odb $(BUILD)/$(ECO_FINAL).def $(BUILD)/$(ECO_FINAL).spef,\
	  FCP_ECO_START=$(START_BUILD) FCP_ECO_PATCH=$(BUILD)/patch.tcl $(ECO_LAYOUT) flow/eco1.tcl)
	@cat $(BUILD)/$(ECO_FINAL)_changes.txt

FINAL_OF_START := 6_2_eco

# Hand-off views of release 1.2, and of release 1.1
.PHONY: views-1.2 check-views-1.2
views-1.2: eco1
	$(ECO_MAKE) views-build

views-1.1: views-build

# Read release 1.2's hand-off views back
check-views-1.2:
	$(ECO_MAKE) check-views-build VIEW_CHECKS=build/checks/views_fcp_eco1

# Setup slack at SS of the credit loop's registers and through the ECO's cells, on both layouts
.PHONY: eco1-loop
eco1-loop:
	@mkdir -p $(ECO_BUILD)/checks && rm -f $(ECO_BUILD)/checks/credit_loop.txt
	for layout in $(BUILD)/$(FINAL_OF_START) $(ECO_BUILD)/$(ECO_FINAL); do \
	  FCP_LOOP_LAYOUT=$$layout FCP_LOOP_REPORT=$(ECO_BUILD)/checks/credit_loop.txt \
	    $(ECO_LAYOUT) flow/eco1_loop.tcl > $(ECO_BUILD)/checks/credit_loop_$$(basename $$layout).log 2>&1 || exit 1; \
	done
	@cat $(ECO_BUILD)/checks/credit_loop.txt
