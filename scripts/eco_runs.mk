# Runs of the ECOs' bench patches on the RTL before and after each ECO

# Each ECO's runs through the bench check on the RTL before it, where the runs of its faults must fail, and on
# the RTL after it, where all must pass. ECO 1's runs pass on release 1.3 as well.
ECO_RUNS_WORK := $(ECO2_BUILD)/runs
.PHONY: eco-runs eco-runs-fails
eco-runs: eco-source eco2-source
	python3 scripts/eco_runs.py --eco1-source $(ECO_SOURCE) --eco2-source $(ECO2_SOURCE) --work $(ECO_RUNS_WORK) \
	  --figures $(ECO2_BUILD)/checks/eco_runs.txt

# The same check with a wrong RTL on one side, which it must refuse: release 1.2's RTL standing in for release
# 1.1's, release 1.3's for release 1.2's, and release 1.3's with a loaded report that falls in traffic (design
# review H1) for release 1.3's
ECO_RUNS_FAILS := build/checks/eco_runs_doctored
eco-runs-fails: eco-source eco2-source
	@mkdir -p $(ECO_RUNS_FAILS)
	@python3 scripts/eco_runs.py --eco1-source $(ECO_SOURCE) --eco2-source $(ECO2_SOURCE) --eco eco1 --side before \
	  --rtl eco1:before=$(ECO_SOURCE)/design.json --work $(ECO_RUNS_FAILS)/eco1 \
	  --figures $(ECO_RUNS_FAILS)/eco1.txt > $(ECO_RUNS_FAILS)/eco1.log 2>&1; status=$$?; \
	cat $(ECO_RUNS_FAILS)/eco1.log; \
	if [ $$status = 1 ] && grep -q "FAIL ECO 1 test=adjacent_bb_scs,core_ps=1250 on release 1.1's RTL" \
	  $(ECO_RUNS_FAILS)/eco1.log; then \
	  echo "eco-runs-fails: release 1.2's RTL as release 1.1's was refused, as it must be"; \
	else \
	  echo "eco-runs-fails: release 1.2's RTL as release 1.1's was not refused for it (exit $$status)"; exit 1; \
	fi
	@python3 scripts/eco_runs.py --eco1-source $(ECO_SOURCE) --eco2-source $(ECO2_SOURCE) --eco eco2 --side before \
	  --rtl eco2:before=$(ECO2_SOURCE)/design.json --work $(ECO_RUNS_FAILS)/eco2 \
	  --figures $(ECO_RUNS_FAILS)/eco2.txt > $(ECO_RUNS_FAILS)/eco2.log 2>&1; status=$$?; \
	cat $(ECO_RUNS_FAILS)/eco2.log; \
	if [ $$status = 1 ] && grep -q "FAIL ECO 2 test=backlog_release,release_ps=9000 on release 1.2's RTL" \
	  $(ECO_RUNS_FAILS)/eco2.log && grep -q "FAIL ECO 2 test=enable_at_load on release 1.2's RTL" \
	  $(ECO_RUNS_FAILS)/eco2.log; then \
	  echo "eco-runs-fails: release 1.3's RTL as release 1.2's was refused, as it must be"; \
	else \
	  echo "eco-runs-fails: release 1.3's RTL as release 1.2's was not refused for it (exit $$status)"; exit 1; \
	fi
	@python3 scripts/eco_runs.py --eco1-source $(ECO_SOURCE) --eco2-source $(ECO2_SOURCE) --eco eco2 --side after \
	  --level-report --work $(ECO_RUNS_FAILS)/level --figures $(ECO_RUNS_FAILS)/level.txt \
	  > $(ECO_RUNS_FAILS)/level.log 2>&1; status=$$?; \
	cat $(ECO_RUNS_FAILS)/level.log; \
	if [ $$status = 1 ] && grep -q "FAIL ECO 2 test=enable_in_traffic on release 1.3's RTL" \
	  $(ECO_RUNS_FAILS)/level.log; then \
	  echo "eco-runs-fails: release 1.3's RTL with a level loaded report was refused, as it must be"; \
	else \
	  echo "eco-runs-fails: release 1.3's RTL with a level loaded report was not refused for it (exit $$status)"; \
	  exit 1; \
	fi

# The repairs' runs through the bench check on release 1.3's RTL, where the runs of its faults must fail, and on
# release 1.4's, where all must pass; the runs of releases 1.5 and 2.2 on release 1.4's RTL, where the runs of its
# faults must fail, and on release 1.5's, where all must pass; and all on release 2.2's at its own core clock
RELEASE_RUNS_WORK := $(RELEASE14_BUILD)/runs
.PHONY: release-runs release-runs-fails
release-runs: eco2-source release14-source release21-source release14-prior-source
	python3 scripts/eco_runs.py --eco eco3 eco4 release21 --work $(RELEASE_RUNS_WORK) \
	  --figures $(RELEASE14_BUILD)/checks/release_runs.txt

# The same check with release 1.3's RTL standing in for release 1.4's, which it must refuse
RELEASE_RUNS_FAILS := build/checks/release_runs_doctored
release-runs-fails: eco2-source release14-source release14-prior-source
	@mkdir -p $(RELEASE_RUNS_FAILS)
	@python3 scripts/eco_runs.py --eco eco3 --side after --rtl eco3:after=$(ECO2_SOURCE)/design.json \
	  --work $(RELEASE_RUNS_FAILS)/work --figures $(RELEASE_RUNS_FAILS)/figures.txt > $(RELEASE_RUNS_FAILS)/run.log 2>&1; \
	status=$$?; cat $(RELEASE_RUNS_FAILS)/run.log; \
	if [ $$status = 1 ] && grep -q "FAIL The repairs test=dense_frames on release 1.4's RTL" $(RELEASE_RUNS_FAILS)/run.log; then \
	  echo "release-runs-fails: release 1.3's RTL as release 1.4's was refused, as it must be"; \
	else \
	  echo "release-runs-fails: release 1.3's RTL as release 1.4's was not refused (exit $$status)"; exit 1; \
	fi
