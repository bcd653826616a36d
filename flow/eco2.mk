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
