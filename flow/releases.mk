# Releases 1.5 and 2.2: both speed grades laid out anew from one set of sources

# The frozen RTL with ECO 1's and ECO 2's patches, the repairs of the link path, the rate mux and the crossbar
# output of releases 1.4 and 2.1, and the forwarder's held bank writes and late closing writes of releases 1.5 and
# 2.2, with their bench and unit tests
RELEASE14_PATCHES := $(ECO2_PATCHES) eco/eco3_link_rtl.patch eco/eco3_rate_rtl.patch eco/eco3_output_rtl.patch \
  eco/eco3_tb.patch eco/eco3_link_unit.patch eco/eco3_rate_unit.patch eco/eco3_output_unit.patch
RELEASE_PATCHES := $(RELEASE14_PATCHES) eco/eco4_forward_rtl.patch eco/eco4_tb.patch eco/eco4_forward_unit.patch

# Release 1.4's sources with the bench of releases 1.5 and 2.2, on which the new runs must fail
PRIOR_SOURCE := build/checks/release14_prior
.PHONY: release14-prior-source
release14-prior-source:
	python3 scripts/eco_source.py --patches $(RELEASE14_PATCHES) eco/eco4_tb.patch --out $(PRIOR_SOURCE) \
	  --copy rtl tb tests/cases tests/unit

# Each grade runs the 1,200 MHz grade's stages (release 1.2's floorplan, pins, power grid and link stage, with
# its own placement, clock trees, spares, routing and repair) with its build folder, constraints and clock.
# Release 1.5 reads the base grade's constraints, with its own two functional modes in constraints/release14.
RELEASE14_BUILD := build/fcp_release14

# The timing ECO repairs hold paths under 10 ps on the flow's extraction, since the sign-off command's read the
# first layouts' shift hold of the register port's acknowledge synchronizer 8.1 ps worse
RELEASE_HOLD_FLOOR := 10

# It repairs setup paths under 10 ps as well, since the sign-off command's read release 2.2's first layout 4.7 ps
# worse than the flow's on the paths from xbar_ready to the output register
RELEASE_SETUP_FLOOR := 10
RELEASE21_BUILD := build/fcp1200_release21
RELEASE14_SDC := constraints/release14/func32.sdc constraints/release14/func64.sdc constraints/capture.sdc \
  constraints/fcp_clocks.sdc constraints/fcp_crossings.sdc constraints/shift.sdc constraints/fcp_ports.sdc
RELEASE14_MAKE = $(MAKE) --no-print-directory GRADE_BUILD=$(RELEASE14_BUILD) GRADE_PATCHES="$(RELEASE_PATCHES)" \
  GRADE_CONSTRAINTS=constraints/release14 GRADE_SDC="$(RELEASE14_SDC)" GRADE_CORE_CLOCK=core_clk=0.94118 \
  GRADE_PICTURE=doc/layout_release14.png ECO_HOLD_FLOOR=$(RELEASE_HOLD_FLOOR) \
  ECO_SETUP_FLOOR=$(RELEASE_SETUP_FLOOR)
RELEASE21_MAKE = $(MAKE) --no-print-directory GRADE_BUILD=$(RELEASE21_BUILD) GRADE_PATCHES="$(RELEASE_PATCHES)" \
  GRADE_CONSTRAINTS=constraints/fcp1200 GRADE_CORE_CLOCK=core_clk=0.83333 GRADE_PICTURE=doc/layout_release21.png \
  ECO_HOLD_FLOOR=$(RELEASE_HOLD_FLOOR) ECO_SETUP_FLOOR=$(RELEASE_SETUP_FLOOR)

.PHONY: release14-source release14-place release14-layout release14-views release21-source release21-place \
        release21-layout release21-views

release14-source:
	$(RELEASE14_MAKE) fcp1200-source

release14-place:
	$(RELEASE14_MAKE) fcp1200-place

release14-layout:
	$(RELEASE14_MAKE) fcp1200-layout

release14-views:
	$(RELEASE14_MAKE) fcp1200-views

release21-source:
	$(RELEASE21_MAKE) fcp1200-source

release21-place:
	$(RELEASE21_MAKE) fcp1200-place

release21-layout:
	$(RELEASE21_MAKE) fcp1200-layout

release21-views:
	$(RELEASE21_MAKE) fcp1200-views

# The project's checks on each final layout. The 1,062.5 MHz grade holds its core tree to half of its own
# 28.23 ps setup uncertainty. The rate mux's busy logic, request twins and dwell registers are new beside release
# 1.2's link stage, off the path to the link root.
RELEASE_STAGE_NEW := $(addprefix u_rate_mux.,u_busy u_busy_reset u_busy_wait64 u_busy_wait32 u_busy_done64 u_busy_done32 \
  u_clear64 u_clear32 u_dwell64 u_dwell32 u_keep64 u_keep32 u_hold64 u_hold32 u_taken64 u_taken32)
RELEASE14_CHECKS = CHECKS_1200_FIGURES=$(RELEASE14_BUILD)/checks CHECKS_1200_WORK=build/checks/release14 \
  CLOCKS_1200_REPORT=$(RELEASE14_BUILD)/6_2_eco.txt CLOCKS_1200_DUTY=$(RELEASE14_BUILD)/checks/duty_cycle.txt \
  CLOCKS_1200_SIGNOFF=build/signoff/fcp_release14/report.json LINK_STAGE_DEF=$(RELEASE14_BUILD)/6_2_eco.def \
  SPARES_DEF=$(RELEASE14_BUILD)/6_2_eco.def SPARES_FIGURES=$(RELEASE14_BUILD)/checks/spares.txt \
  CLOCKS_1200_LIMITS="--core-uncertainty 28.23 --link-early 8.0 --lnk64-distortion 2.0" \
  LINK_STAGE_NEW="$(RELEASE_STAGE_NEW)"
RELEASE21_CHECKS = CHECKS_1200_FIGURES=$(RELEASE21_BUILD)/checks CHECKS_1200_WORK=build/checks/release21 \
  CLOCKS_1200_REPORT=$(RELEASE21_BUILD)/6_2_eco.txt CLOCKS_1200_DUTY=$(RELEASE21_BUILD)/checks/duty_cycle.txt \
  CLOCKS_1200_SIGNOFF=build/signoff/fcp1200_release21/report.json LINK_STAGE_DEF=$(RELEASE21_BUILD)/6_2_eco.def \
  SPARES_DEF=$(RELEASE21_BUILD)/6_2_eco.def SPARES_FIGURES=$(RELEASE21_BUILD)/checks/spares.txt \
  LINK_STAGE_NEW="$(RELEASE_STAGE_NEW)"

.PHONY: checks-release14 checks-release21 signoff-1.5 signoff-2.2
checks-release14:
	$(RELEASE14_MAKE) checks-fcp1200 $(RELEASE14_CHECKS)

checks-release21:
	$(RELEASE21_MAKE) checks-fcp1200 $(RELEASE21_CHECKS)

# The capture check's refusals on each release's own netlists
.PHONY: check-capture-fails-release14 check-capture-fails-release21
check-capture-fails-release14:
	$(RELEASE14_MAKE) check-capture-fails-1200

check-capture-fails-release21:
	$(RELEASE21_MAKE) check-capture-fails-1200

# Each grade's sign-off: its layout, views and picture, the sign-off command on its configuration, then its
# checks, which run even when sign-off fails. Release 1.2's final DEF is the abstract that both keep.
signoff-1.5: release14-views eco1
	@status=0; \
	$(SIGNOFF_ONE) signoff run signoff/fcp_release14.toml $(SIGNOFF_ARGS) --out build/signoff/fcp_release14 || status=1; \
	$(MAKE) --no-print-directory checks-release14 || status=1; \
	exit $$status

signoff-2.2: release21-views eco1
	@status=0; \
	$(SIGNOFF_ONE) signoff run signoff/fcp1200_release21.toml $(SIGNOFF_ARGS) --out build/signoff/fcp1200_release21 || status=1; \
	$(MAKE) --no-print-directory checks-release21 || status=1; \
	exit $$status

# What CI runs of each grade: the lock and the design description on its configuration, then its flow through
# global placement with the constraint check, equivalence, the sign-off command's early checks, the floorplan
# check and the spare cells
.PHONY: release14-ci release21-ci
release14-ci:
	$(RELEASE14_MAKE) GRADE_CONFIG=signoff/fcp_release14.toml fcp1200-ci

release21-ci:
	$(RELEASE21_MAKE) GRADE_CONFIG=signoff/fcp1200_release21.toml fcp1200-ci

# Hand-off views of both grades and their read-back. Both keep release 1.2's abstract, so its views are written
# too and the three LEF files must be equal.
.PHONY: views check-views check-views-fails
views: release14-views release21-views views-1.2

check-views:
	$(RELEASE14_MAKE) check-views-1200
	$(RELEASE21_MAKE) check-views-1200
	cmp $(RELEASE14_BUILD)/views/fcp_top.lef $(ECO_BUILD)/views/fcp_top.lef
	cmp $(RELEASE21_BUILD)/views/fcp_top.lef $(ECO_BUILD)/views/fcp_top.lef
	@echo "check-views: releases 1.2, 1.5 and 2.2 have the same abstract"

check-views-fails:
	$(RELEASE14_MAKE) check-views-fails-1200

# Both grades side by side, from their sign-off reports, final DEFs and check figures, after make signoff.
# GRADE_TABLE_RUN names the runs in the table's heading.
GRADE_TABLE_RUN ?= Figures from the sign-off runs in build/signoff/fcp_release14 and build/signoff/fcp1200_release21.
.PHONY: grade-table
grade-table:
	python3 scripts/grade_table.py \
	  --base-report build/signoff/fcp_release14/report.json --base-def $(RELEASE14_BUILD)/6_2_eco.def \
	  --base-clocks $(RELEASE14_BUILD)/checks/clocks.txt --base-spares $(RELEASE14_BUILD)/checks/spares.txt \
	  --grade-report build/signoff/fcp1200_release21/report.json --grade-def $(RELEASE21_BUILD)/6_2_eco.def \
	  --grade-clocks $(RELEASE21_BUILD)/checks/clocks.txt --grade-spares $(RELEASE21_BUILD)/checks/spares.txt \
	  --run "$(GRADE_TABLE_RUN)" --out runs/grades.rst
