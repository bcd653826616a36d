# Satinwood-FCP clock tree, routing, finish, hand-off views and ECO

# The layout stages after placement share the machine, so they run on four threads
BACKEND_THREADS := 4
BACKEND := FCP_THREADS=$(BACKEND_THREADS) OMP_NUM_THREADS=$(BACKEND_THREADS) $(LAYOUT)
BACKEND_COMMON := $(FLOW_COMMON)
ROUTED := 6_1_final
FINAL := 6_2_eco
FINAL_TARGET := eco
VIEWS := $(BUILD)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CORNERS := ss tt ff

.PHONY: cts route finish gds picture views-build eco duty-cycle capture-account

# Clock trees, SRAM clocks, insertion delay and repair in every mode
cts: place
	$(call stage,cts,$(BUILD)/$(PLACED).odb $(BACKEND_COMMON) flow/cts.tcl,$(BUILD)/4_1_cts.odb,\
	  $(BACKEND) flow/cts.tcl)

# Global route, repair, detailed route and fill
route: cts
	$(call stage,route,$(BUILD)/4_1_cts.odb $(BACKEND_COMMON) flow/route.tcl,$(BUILD)/5_3_fill.odb,\
	  $(BACKEND) flow/route.tcl)

# Final database and DEF, parasitics and timing of every mode and corner
finish: route
	$(call stage,finish,$(BUILD)/5_3_fill.odb $(BACKEND_COMMON) flow/finish.tcl,$(BUILD)/$(ROUTED).def,\
	  $(BACKEND) flow/finish.tcl)

# Timing ECO on the routed, filled and extracted database. It always runs, and it copies the database as the
# final one when every scene meets setup by ECO_SETUP_FLOOR ps and hold by ECO_HOLD_FLOOR ps; otherwise it repairs,
# routes the touched nets again, fills and extracts. Everything after it reads its database.
ECO_HOLD_FLOOR ?= 0
ECO_SETUP_FLOOR ?= 0
eco: finish
	$(call stage,eco,$(BUILD)/$(ROUTED).odb $(BUILD)/$(ROUTED).spef $(BACKEND_COMMON) flow/eco.tcl,\
	  $(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).def $(BUILD)/$(FINAL).spef,\
	  FCP_ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) FCP_ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) $(BACKEND) flow/eco.tcl)

# GDS: the final DEF streamed over the cells' layouts. The platform's technology file names only the
# technology LEF, and a path that counts from the DEF's folder, so the stream runs with a copy that names
# every LEF by its full path; without the cells' LEFs, flipped cells land a row too low. The SRAMs have no
# layout in the kit and stay empty cells, which the checks take as their LEF pins.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(FCP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
gds: $(FINAL_TARGET)
	$(call stage,gds,$(BUILD)/$(FINAL).def $(CELL_GDS) $(STREAM_LEFS),$(BUILD)/$(FINAL).gds,\
	  rm -rf $(BUILD)/stream && mkdir -p $(BUILD)/stream && \
	  sed "s|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|" \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(BUILD)/stream/fcp.lyt && \
	  GDS_ALLOW_EMPTY="fakeram7_.*" klayout -zz -rd tech_file=$(BUILD)/stream/fcp.lyt -rd layer_map= \
	    -rd in_def=$(BUILD)/$(FINAL).def -rd design_name=fcp_top -rd in_files="$(CELL_GDS)" -rd seal_file= \
	    -rd out_file=$(BUILD)/$(FINAL).gds -r $(FLOW_HOME)/util/def2stream.py && \
	  ! grep -q -e "ERROR" -e "Macro not found" $(BUILD)/gds.log)

# Layout picture for the README
picture: $(FINAL_TARGET)
	$(call stage,picture,$(BUILD)/$(FINAL).def flow/picture.tcl,doc/layout.png,\
	  FCP_PICTURE_DEF=$(BUILD)/$(FINAL).def FCP_PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl)

# Duty-cycle distortion from the link clock pins to the link root at SS, TT and FF
duty-cycle: $(FINAL_TARGET)
	@mkdir -p $(BUILD)/checks
	$(call stage,duty_cycle,$(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).spef $(BACKEND_COMMON) flow/duty_cycle.tcl,\
	  $(BUILD)/checks/duty_cycle.txt,\
	  rm -f $(BUILD)/checks/duty_cycle.txt && \
	  $(foreach corner,$(CORNERS),FCP_CORNER=$(corner) FCP_FINAL=$(FINAL) $(BACKEND) flow/duty_cycle.tcl &&) true)
	@cat $(BUILD)/checks/duty_cycle.txt

# Endpoints that capture times against those of shift, by class, with their worst setup and hold slack at
# SS and FF on the final extraction (the account in runs/hold_buffers.rst)
capture-account: $(FINAL_TARGET)
	@mkdir -p $(BUILD)/checks
	$(call stage,capture_account,$(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).spef $(BACKEND_COMMON) flow/capture_account.tcl,\
	  $(BUILD)/checks/capture_account.txt,\
	  FCP_FINAL=$(FINAL) FCP_ACCOUNT=$(BUILD)/checks/capture_account.txt $(BACKEND) flow/capture_account.tcl)
	@cat $(BUILD)/checks/capture_account.txt

# Hand-off views: the GDS with its fill cells, the abstract, the netlist, the database and DEF, the parasitics
# of each corner, a timing view of each mode at each corner and each mode's constraints with the port budgets
# written as numbers. Every timing view comes from a session of its own, and the constraints take the slow
# corner's late delays and the fast corner's early ones. The kit has one set of extraction rules, so every
# corner's parasitics are the final extraction.
VIEW_LAYOUT = FCP_FINAL=$(FINAL) $(BACKEND)
VIEW_FILES = $(foreach type,gds lef v odb def,$(VIEWS)/fcp_top.$(type)) \
  $(foreach corner,$(CORNERS),$(VIEWS)/fcp_top_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEWS)/fcp_top_$(mode).sdc $(foreach corner,$(CORNERS),$(VIEWS)/fcp_top_$(mode)_$(corner).lib))
views-build: gds
	$(call stage,views,$(BUILD)/$(FINAL).odb $(BUILD)/$(FINAL).spef $(BUILD)/$(FINAL).gds $(BACKEND_COMMON) \
	  flow/views.tcl flow/views_sdc.tcl,$(VIEW_FILES),\
	  rm -rf $(VIEWS) $(BUILD)/views_work && \
	  $(foreach mode,$(MODES),\
	    $(foreach corner,$(CORNERS),FCP_MODE=$(mode) FCP_CORNER=$(corner) $(VIEW_LAYOUT) flow/views.tcl &&) \
	    $(foreach corner,ss ff,FCP_MODE=$(mode) FCP_CORNER=$(corner) $(VIEW_LAYOUT) flow/views_sdc.tcl &&)) \
	  cp $(BUILD)/$(FINAL).gds $(VIEWS)/fcp_top.gds)
	@ls -l $(VIEW_FILES)

# Read every hand-off view back and compare it with the final layout: the abstract, netlist, parasitics and
# GDS with its DEF, each timing view with the block's own timing at its ports, and each mode's hand-off
# constraints with the mode's own, both read by the timer
.PHONY: check-views-build check-views-fails-build
VIEW_CHECKS := build/checks/views

# Report the block's port timing of each mode at each corner into a folder
# $(1) folder
PORT_REPORTS = \
  for mode in $(MODES); do \
    for corner in $(CORNERS); do \
      echo "check-views: port timing of $$mode at $$corner"; \
      FCP_MODE=$$mode FCP_CORNER=$$corner FCP_PORT_TIMING=$(1)/port_$${mode}_$$corner.txt \
        $(VIEW_LAYOUT) flow/port_timing.tcl > $(1)/port_$${mode}_$$corner.log 2>&1 || exit 2; \
    done; \
  done

# Report the mode's own constraints and the hand-off ones at the slow and the fast corner into a folder
# $(1) folder, $(2) folder of the hand-off constraints, $(3) modes
SDC_REPORTS = \
  for mode in $(3); do \
    for corner in ss ff; do \
      for source in constraints views; do \
        if [ $$source = constraints ]; then file=constraints/$$mode.sdc; else file=$(2)/fcp_top_$$mode.sdc; fi; \
        echo "check-views: $$file read at $$corner"; \
        FCP_CORNER=$$corner FCP_SDC=$$file FCP_SDC_REPORT=$(1)/sdc_$${mode}_$${corner}_$$source.txt \
          $(VIEW_LAYOUT) flow/sdc_report.tcl > $(1)/sdc_$${mode}_$${corner}_$$source.log 2>&1 || exit 2; \
      done; \
    done; \
  done

check-views-build:
	@rm -rf $(VIEW_CHECKS) && mkdir -p $(VIEW_CHECKS)
	@echo "check-views: database read back"
	@FCP_ODB=$(VIEWS)/fcp_top.odb FCP_ODB_DEF=$(VIEW_CHECKS)/odb_readback.def \
	  $(VIEW_LAYOUT) flow/odb_readback.tcl > $(VIEW_CHECKS)/odb_readback.log 2>&1 || exit 2
	@$(call PORT_REPORTS,$(VIEW_CHECKS))
	@$(call SDC_REPORTS,$(VIEW_CHECKS),$(VIEWS),$(MODES))
	python3 scripts/check_views.py --views $(VIEWS) --layout $(BUILD)/$(FINAL) --reports $(VIEW_CHECKS) \
	  --modes "$(MODES)"

# The same check on doctored views, which it must refuse: one pin of the abstract moved by a pin pitch, and
# one input budget of func64 made 25 ps longer. The other views are linked, not copied.
DOCTORED := build/checks/views_doctored
check-views-fails-build:
	@rm -rf $(DOCTORED) && mkdir -p $(DOCTORED)/lef $(DOCTORED)/sdc $(DOCTORED)/reports
	@for view in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$(basename $$view) $(DOCTORED)/lef/; done
	@for view in $(VIEW_FILES); do ln -s $(abspath $(VIEWS))/$$(basename $$view) $(DOCTORED)/sdc/; done
	rm $(DOCTORED)/lef/fcp_top.lef
	awk '/^ *PIN xbar_ready$$/ { pin = 1 } pin && /^ *RECT / { $$2 += 0.384; $$4 += 0.384; pin = 0 } 1' \
	  $(VIEWS)/fcp_top.lef > $(DOCTORED)/lef/fcp_top.lef
	@python3 scripts/check_views.py --views $(DOCTORED)/lef --layout $(BUILD)/$(FINAL) \
	  --reports $(DOCTORED)/reports --only lef > $(DOCTORED)/lef.txt; status=$$?; cat $(DOCTORED)/lef.txt; \
	if [ $$status = 1 ] && grep -q "MISS pin xbar_ready has shapes" $(DOCTORED)/lef.txt; then \
	  echo "check-views-fails: the abstract with a moved pin was refused, as it must be"; \
	else \
	  echo "check-views-fails: the abstract with a moved pin was not refused for it (exit $$status)"; exit 1; \
	fi
	rm $(DOCTORED)/sdc/fcp_top_func64.sdc
	awk '/^set_input_delay .* -max .*\{xbar_ready\}/ { $$2 += 25 } 1' \
	  $(VIEWS)/fcp_top_func64.sdc > $(DOCTORED)/sdc/fcp_top_func64.sdc
	@$(call SDC_REPORTS,$(DOCTORED)/reports,$(DOCTORED)/sdc,func64)
	@python3 scripts/check_views.py --views $(DOCTORED)/sdc --layout $(BUILD)/$(FINAL) \
	  --reports $(DOCTORED)/reports --only sdc --modes func64 > $(DOCTORED)/sdc.txt; status=$$?; \
	cat $(DOCTORED)/sdc.txt; \
	if [ $$status = 1 ] && grep -q "MISS func64: max slack at input xbar_ready" $(DOCTORED)/sdc.txt; then \
	  echo "check-views-fails: the constraints with a longer budget were refused, as they must be"; \
	else \
	  echo "check-views-fails: the constraints with a longer budget were not refused for it (exit $$status)"; \
	  exit 1; \
	fi
