# Satinwood-FCP 1,200 MHz grade

include tools/grade.mk

# The grade lays out release 1.2's sources (the frozen RTL with the ECO's patches) anew, with the core clock at
# 833.33 ps. Its constraints stand in their own folder under the base grade's file names; its layout runs the
# base grade's floorplan, clock tree, routing and finish scripts, and its own placement.
GRADE_BUILD := build/fcp1200
GRADE_CONSTRAINTS := constraints/fcp1200
GRADE_SDC := $(sort $(wildcard $(GRADE_CONSTRAINTS)/*.sdc)) constraints/fcp_ports.sdc
GRADE_CORE_CLOCK := core_clk=0.83333
GRADE_DESIGN := $(GRADE_BUILD)/src/design.json
GRADE_LAYOUT := FCP_CONSTRAINTS=$(GRADE_CONSTRAINTS) $(LAYOUT_GRADE)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CONSTRAINTS="$(GRADE_SDC)" \
  FLOW_COMMON="flow/settings.tcl flow/load.tcl flow/grade.tcl $(GRADE_SDC)" \
  LAYOUT="$(GRADE_LAYOUT)" RTL="$(ECO_RTL)" DESIGN_JSON=$(GRADE_DESIGN)

# Synthesis maps to RVT and LVT only, so that SLVT comes in through layout repair on failing paths alone
GRADE_VT := R L

.PHONY: fcp1200-source fcp1200-synth fcp1200-floorplan fcp1200-place-global fcp1200-place fcp1200-layout \
        grade-synth grade-place-global grade-place

# Release 1.2's patched sources, and the grade's design description with its core clock
fcp1200-source: eco-source
	python3 scripts/grade_design.py --design $(ECO_SOURCE)/design.json --clock $(GRADE_CORE_CLOCK) \
	  --sdc $(GRADE_CONSTRAINTS)/func64.sdc --out $(GRADE_DESIGN)

fcp1200-synth: fcp1200-source
	$(GRADE_MAKE) grade-synth

fcp1200-floorplan: fcp1200-synth
	$(GRADE_MAKE) -o synth floorplan

fcp1200-place-global: fcp1200-floorplan
	$(GRADE_MAKE) grade-place-global

fcp1200-place: fcp1200-place-global
	$(GRADE_MAKE) grade-place

# The rules below run in the grade's own make call, in which BUILD, RTL, CONSTRAINTS and LAYOUT are the grade's
grade-synth:
	$(call stage,synth,$(RTL) tools/synth.tcl tools/tools.mk $(CONSTRAINTS),$(BUILD)/1_synth.v,\
	  rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth && \
	  FCP_SYNTH_DIR=$(BUILD)/synth FCP_RTL="$(RTL)" FCP_SDC=$(GRADE_CONSTRAINTS)/func64.sdc FCP_VT_LIST="$(GRADE_VT)" \
	  FCP_DONT_USE="$(SYNTHESIS_DONT_USE)" FCP_EFFORT=$(SYNTHESIS_EFFORT) $(SYNTHESIS) && \
	  cp $(BUILD)/synth/fcp_top.v $(BUILD)/1_synth.v)

grade-place-global:
	$(call stage,place_global,$(BUILD)/2_3_scan_swap.odb $(FLOW_COMMON) flow/grade.tcl flow/fcp1200/place_global.tcl \
	  flow/fcp1200/pins.tcl flow/fcp1200/link_stage.tcl flow/fcp1200/spares.tcl flow/scan_stitch.tcl \
	  flow/fcp1200/release12_places.txt,\
	  $(BUILD)/$(GLOBAL).odb $(BUILD)/scan_chains.txt,$(LAYOUT) flow/fcp1200/place_global.tcl)

grade-place:
	$(call stage,place_detail,$(BUILD)/$(GLOBAL).odb $(FLOW_COMMON) flow/grade.tcl flow/fcp1200/place_detail.tcl,\
	  $(BUILD)/$(PLACED).odb,$(LAYOUT) flow/fcp1200/place_detail.tcl)
	$(MAKE) --no-print-directory timing
