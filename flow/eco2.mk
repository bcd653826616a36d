# Functional ECO 2 on the release 1.2 layout: the three-word read-ahead buffer and the latched loaded report

ECO2_BUILD := build/fcp_eco2
ECO2_SOURCE := $(ECO2_BUILD)/src
ECO2_FINAL := 6_4_eco2
# ECO 2's patches apply after ECO 1's to a copy of the frozen sources
ECO2_PATCHES = $(ECO_PATCHES) eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch eco/eco2_unit.patch)
ECO2_RTL = $(ECO2_SOURCE)/rtl/fcp_pkg.sv $(filter-out $(ECO2_SOURCE)/rtl/fcp_pkg.sv,$(sort $(wildcard $(ECO2_SOURCE)/rtl/*.sv)))

.PHONY: eco2-source unit-eco2

eco2-source:
	python3 scripts/eco_source.py --patches $(ECO2_PATCHES) --out $(ECO2_SOURCE) --copy rtl tb tests/cases tests/unit

# The unit testbenches of the twice-patched copy, on its RTL
unit-eco2: eco2-source
	bash $(ECO2_SOURCE)/tests/unit/link/run.sh
	bash $(ECO2_SOURCE)/tests/unit/datapath/run.sh
	bash $(ECO2_SOURCE)/tests/unit/control/run.sh

# Synthesize the twice-patched RTL like release 1.2's synthesis, patch release 1.2's routed database and lay
# the patch out. ECO 1's stages rebuild release 1.2 first, from the frozen scripts.
ECO2_START := $(ECO_BUILD)
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) FINAL=$(ECO2_FINAL) FINAL_TARGET=eco2-layout \
  START_BUILD=$(ECO2_START)

.PHONY: eco2 eco2-synth eco2-patch eco2-place eco2-layout
eco2: eco1 eco2-source
	$(ECO2_MAKE) -j1 eco2-synth eco2-patch eco2-layout

eco2-synth:
	$(call stage,eco2_synth,$(ECO2_RTL) tools/synth_eco.tcl tools/tools.mk $(CONSTRAINTS) \
	  $(START_BUILD)/synth/choices.txt $(START_BUILD)/1_synth.v,$(BUILD)/1_synth.v,\
	  rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth && \
	  FCP_SYNTH_DIR=$(BUILD)/synth FCP_RTL="$(ECO2_RTL)" FCP_LIKE=$(START_BUILD)/synth/choices.txt $(ECO_SYNTH_ENV) \
	    $(SYNTHESIS_ECO) && \
	  cp $(BUILD)/synth/fcp_top.v $(BUILD)/1_synth.v)
	@grep -h "$(SYNTH_LIKE_NOTE)" $(BUILD)/eco2_synth.log || true

eco2-patch:
	$(call stage,eco2_patch,$(START_BUILD)/$(ECO_FINAL).v $(START_BUILD)/scan_chains.txt $(START_BUILD)/1_synth.v \
	  $(BUILD)/1_synth.v scripts/eco2_netlist.py,$(BUILD)/patch.tcl $(BUILD)/patch.txt $(BUILD)/scan_chains.txt,\
	  python3 scripts/eco2_netlist.py --start $(START_BUILD)/$(ECO_FINAL).v --reference $(START_BUILD)/1_synth.v \
	    --synth $(BUILD)/1_synth.v --tcl $(BUILD)/patch.tcl --report $(BUILD)/patch.txt \
	    --chains $(START_BUILD)/scan_chains.txt --chains-out $(BUILD)/scan_chains.txt)
	@head -14 $(BUILD)/patch.txt

# Place the patch on the locked start and clock its registers, then judge it before routing
eco2-place:
	$(call stage,eco2_place,$(START_BUILD)/$(ECO_FINAL).odb $(START_BUILD)/$(ECO_FINAL).spef $(BUILD)/patch.tcl \
	  $(BACKEND_COMMON) flow/eco1_report.tcl flow/eco2_common.tcl flow/eco2_place.tcl,\
	  $(BUILD)/6_4_eco2_placed.odb $(BUILD)/6_4_eco2_placed.txt $(BUILD)/eco2_clock_leaves.txt,\
	  FCP_ECO_START=$(START_BUILD) FCP_ECO_PATCH=$(BUILD)/patch.tcl $(ECO_LAYOUT) flow/eco2_place.tcl)
	@cat $(BUILD)/6_4_eco2_placed.txt

# The whole layout step: the placement above again, then repair, routing, fill and extraction
eco2-layout:
	$(call stage,eco2_layout,$(START_BUILD)/$(ECO_FINAL).odb $(START_BUILD)/$(ECO_FINAL).spef $(BUILD)/patch.tcl \
	  $(BACKEND_COMMON) flow/eco1_report.tcl flow/eco2_common.tcl flow/eco2_place.tcl flow/eco2_route.tcl,\
	  $(BUILD)/$(ECO2_FINAL).odb $(BUILD)/$(ECO2_FINAL).def $(BUILD)/$(ECO2_FINAL).spef,\
	  FCP_ECO_START=$(START_BUILD) FCP_ECO_PATCH=$(BUILD)/patch.tcl FCP_ECO2_ROUTE=1 $(ECO_LAYOUT) flow/eco2_place.tcl)
	@cat $(BUILD)/$(ECO2_FINAL)_changes.txt

# GDS, hand-off views, picture and duty cycle of release 1.3's layout. The picture has a file of its own, so
# that release 1.2's chain keeps writing its own.
ECO2_PICTURE := doc/layout_eco2.png
.PHONY: eco2-views eco2-picture
eco2-views: eco2
	$(ECO2_MAKE) gds views-build eco2-picture duty-cycle

eco2-picture:
	$(call stage,picture,$(BUILD)/$(FINAL).def flow/picture.tcl,$(ECO2_PICTURE),\
	  FCP_PICTURE_DEF=$(BUILD)/$(FINAL).def FCP_PICTURE=$(ECO2_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl)

# The project's checks on release 1.3's layout, the ECOs' runs on their RTLs and the proofs of release 1.3
ECO2_CHECKS = CHECKS_BUILD=$(ECO2_BUILD) CHECKS_STAGE=$(ECO2_FINAL) CHECKS_CHAINS=$(ECO2_BUILD)/scan_chains.txt \
  RATE_NETLIST=$(ECO2_BUILD)/$(ECO2_FINAL).v SYNTH_NETLIST=$(ECO2_BUILD)/1_synth.v \
  CLOCKS_SIGNOFF=build/signoff/fcp_eco2/report.json CHECKS_DESIGN=$(ECO2_SOURCE)/design.json
ECO2_PROOFS ?= prove-room-eco2 prove-buffer prove-same-buffer
.PHONY: checks-eco2 signoff-1.3
checks-eco2:
	@status=0; \
	$(ECO2_MAKE) checks $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-eco2-frozen check-eco2-kept unit-eco2 eco2-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-runs || status=1; \
	$(MAKE) --no-print-directory $(ECO2_PROOFS) || status=1; \
	exit $$status

# The sign-off of release 1.3: release 1.1's layout and ECO 1 from their frozen scripts, ECO 2 on that
# database, its views and picture, the sign-off command on fcp_eco2.toml, then the checks above. The checks run
# even when sign-off fails, and the target fails when either does.
signoff-1.3: eco2-views
	@status=0; \
	$(SIGNOFF_ONE) signoff run signoff/fcp_eco2.toml $(SIGNOFF_ARGS) --out build/signoff/fcp_eco2 || status=1; \
	$(MAKE) --no-print-directory checks-eco2 || status=1; \
	exit $$status

# Hand-off views of release 1.3 and their read-back. It shares one abstract with releases 1.2 and 2.0, so all
# three LEF files must be equal.
.PHONY: views-1.3 check-views-1.3 check-views-fails-1.3
views-1.3: eco2-views views-1.2 fcp1200-views

check-views-1.3:
	$(ECO2_MAKE) check-views-build VIEW_CHECKS=build/checks/views_fcp_eco2
	cmp $(ECO2_BUILD)/views/fcp_top.lef $(ECO_BUILD)/views/fcp_top.lef
	cmp $(ECO2_BUILD)/views/fcp_top.lef $(GRADE_BUILD)/views/fcp_top.lef
	@echo "check-views: releases 1.2, 1.3 and 2.0 have the same abstract"

check-views-fails-1.3:
	$(ECO2_MAKE) check-views-fails-build

# Setup slack by path class at SS on release 1.2's final layout, and on ECO 2's layout placed and final
.PHONY: eco2-classes classes-stage
eco2-classes:
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FCP_STAGE=$(ECO_FINAL) classes-stage
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) FCP_STAGE=6_4_eco2_placed classes-stage
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) FCP_STAGE=$(ECO2_FINAL) classes-stage

classes-stage:
	FCP_STAGE=$(FCP_STAGE) $(LAYOUT) flow/eco2_classes.tcl > $(BUILD)/classes_$(FCP_STAGE).log 2>&1 || \
	  { tail -20 $(BUILD)/classes_$(FCP_STAGE).log; exit 1; }
	@cat $(BUILD)/classes_$(FCP_STAGE).txt

# The frozen table of fcp_eco2.toml, written from the netlist patch and the clock record, and its check
.PHONY: eco2-frozen check-eco2-frozen
eco2-frozen:
	python3 scripts/eco2_frozen.py --report $(ECO2_BUILD)/patch.txt --leaves $(ECO2_BUILD)/eco2_clock_leaves.txt \
	  --out signoff/fcp_eco2_frozen.toml

check-eco2-frozen:
	python3 scripts/eco2_frozen.py --report $(ECO2_BUILD)/patch.txt --leaves $(ECO2_BUILD)/eco2_clock_leaves.txt \
	  --out signoff/fcp_eco2_frozen.toml --check

# Clock record of ECO 2: the loads of the leaves that took new sinks before and after, on each layout's own
# extraction, and how far the kept sinks' arrivals moved at SS
.PHONY: eco2-clock-record
eco2-clock-record:
	@mkdir -p $(ECO2_BUILD)/checks
	FCP_CLOCK_LAYOUT=$(ECO_BUILD)/$(ECO_FINAL) FCP_CLOCK_OUT=$(ECO2_BUILD)/checks/clock_before.txt \
	  $(ECO_LAYOUT) flow/eco2_clock_report.tcl > $(ECO2_BUILD)/checks/clock_before.log 2>&1
	FCP_CLOCK_LAYOUT=$(ECO2_BUILD)/$(ECO2_FINAL) FCP_CLOCK_OUT=$(ECO2_BUILD)/checks/clock_after.txt \
	  $(ECO_LAYOUT) flow/eco2_clock_report.tcl > $(ECO2_BUILD)/checks/clock_after.log 2>&1
	python3 scripts/eco2_clock_record.py --before $(ECO2_BUILD)/checks/clock_before.txt \
	  --after $(ECO2_BUILD)/checks/clock_after.txt --record $(ECO2_BUILD)/eco2_clock_leaves.txt \
	  --out $(ECO2_BUILD)/checks/clock_leaves.txt

# Cell density around the output stage before and after
.PHONY: eco2-density
eco2-density:
	@mkdir -p $(ECO2_BUILD)/checks
	python3 scripts/eco2_density.py --before $(ECO_BUILD)/$(ECO_FINAL).def --after $(ECO2_BUILD)/$(ECO2_FINAL).def \
	  --out $(ECO2_BUILD)/checks/density.txt

# No cell of release 1.2 moves or changes drive in ECO 2, and the check refuses a copy of the ECO's DEF with one
# kept cell moved by one site
.PHONY: check-eco2-kept check-eco2-kept-fails
check-eco2-kept:
	@mkdir -p $(ECO2_BUILD)/checks
	python3 scripts/check_eco_kept.py --start $(ECO_BUILD)/$(ECO_FINAL).def --layout $(ECO2_BUILD)/$(ECO2_FINAL).def \
	  --figures $(ECO2_BUILD)/checks/kept.txt

check-eco2-kept-fails:
	@mkdir -p build/checks
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r'(- _44652_ \S+ \+ PLACED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  open(sys.argv[2], 'w').write(text)" $(ECO2_BUILD)/$(ECO2_FINAL).def build/checks/eco2_kept_moved.def
	@if python3 scripts/check_eco_kept.py --start $(ECO_BUILD)/$(ECO_FINAL).def --layout build/checks/eco2_kept_moved.def \
	  --figures build/checks/eco2_kept_moved.txt | grep "MISS _44652_"; then \
	  echo "check-eco2-kept-fails: the layout with a kept cell moved was refused, as it must be"; \
	else \
	  echo "check-eco2-kept-fails: the layout with a kept cell moved was not refused"; exit 1; \
	fi

# Equivalence of release 1.3's synthesized netlist with its RTL, which must compare the reference's unknowns
# strictly, because the patch reads no array past its end
.PHONY: eco2-equivalence
eco2-equivalence: eco2-source
	$(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) EQ_STAGE=1_synth RTL="$(ECO2_RTL)" equivalence
	@grep -q "^eqcheck: golden_x free" $(ECO2_BUILD)/equivalence_1_synth.log || \
	  { echo "eco2-equivalence: the job did not compare unknowns strictly"; exit 1; }
	@echo "eco2-equivalence: equivalent, with unknowns compared strictly"
