# Runs of the ECOs' bench patches on the RTL before and after each ECO

# The ECO's runs through the bench check on the frozen RTL, where three must fail, and on the patched RTL, where
# all must pass
.PHONY: eco-runs eco-runs-fails
eco-runs: eco-source
	python3 scripts/eco_runs.py --source $(ECO_SOURCE) --work $(ECO_BUILD)/runs --figures $(ECO_BUILD)/checks/eco_runs.txt

# The same check with the patched RTL standing in for the frozen one, which it must refuse
eco-runs-fails: eco-source
	@python3 scripts/eco_runs.py --source $(ECO_SOURCE) --frozen-rtl $(ECO_SOURCE)/design.json \
	  --work build/checks/eco_runs_doctored --figures build/checks/eco_runs_doctored.txt \
	  > build/checks/eco_runs_doctored.log 2>&1; status=$$?; cat build/checks/eco_runs_doctored.log; \
	if [ $$status = 1 ] && grep -q "FAIL test=adjacent_bb_scs,core_ps=1250 on the frozen RTL: pass (expected fail)" \
	  build/checks/eco_runs_doctored.log; then \
	  echo "eco-runs-fails: the patched RTL as the frozen one was refused, as it must be"; \
	else \
	  echo "eco-runs-fails: the patched RTL as the frozen one was not refused for it (exit $$status)"; exit 1; \
	fi
