# Sign-off scripts of the project

# Each check reads the last layout stage unless told otherwise. The rate switch runs on the synthesized
# netlist until the routed one exists.
CHECKS_BUILD ?= $(or $(BUILD),build/fcp)
CHECKS_STAGE ?= $(or $(PLACED),3_5_place_detail)
CHECKS_WORK ?= build/checks
CHECKS_FIGURES ?= $(CHECKS_BUILD)/checks
CHECKS_CHAINS ?= $(CHECKS_BUILD)/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_BUILD)/$(CHECKS_STAGE).v
XPROP_NETLIST ?= $(CHECKS_BUILD)/$(CHECKS_STAGE).v
SLVT_DEF ?= $(CHECKS_BUILD)/$(CHECKS_STAGE).def
CHAINS_NETLIST ?= $(CHECKS_BUILD)/$(CHECKS_STAGE).v
RATE_NETLIST ?= $(CHECKS_BUILD)/1_synth.v
SYNTH_NETLIST ?= $(CHECKS_BUILD)/1_synth.v
CAPTURE_NETLIST ?= $(CHECKS_BUILD)/$(CHECKS_STAGE).v
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CLOCKS_REPORT ?= $(CHECKS_BUILD)/$(or $(FINAL),6_2_eco).txt
CLOCKS_DUTY ?= $(CHECKS_BUILD)/checks/duty_cycle.txt
CLOCKS_SIGNOFF ?= build/signoff/fcp/report.json
CHECKS_DESIGN ?= design.json

.PHONY: checks check-scan check-capture check-xprop check-slvt check-chains check-rate-switch check-clocks \
        check-clocks-fails check-capture-fails checks-selftest

checks: check-scan check-capture check-xprop check-slvt check-chains check-rate-switch check-clocks

# Scan shift through every chain
check-scan:
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(CHECKS_CHAINS) \
	  --figures $(CHECKS_FIGURES)/scan.txt --work $(CHECKS_WORK)/scan

# Capture cycles through every chain, against the synthesized netlist before scan
check-capture:
	python3 scripts/check_capture.py --netlist $(CAPTURE_NETLIST) --reference $(CAPTURE_REFERENCE) \
	  --chains $(CHECKS_CHAINS) --figures $(CHECKS_FIGURES)/capture.txt --work $(CHECKS_WORK)/capture

# No control output unknown after reset and in idle
check-xprop:
	python3 scripts/check_xprop.py --netlist $(XPROP_NETLIST) \
	  --figures $(CHECKS_FIGURES)/xprop.txt --work $(CHECKS_WORK)/xprop

# SLVT share and utilization
check-slvt:
	python3 scripts/check_slvt.py --def $(SLVT_DEF) --figures $(CHECKS_FIGURES)/slvt.txt

# Chain lengths and one clock domain a chain
check-chains:
	python3 scripts/check_chains.py --netlist $(CHAINS_NETLIST) --chains $(CHECKS_CHAINS) \
	  --figures $(CHECKS_FIGURES)/chains.txt

# Rate switch of the testbench on a netlist, phases at the link root
check-rate-switch:
	python3 scripts/check_rate_switch.py --netlist $(RATE_NETLIST) --design $(CHECKS_DESIGN) \
	  --figures $(CHECKS_FIGURES)/rate_switch.txt --work $(CHECKS_WORK)/rate_switch

# Skew, insertion delay and link duty cycle of the final layout, with the sign-off run's mean clock arrivals
check-clocks:
	python3 scripts/check_clocks.py --report $(CLOCKS_REPORT) --duty $(CLOCKS_DUTY) \
	  --signoff-report $(CLOCKS_SIGNOFF) --figures $(CHECKS_FIGURES)/clocks.txt

# The same check on copies with the core skew at SS raised to 95 ps, the 64GFC link tree 50 ps late, the core
# tree 15 ps late, the 32GFC distortion at FF at 5.5 ps and the 64GFC one at SS at 2.1 ps, each of which it
# must refuse
check-clocks-fails: SELFTEST := $(CHECKS_WORK)/clocks
check-clocks-fails:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	sed -E 's/^(clock_func64_ss_core_skew_ps) .*/\1 95.0/' $(CLOCKS_REPORT) > $(SELFTEST)/skew.txt
	$(call expect_miss,clocks_skew,miss: skew of core_clk in func64 at ss,python3 scripts/check_clocks.py \
	  --report $(SELFTEST)/skew.txt --duty $(CLOCKS_DUTY) --figures $(SELFTEST)/skew_figures.txt)
	sed -E 's/^(clock_func64_ss_link_mean_ps) .*/\1 470.0/' $(CLOCKS_REPORT) > $(SELFTEST)/insertion.txt
	$(call expect_miss,clocks_insertion,miss: insertion delay of lnk64_clk,python3 scripts/check_clocks.py \
	  --report $(SELFTEST)/insertion.txt --duty $(CLOCKS_DUTY) --figures $(SELFTEST)/insertion_figures.txt)
	sed -E 's/^(clock_func32_ss_core_mean_ps) .*/\1 365.0/' $(CLOCKS_REPORT) > $(SELFTEST)/core_insertion.txt
	$(call expect_miss,clocks_core_insertion,miss: insertion delay of core_clk in func32 at ss (flow),python3 \
	  scripts/check_clocks.py --report $(SELFTEST)/core_insertion.txt --duty $(CLOCKS_DUTY) \
	  --figures $(SELFTEST)/core_insertion_figures.txt)
	sed -E 's/^(lnk64_clk_ss_distortion_ps)=.*/\1=2.10/' $(CLOCKS_DUTY) > $(SELFTEST)/duty_share.txt
	$(call expect_miss,clocks_duty_share,miss: duty-cycle distortion of lnk64_clk at ss,python3 scripts/check_clocks.py \
	  --report $(CLOCKS_REPORT) --duty $(SELFTEST)/duty_share.txt --figures $(SELFTEST)/duty_share_figures.txt)
	sed -E 's/^(lnk32_clk_ff_distortion_ps)=.*/\1=5.50/' $(CLOCKS_DUTY) > $(SELFTEST)/duty_cycle.txt
	$(call expect_miss,clocks_duty_cycle,miss: duty-cycle distortion of lnk32_clk at ff,python3 scripts/check_clocks.py \
	  --report $(CLOCKS_REPORT) --duty $(SELFTEST)/duty_cycle.txt --figures $(SELFTEST)/duty_figures.txt)
	@echo "check-clocks-fails: every doctored copy was refused"

# The capture check on a scan flop that shifts in capture instead of taking its functional input, on a rate mux
# that cannot leave 32GFC once there (its dwell input tied high, so that keep32 follows en32) and on a reference
# whose chain flop has an unknown D, each of which it must refuse
check-capture-fails: SELFTEST := $(CHECKS_WORK)/capture_fails
check-capture-fails:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(DOCTOR) netlist $(CAPTURE_NETLIST) $(SELFTEST)/capture_shift.v \
	  --tie "u_datapath.u_packer.ev_abort\$$_SDFF_PP0_.SE=1'b1"
	$(call expect_miss,capture,mismatches: u_datapath.u_packer.ev_abort,python3 scripts/check_capture.py \
	  --netlist $(SELFTEST)/capture_shift.v --reference $(CAPTURE_REFERENCE) --chains $(CHECKS_CHAINS) \
	  --figures $(SELFTEST)/capture.txt --work $(SELFTEST)/capture)
	$(DOCTOR) netlist $(CAPTURE_NETLIST) $(SELFTEST)/capture_rate_stuck.v --tie "u_rate_mux.u_keep32.B=1'b1"
	$(call expect_miss,capture_rate_stuck,FAIL pattern [0-9]*: [0-9]* registers off the chains not settled,python3 \
	  scripts/check_capture.py --netlist $(SELFTEST)/capture_rate_stuck.v --reference $(CAPTURE_REFERENCE) \
	  --chains $(CHECKS_CHAINS) --figures $(SELFTEST)/capture_rate_stuck.txt --work $(SELFTEST)/capture)
	$(DOCTOR) netlist $(CAPTURE_REFERENCE) $(SELFTEST)/capture_reference_unknown.v \
	  --tie "u_datapath.u_packer.ev_abort\$$_SDFF_PP0_.D=1'bx"
	$(call expect_miss,capture_reference_unknown,stay unknown with the SRAM read data known.*u_packer.ev_abort,python3 \
	  scripts/check_capture.py --netlist $(CAPTURE_NETLIST) --reference $(SELFTEST)/capture_reference_unknown.v \
	  --chains $(CHECKS_CHAINS) --figures $(SELFTEST)/capture_reference_unknown.txt --work $(SELFTEST)/capture)
	@echo "check-capture-fails: every bad input was refused"

# Run a check on a bad input, which must exit 1 and print the expected miss
# $(1) name, $(2) text that the miss prints, $(3) command
define expect_miss
	@echo "checks-selftest: $(1)"
	@( $(3); echo $$? > $(SELFTEST)/$(1).status ) 2>&1 | tee $(SELFTEST)/$(1).log
	@status=$$(cat $(SELFTEST)/$(1).status); \
	if [ "$$status" != 1 ]; then echo "checks-selftest: $(1) exited $$status, not 1"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(SELFTEST)/$(1).log; then echo "checks-selftest: $(1) did not print '$(2)'"; exit 1; fi; \
	echo "checks-selftest: $(1) refused, as it must be"
endef

SELFTEST := $(CHECKS_WORK)/selftest
DOCTOR := python3 scripts/sim/doctor.py

checks-selftest:
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)

# Chain list one flop short of the stitched chain
	$(DOCTOR) chains $(CHECKS_CHAINS) $(SELFTEST)/short_chain.txt --drop-first
	$(call expect_miss,scan_length,measured length,python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) \
	  --chains $(SELFTEST)/short_chain.txt --figures $(SELFTEST)/scan_length.txt --work $(SELFTEST)/scan)

# A scan output without its driver
	$(DOCTOR) netlist $(SCAN_NETLIST) $(SELFTEST)/open_scan_out.v --float "scan_out[1]"
	$(call expect_miss,scan_open,no marker at scan_out,python3 scripts/check_scan.py --netlist $(SELFTEST)/open_scan_out.v \
	  --chains $(CHECKS_CHAINS) --figures $(SELFTEST)/scan_open.txt --work $(SELFTEST)/scan)

# The capture check's own bad inputs
	@$(MAKE) --no-print-directory check-capture-fails

# A control output without its driver
	$(DOCTOR) netlist $(SYNTH_NETLIST) $(SELFTEST)/open_reset_req.v --float lnk_reset_req
	$(call expect_miss,xprop,FAIL lnk_reset_req unknown,python3 scripts/check_xprop.py --netlist $(SELFTEST)/open_reset_req.v \
	  --figures $(SELFTEST)/xprop.txt --work $(SELFTEST)/xprop)

# Every RVT cell swapped to SLVT
	$(DOCTOR) def $(SLVT_DEF) $(SELFTEST)/all_slvt.def --all-slvt
	$(call expect_miss,slvt,FAIL: SLVT share,python3 scripts/check_slvt.py --def $(SELFTEST)/all_slvt.def \
	  --figures $(SELFTEST)/slvt.txt)

# A flop of another domain on chain 0
	$(DOCTOR) chains $(CHECKS_CHAINS) $(SELFTEST)/mixed_chain.txt --mix-domains
	$(call expect_miss,chains,FAIL chain 0: .*domains,python3 scripts/check_chains.py --netlist $(CHAINS_NETLIST) \
	  --chains $(SELFTEST)/mixed_chain.txt --figures $(SELFTEST)/chains.txt)

# Rate mux that turns the 64GFC clock on before the 32GFC one is off
	$(DOCTOR) netlist $(RATE_NETLIST) $(SELFTEST)/no_break.v --tie "u_rate_mux.u_want64.B=1'b0"
	$(call expect_miss,rate_switch,miss: a link root phase,python3 scripts/check_rate_switch.py \
	  --netlist $(SELFTEST)/no_break.v --figures $(SELFTEST)/rate_switch.txt --work $(SELFTEST)/rate_switch)

	@echo "checks-selftest: every check refused its bad input"
