# Satinwood-FCP 1,200 MHz grade

include tools/grade.mk

# The grade lays out release 1.2's sources (the frozen RTL with the ECO's patches) anew, with the core clock at
# 833.33 ps and its own patch of the read-ahead buffer. Its constraints stand in their own folder under the base
# grade's file names; its layout runs the base grade's floorplan, routing and finish scripts, and its own
# placement and clock trees.
GRADE_BUILD := build/fcp1200
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO_PATCHES) eco/fcp1200_rtl.patch
GRADE_RTL = $(GRADE_SOURCE)/rtl/fcp_pkg.sv $(filter-out $(GRADE_SOURCE)/rtl/fcp_pkg.sv,$(sort $(wildcard $(GRADE_SOURCE)/rtl/*.sv)))
GRADE_CONSTRAINTS := constraints/fcp1200
GRADE_SDC := $(sort $(wildcard $(GRADE_CONSTRAINTS)/*.sdc)) constraints/fcp_ports.sdc
GRADE_CORE_CLOCK := core_clk=0.83333
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/fcp1200.toml
GRADE_LAYOUT := FCP_CONSTRAINTS=$(GRADE_CONSTRAINTS) $(LAYOUT_GRADE)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) CONSTRAINTS="$(GRADE_SDC)" \
  FLOW_COMMON="flow/settings.tcl flow/load.tcl flow/grade.tcl $(GRADE_SDC)" \
  LAYOUT="$(GRADE_LAYOUT)" RTL="$(GRADE_RTL)" DESIGN_JSON=$(GRADE_DESIGN)

# Synthesis maps to RVT and LVT only, so that SLVT comes in through layout repair on failing paths alone
GRADE_VT := R L

.PHONY: fcp1200-source fcp1200-synth fcp1200-floorplan fcp1200-place-global fcp1200-place fcp1200-layout \
        grade-synth grade-place-global grade-place grade-cts

# Release 1.2's sources with the grade's patch, and the grade's design description with its core clock
fcp1200-source:
	python3 scripts/eco_source.py --patches $(GRADE_PATCHES) --out $(GRADE_SOURCE) --copy rtl tb tests/cases tests/unit
	python3 scripts/grade_design.py --design $(GRADE_SOURCE)/design.json --clock $(GRADE_CORE_CLOCK) \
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
	  flow/fcp1200/pins.tcl flow/fcp1200/link_stage.tcl flow/fcp1200/spares.tcl flow/fcp1200/spare_groups.tcl \
	  flow/fcp1200/scan_stitch.tcl flow/fcp1200/release12_places.txt,\
	  $(BUILD)/$(GLOBAL).odb $(BUILD)/scan_chains.txt,$(LAYOUT) flow/fcp1200/place_global.tcl)

grade-place:
	$(call stage,place_detail,$(BUILD)/$(GLOBAL).odb $(FLOW_COMMON) flow/grade.tcl flow/fcp1200/place_detail.tcl,\
	  $(BUILD)/$(PLACED).odb,$(LAYOUT) flow/fcp1200/place_detail.tcl)
	$(MAKE) --no-print-directory timing

# Clock trees of the grade's own, then routing, finish and the timing ECO: the base grade's scripts, with the
# grade's constraints
fcp1200-layout: fcp1200-place
	$(GRADE_MAKE) grade-cts
	$(GRADE_MAKE) -o cts eco

grade-cts:
	$(call stage,cts,$(BUILD)/$(PLACED).odb $(BACKEND_COMMON) flow/fcp1200/cts.tcl flow/fcp1200/release12_places.txt \
	  flow/fcp1200/spares_fill.tcl \
	  flow/fcp1200/spare_groups.tcl,$(BUILD)/4_1_cts.odb,\
	  $(BACKEND) flow/fcp1200/cts.tcl)

# GDS, hand-off views, picture and duty cycle of the grade's final layout
GRADE_PICTURE := doc/layout_fcp1200.png
fcp1200-views: fcp1200-layout
	$(GRADE_MAKE) -o place -o eco gds views-build duty-cycle grade-picture

grade-picture:
	$(call stage,picture,$(BUILD)/$(FINAL).def flow/picture.tcl,$(GRADE_PICTURE),\
	  FCP_PICTURE_DEF=$(BUILD)/$(FINAL).def FCP_PICTURE=$(GRADE_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl)

# Setup slack by path class at placement and on the final layout
.PHONY: fcp1200-classes
fcp1200-classes:
	$(foreach stage,$(PLACED) $(FINAL),FCP_STAGE=$(stage) $(GRADE_MAKE) grade-classes &&) true

grade-classes:
	@mkdir -p $(BUILD)
	$(LAYOUT) flow/fcp1200/classes.tcl > $(BUILD)/classes_$(FCP_STAGE).log 2>&1 || { tail -20 $(BUILD)/classes_$(FCP_STAGE).log; exit 1; }
	@cat $(BUILD)/classes_$(FCP_STAGE).txt

# The project's checks on the grade's final layout, with its own clock targets, link stage and spare cells
GRADE_CHECKS = CHECKS_BUILD=$(GRADE_BUILD) CHECKS_STAGE=$(FINAL) CHECKS_CHAINS=$(GRADE_BUILD)/scan_chains.txt \
  RATE_NETLIST=$(GRADE_BUILD)/$(FINAL).v SYNTH_NETLIST=$(GRADE_BUILD)/1_synth.v CHECKS_DESIGN=$(GRADE_DESIGN) \
  CHECKS_WORK=build/checks/$(notdir $(GRADE_BUILD))
.PHONY: checks-fcp1200
checks-fcp1200:
	@status=0; \
	$(MAKE) --no-print-directory check-scan check-capture check-xprop check-slvt check-chains check-rate-switch \
	  $(GRADE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-clocks-1200 check-link-stage check-spares || status=1; \
	python3 scripts/release_places.py --def build/fcp_eco1/6_3_eco1.def --out flow/fcp1200/release12_places.txt \
	  --check || status=1; \
	exit $$status

# The capture check's bad inputs, made from the grade's final and synthesized netlists
.PHONY: check-capture-fails-1200
check-capture-fails-1200:
	$(MAKE) --no-print-directory check-capture-fails $(GRADE_CHECKS)

# The grade's sign-off: its layout, views and picture, the sign-off command on fcp1200.toml, then its checks.
# The checks run even when sign-off fails, and the target fails when either does.
.PHONY: signoff-1200
signoff-1200: fcp1200-views eco1
	@status=0; \
	$(SIGNOFF_ONE) signoff run signoff/fcp1200.toml $(SIGNOFF_ARGS) --out build/signoff/fcp1200 || status=1; \
	$(MAKE) --no-print-directory checks-fcp1200 || status=1; \
	exit $$status

# What CI runs of the grade: the lock and the design description on its configuration (in a clone without the
# locked files the lock has nothing to compare, and a run of the lock alone would judge nothing), then its flow
# through global placement with the constraint check, equivalence, the sign-off command's early checks, the
# floorplan check and the spare cells
.PHONY: fcp1200-ci
fcp1200-ci: fcp1200-place-global
	signoff run $(GRADE_CONFIG) --only lock,design --out build/signoff_ci_$(notdir $(GRADE_BUILD))
	$(GRADE_MAKE) grade-check-flow CHECK_STAGE=$(GLOBAL)
	$(MAKE) --no-print-directory check-flow-spares-fails
	$(GRADE_MAKE) equivalence EQ_STAGE=$(GLOBAL)
	signoff run $(GRADE_CONFIG) --early $(GRADE_BUILD)/$(GLOBAL).def --out build/signoff_early_$(notdir $(GRADE_BUILD))
	$(GRADE_MAKE) check-floorplan EARLY_STAGE=$(GLOBAL)
	$(MAKE) --no-print-directory check-spares SPARES_DEF=$(GRADE_BUILD)/$(GLOBAL).def \
	  SPARES_FIGURES=$(GRADE_BUILD)/checks/spares_$(GLOBAL).txt

# Constraints, macros and supplies of a placed stage in every mode. The spare flops' clock pins are tied low,
# so the timer lists them as unclocked, and the check passes a stage whose only miss is that list.
.PHONY: grade-check-flow check-flow-spares-fails
grade-check-flow:
	@mkdir -p $(BUILD)
	@for mode in $(MODES); do \
	  echo "check-flow: $$mode at $(CHECK_STAGE)"; \
	  FCP_MODE=$$mode FCP_STAGE=$(CHECK_STAGE) $(LAYOUT) flow/check.tcl > $(BUILD)/check_$(CHECK_STAGE)_$$mode.log 2>&1; \
	  grep "^check" $(BUILD)/check_$(CHECK_STAGE)_$$mode.log; \
	done
	@if grep -E "$(LAYOUT_UNMATCHED)" $(BUILD)/check_$(CHECK_STAGE)_*.log; then \
	  echo "check-flow: a constraint names nothing"; exit 1; fi
	@echo "check-flow: every constraint names something"
	python3 scripts/check_flow_spares.py --def $(BUILD)/$(CHECK_STAGE).def --stage $(BUILD)/$(CHECK_STAGE) --modes $(MODES)

# The same judgement on a copy of func64's report in which a functional flop is unclocked as well, which it
# must refuse
check-flow-spares-fails: DOCTORED_FLOW := build/checks/flow_spares_$(notdir $(GRADE_BUILD))
check-flow-spares-fails:
	@rm -rf $(DOCTORED_FLOW) && mkdir -p $(DOCTORED_FLOW)
	awk 'NR == 1 { $$4 += 1 } { print } END { print "  u_credit_mgr.granted[0]$$_SDFF_PP0_/CLK" }' \
	  $(GRADE_BUILD)/check_$(GLOBAL)_func64.txt > $(DOCTORED_FLOW)/check_$(GLOBAL)_func64.txt
	@python3 scripts/check_flow_spares.py --def $(GRADE_BUILD)/$(GLOBAL).def --stage $(GRADE_BUILD)/$(GLOBAL) \
	  --modes func64 --report-folder $(DOCTORED_FLOW) > $(DOCTORED_FLOW)/check.log 2>&1; status=$$?; \
	cat $(DOCTORED_FLOW)/check.log; \
	if [ $$status = 1 ] && grep -q "not a spare flop's clock pin: u_credit_mgr.granted" $(DOCTORED_FLOW)/check.log; then \
	  echo "check-flow-spares-fails: the functional flop's clock pin was refused, as it must be"; \
	else \
	  echo "check-flow-spares-fails: the functional flop's clock pin was not refused (exit $$status)"; exit 1; \
	fi

# The grade's hand-off views beside release 1.2's, and their read-back
.PHONY: check-views-1200 check-views-fails-1200
check-views-1200:
	$(GRADE_MAKE) check-views-build VIEW_CHECKS=build/checks/views_$(notdir $(GRADE_BUILD))

check-views-fails-1200:
	$(GRADE_MAKE) check-views-fails-build
