# Checks of the 1,200 MHz grade

CHECKS_1200_FIGURES ?= build/fcp1200/checks
CHECKS_1200_WORK ?= $(or $(CHECKS_WORK),build/checks)/fcp1200
CLOCKS_1200_REPORT ?= build/fcp1200/6_2_eco.txt
CLOCKS_1200_DUTY ?= build/fcp1200/checks/duty_cycle.txt
CLOCKS_1200_SIGNOFF ?= build/signoff/fcp1200/report.json
LINK_STAGE_DEF ?= build/fcp1200/6_2_eco.def
LINK_STAGE_REFERENCE ?= build/fcp_eco1/6_3_eco1.def
LINK_STAGE_NEW ?=

# Hold the core tree to half of the grade's 25.0 ps setup uncertainty. The link tree keeps the base grade's
# early limit and the 64GFC duty-cycle share, because the link clocks and the adjacent PCS do not change.
CLOCKS_1200_LIMITS := --core-uncertainty 25.0 --link-early 8.0 --lnk64-distortion 2.0

.PHONY: check-clocks-1200 check-clocks-1200-fails check-link-stage check-link-stage-fails

# Skew, insertion delay and link duty cycle of the grade's final layout, with the sign-off run's arrivals
check-clocks-1200:
	python3 scripts/check_clocks.py $(CLOCKS_1200_LIMITS) --report $(CLOCKS_1200_REPORT) --duty $(CLOCKS_1200_DUTY) \
	  --signoff-report $(CLOCKS_1200_SIGNOFF) --figures $(CHECKS_1200_FIGURES)/clocks.txt

# The same check on copies with the core tree 14 ps late, on the flow's and on the sign-off's arrivals, and
# with the 64GFC link tree 10 ps early. The base grade's 14.1 ps would pass the core tree.
check-clocks-1200-fails: SELFTEST_1200 := $(CHECKS_1200_WORK)/clocks
check-clocks-1200-fails:
	@rm -rf $(SELFTEST_1200) && mkdir -p $(SELFTEST_1200)
	sed -E 's/^(clock_func64_ss_core_mean_ps) .*/\1 364.0/' $(CLOCKS_1200_REPORT) > $(SELFTEST_1200)/core_late.txt
	$(call expect_refusal,core_late,miss: insertion delay of core_clk in func64 at ss (flow) is 364.0 ps.*beyond 12.5 ps,\
	  python3 scripts/check_clocks.py $(CLOCKS_1200_LIMITS) --report $(SELFTEST_1200)/core_late.txt \
	  --duty $(CLOCKS_1200_DUTY) --figures $(SELFTEST_1200)/core_late_figures.txt)
	sed -E 's/("clock_arrival_core_clk_func64_SS_ns": *)[0-9.eE+-]+/\10.364/' $(CLOCKS_1200_SIGNOFF) \
	  > $(SELFTEST_1200)/core_late_signoff.json
	$(call expect_refusal,core_late_signoff,miss: insertion delay of core_clk in func64 at ss (sign-off) is 364.0 ps,\
	  python3 scripts/check_clocks.py $(CLOCKS_1200_LIMITS) --report $(CLOCKS_1200_REPORT) --duty $(CLOCKS_1200_DUTY) \
	  --signoff-report $(SELFTEST_1200)/core_late_signoff.json --figures $(SELFTEST_1200)/core_late_signoff_figures.txt)
	sed -E 's/^(clock_func64_ss_link_mean_ps) .*/\1 410.0/' $(CLOCKS_1200_REPORT) > $(SELFTEST_1200)/link_early.txt
	$(call expect_refusal,link_early,miss: insertion delay of lnk64_clk in func64 at ss (flow) is 410.0 ps.*8.0 ps early,\
	  python3 scripts/check_clocks.py $(CLOCKS_1200_LIMITS) --report $(SELFTEST_1200)/link_early.txt \
	  --duty $(CLOCKS_1200_DUTY) --figures $(SELFTEST_1200)/link_early_figures.txt)
	@echo "check-clocks-1200-fails: every doctored copy was refused"

# Cells, places and clock nets of the link input stage, rate mux and link test mux against release 1.2
check-link-stage:
	python3 scripts/check_link_stage.py --def $(LINK_STAGE_DEF) --reference $(LINK_STAGE_REFERENCE) \
	  --figures $(CHECKS_1200_FIGURES)/link_stage.txt $(if $(LINK_STAGE_NEW),--new $(LINK_STAGE_NEW))

# The same check on a copy with the 64GFC input NAND moved east by one site (54 database units at 1,000 a
# micron)
check-link-stage-fails: SELFTEST_1200 := $(CHECKS_1200_WORK)/link_stage
check-link-stage-fails:
	@rm -rf $(SELFTEST_1200) && mkdir -p $(SELFTEST_1200)
	awk '$$1 == "-" && $$2 == "u_rate_mux.u_gate64" { for (i = 1; i < NF; i++) if ($$i == "PLACED" || $$i == "FIXED") \
	  { $$(i + 2) += 54; moved++ } } { print } END { exit moved != 1 }' $(LINK_STAGE_DEF) > $(SELFTEST_1200)/moved.def
	$(call expect_refusal,link_stage_moved,miss: u_rate_mux.u_gate64 is,python3 scripts/check_link_stage.py \
	  --def $(SELFTEST_1200)/moved.def --reference $(LINK_STAGE_REFERENCE) --figures $(SELFTEST_1200)/moved.txt)
	@echo "check-link-stage-fails: the moved cell was refused"

# Run a check on a doctored input, which must exit 1 and print the expected miss
# $(1) name, $(2) text that the miss prints, $(3) command
define expect_refusal
	@echo "checks-1200-selftest: $(1)"
	@( $(3); echo $$? > $(SELFTEST_1200)/$(1).status ) 2>&1 | tee $(SELFTEST_1200)/$(1).log
	@status=$$(cat $(SELFTEST_1200)/$(1).status); \
	if [ "$$status" != 1 ]; then echo "checks-1200-selftest: $(1) exited $$status, not 1"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(SELFTEST_1200)/$(1).log; then echo "checks-1200-selftest: $(1) did not print '$(2)'"; exit 1; fi; \
	echo "checks-1200-selftest: $(1) refused, as it must be"
endef
