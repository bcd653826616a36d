# Spare cells of the 1,200 MHz grade

SPARES_DEF ?= build/fcp1200/6_2_eco.def
SPARES_FIGURES ?= build/fcp1200/checks/spares.txt
SPARES_WORK ?= build/checks/spares

.PHONY: check-spares check-spares-fails

# Spare groups: count, ties, and distance from every cell and every control cone register
check-spares:
	python3 scripts/check_spares.py --def $(SPARES_DEF) --figures $(SPARES_FIGURES)

# Copy a DEF without the cells and the tie net of the spare group that the shell's group names, and lower
# the counts of both sections to match
SPARES_DROP_GROUP = awk -v group=$$group ' \
  BEGIN { drop = "^[ \t]*- spare_g" group "_" } \
  NR == FNR { \
    if (/^COMPONENTS /) section = "components"; else if (/^NETS /) section = "nets"; else if (/^END /) section = ""; \
    if (section != "" && $$0 ~ drop) removed[section]++; \
    next \
  } \
  /^COMPONENTS / { $$2 -= removed["components"] } \
  /^NETS / { $$2 -= removed["nets"] } \
  skipping { if (/;[ \t]*$$/) skipping = 0; next } \
  $$0 ~ drop { if (!/;[ \t]*$$/) skipping = 1; next } \
  { print } \
  END { if (!removed["components"]) { print "no spare group " group > "/dev/stderr"; exit 1 } }'

# Run the check on a doctored DEF, which must exit 1 and print the expected miss
# $(1) name, $(2) text that the miss prints, $(3) DEF
define spares_expect_miss
	@echo "check-spares-fails: $(1)"
	@( python3 scripts/check_spares.py --def $(3) --figures $(SPARES_WORK)/$(1)_figures.txt; \
	  echo $$? > $(SPARES_WORK)/$(1).status ) 2>&1 | tee $(SPARES_WORK)/$(1).log
	@status=$$(cat $(SPARES_WORK)/$(1).status); \
	if [ "$$status" != 1 ]; then echo "check-spares-fails: $(1) exited $$status, not 1"; exit 1; fi; \
	if ! grep -q -e '$(2)' $(SPARES_WORK)/$(1).log; then echo "check-spares-fails: $(1) did not print '$(2)'"; exit 1; fi; \
	echo "check-spares-fails: $(1) refused, as it must be"
endef

# The same check on two copies of the layout, each without one group: the fast group nearest to the cone
# register that is furthest from one, and the group nearest to the logic cell that is furthest from one
check-spares-fails:
	@rm -rf $(SPARES_WORK) && mkdir -p $(SPARES_WORK)
	python3 scripts/check_spares.py --def $(SPARES_DEF) --figures $(SPARES_WORK)/layout.txt
	@group=$$(sed -n 's/^spare_cone_distance_group=//p' $(SPARES_WORK)/layout.txt) && \
	  echo "check-spares-fails: removing fast group $$group" && \
	  $(SPARES_DROP_GROUP) $(SPARES_DEF) $(SPARES_DEF) > $(SPARES_WORK)/no_fast_group.def
	$(call spares_expect_miss,cone,FAIL: cone register .* from the nearest fast group,$(SPARES_WORK)/no_fast_group.def)
	@group=$$(sed -n 's/^spare_distance_group=//p' $(SPARES_WORK)/layout.txt) && \
	  echo "check-spares-fails: removing group $$group" && \
	  $(SPARES_DROP_GROUP) $(SPARES_DEF) $(SPARES_DEF) > $(SPARES_WORK)/no_group.def
	$(call spares_expect_miss,grid,FAIL: .* from the nearest spare group,$(SPARES_WORK)/no_group.def)
	@echo "check-spares-fails: every doctored copy was refused"
