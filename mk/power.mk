# POWER GRID WITH MBIST ACTIVITY
# No prerequisites: the check reads the layouts as they stand, and a missing one fails it.
.PHONY: power-grid test-power-grid

POWER := build/power
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
POWER_PAIR_DB ?= $(PAIR_RESULTS)/6_final.odb
POWER_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/5_route.odb)

# $(call power_run,LEVEL,DATABASE,FOLDER,MORE SETTINGS)
# The extracted parasitics are the ones written beside the database.
power_run = mkdir -p $(3) && rm -f $(3)/run.log $(3)/em_*.csv $(3)/power_grid.rpt $(3)/power.txt && \
  POWER_LEVEL=$(1) POWER_DB=$(2) POWER_SPEF=$(basename $(2)).spef POWER_SDC=constraints/$(1)/mbist.sdc \
  POWER_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
  $(PNR_EXE) -no_init -exit -no_splash -threads $(THREADS) scripts/power_grid.tcl > $(3)/run.log 2>&1; \
  status=$$?; grep "POWER GRID ERROR" $(3)/run.log; test $$status -eq 0 && \
  python3 scripts/power_check.py --level $(1) --out $(3) --limits signoff/$(1).limits.toml --lef $(TECH_LEF) \
  | tee $(3)/power_grid.rpt; test $${PIPESTATUS[0]:-1} -eq 0

TOP_POWER_SETTINGS = POWER_PAIR_LIB=$(PAIR)/abstract/channel_pair_slow.lib POWER_PAIR_POWER=$(POWER)/channel_pair/power.txt

# The top takes each partition's power from the partition's run, so the partition goes first.
power-grid:
	@echo "partition $(POWER_PAIR_DB), top $(POWER_TOP_DB)"
	@$(call power_run,channel_pair,$(POWER_PAIR_DB),$(POWER)/channel_pair,); pair=$$?; \
	test -s $(POWER)/channel_pair/power.txt || exit 1; \
	$(call power_run,elbe_top,$(POWER_TOP_DB),$(POWER)/elbe_top,$(TOP_POWER_SETTINGS)); top=$$?; \
	test $$pair -eq 0 -a $$top -eq 0

# Six times the MBIST current must break the partition's 1% share, and a missing layout must stop the run.
test-power-grid:
	@! { $(call power_run,channel_pair,$(POWER_PAIR_DB),$(POWER)/scaled,POWER_SCALE=6); } > /dev/null
	grep -q "MISS VDD drop" $(POWER)/scaled/power_grid.rpt
	grep -q "POWER GRID FAIL channel_pair" $(POWER)/scaled/power_grid.rpt
	@echo "scaled current caught: $$(grep 'MISS' $(POWER)/scaled/power_grid.rpt | head -2 | tr '\n' ' ')"
	@! { $(call power_run,channel_pair,$(POWER)/missing/6_final.odb,$(POWER)/missing,); } > /dev/null
	grep -q "missing input" $(POWER)/missing/run.log
	@echo "missing layout caught"

# UPLOAD SWITCHING NOISE
# An estimate, not a check: with no package model it gives the bounce for each nH of IOVSS return.
.PHONY: sso-estimate
sso-estimate:
	mkdir -p build/sso
	python3 scripts/sso_estimate.py | tee build/sso/estimate.txt; test $${PIPESTATUS[0]} -eq 0
