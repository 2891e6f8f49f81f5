# POWER GRID WITH MBIST AND WORKLOAD ACTIVITY
# The layout files are named by their absolute paths, which no layout rule matches, so the check
# reads them as they stand and never starts the flow. A missing one stops it.
.PHONY: power-grid test-power-grid

POWER := build/power
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
POWER_PAIR_DB ?= $(PAIR_RESULTS)/6_final.odb
POWER_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/5_route.odb)
# The top's workload case takes sign-off's power figures from its reports of both levels.
POWER_SIGNOFF ?= build/signoff

# No rule writes the sign-off reports: the sign-off runs of make signoff must have left them.
POWER_INPUTS = $(abspath $(POWER_PAIR_DB) $(basename $(POWER_PAIR_DB)).spef $(POWER_TOP_DB) $(basename $(POWER_TOP_DB)).spef \
  $(PAIR)/abstract/channel_pair_slow.lib) $(TECH_LEF) scripts/power_grid.tcl scripts/power_check.py constraints/elbe_top/func.sdc \
  $(foreach level,channel_pair elbe_top,constraints/$(level)/$(level).sdc constraints/$(level)/mbist.sdc \
  signoff/$(level).limits.toml $(POWER_SIGNOFF)/$(level)/report.json)

POWER_SOLVE := OMP_NUM_THREADS=$(THREADS) OPENBLAS_NUM_THREADS=$(THREADS) python3 scripts/power_check.py

# $(call power_run,LEVEL,DATABASE,FOLDER,MORE SETTINGS)
# The partition is solved by the router with MBIST activity. The extracted parasitics are the ones
# written beside the database.
power_run = mkdir -p $(3) && rm -f $(3)/run.log $(3)/em_*.csv $(3)/power_grid.rpt $(3)/power.txt && \
  POWER_LEVEL=$(1) POWER_DB=$(2) POWER_SPEF=$(basename $(2)).spef POWER_SDC=constraints/$(1)/mbist.sdc \
  POWER_OUT=$(3) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
  $(PNR_EXE) -no_init -exit -no_splash -threads $(THREADS) scripts/power_grid.tcl > $(3)/run.log 2>&1; \
  status=$$?; grep "POWER GRID ERROR" $(3)/run.log; test $$status -eq 0 && \
  $(POWER_SOLVE) --level $(1) --out $(3) --limits signoff/$(1).limits.toml --lef $(TECH_LEF) \
  | tee $(3)/power_grid.rpt; test $${PIPESTATUS[0]:-1} -eq 0

# $(call power_top_dump,DATABASE,FOLDER)
# The top's grid, pins and cell powers go out in one router run for each activity: MBIST, and the
# functional constraints at the default activity for the workload.
power_top_dump = mkdir -p $(2) && rm -f $(2)/run_*.log $(2)/cells_*.csv $(2)/grid_*.csv $(2)/pins_*.csv && \
  status=0; for activity in mbist workload; do \
    sdc=$$(test $$activity = mbist && echo mbist || echo func); \
    POWER_LEVEL=elbe_top POWER_CASE=$$activity POWER_DB=$(1) POWER_SPEF=$(basename $(1)).spef \
    POWER_SDC=constraints/elbe_top/$$sdc.sdc POWER_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
    POWER_PAIR_LIB=$(PAIR)/abstract/channel_pair_slow.lib \
    $(PNR_EXE) -no_init -exit -no_splash -threads $(THREADS) scripts/power_grid.tcl > $(2)/run_$$activity.log 2>&1 || status=1; \
    grep "POWER GRID ERROR" $(2)/run_$$activity.log; \
  done; test $$status -eq 0

# $(call power_top_check,FOLDER,PARTITION FOLDER,REPORT,MORE ARGUMENTS)
power_top_check = $(POWER_SOLVE) --level elbe_top --out $(1) --pair-out $(2) --limits signoff/elbe_top.limits.toml \
  --lef $(TECH_LEF) --workload-top $(POWER_SIGNOFF)/elbe_top/report.json \
  --workload-pair $(POWER_SIGNOFF)/channel_pair/report.json $(4) | tee $(3); test $${PIPESTATUS[0]:-1} -eq 0

# The top takes each partition's power and pin feeds from the partition's run, so the partition goes first.
power-grid: $(POWER_INPUTS)
	@echo "partition $(POWER_PAIR_DB), top $(POWER_TOP_DB)"
	@$(call power_run,channel_pair,$(POWER_PAIR_DB),$(POWER)/channel_pair,); pair=$$?; \
	test -s $(POWER)/channel_pair/power.txt || exit 1; \
	rm -f $(POWER)/elbe_top/power_grid.rpt; \
	$(call power_top_dump,$(POWER_TOP_DB),$(POWER)/elbe_top) && \
	{ $(call power_top_check,$(POWER)/elbe_top,$(POWER)/channel_pair,$(POWER)/elbe_top/power_grid.rpt,); }; top=$$?; \
	test $$pair -eq 0 -a $$top -eq 0

# PARTITION: six times the MBIST current must break its 1% share, and a missing layout must stop the run.
# TOP, on its own copy of both levels' results: fifteen times the current must break a pad strap's DC
# limit, a missing sign-off report must stop the check, and with the middle north VDD pad left out both
# of its north neighbours must carry more than with it.
TEST_TOP := $(POWER)/test_top
test-power-grid: $(POWER_INPUTS)
	@! { $(call power_run,channel_pair,$(POWER_PAIR_DB),$(POWER)/scaled,POWER_SCALE=6); } > /dev/null
	grep -q "MISS VDD drop" $(POWER)/scaled/power_grid.rpt
	grep -q "POWER GRID FAIL channel_pair" $(POWER)/scaled/power_grid.rpt
	@echo "scaled current caught: $$(grep 'MISS' $(POWER)/scaled/power_grid.rpt | head -2 | tr '\n' ' ')"
	@! { $(call power_run,channel_pair,$(POWER)/missing/6_final.odb,$(POWER)/missing,); } > /dev/null
	grep -q "missing input" $(POWER)/missing/run.log
	@echo "missing layout caught"
	@{ $(call power_run,channel_pair,$(POWER_PAIR_DB),$(TEST_TOP)/pair,); } > /dev/null; test -s $(TEST_TOP)/pair/power.txt
	@$(call power_top_dump,$(POWER_TOP_DB),$(TEST_TOP))
	@{ $(call power_top_check,$(TEST_TOP),$(TEST_TOP)/pair,$(TEST_TOP)/as_built.rpt,); } > /dev/null; \
	grep -q "^POWER GRID \(PASS\|FAIL\) elbe_top" $(TEST_TOP)/as_built.rpt
	@! { $(call power_top_check,$(TEST_TOP),$(TEST_TOP)/pair,$(TEST_TOP)/scaled.rpt,--scale 15); } > /dev/null
	grep -q "^MISS .* pad strap at .* of its limit" $(TEST_TOP)/scaled.rpt
	grep -q "POWER GRID FAIL elbe_top" $(TEST_TOP)/scaled.rpt
	@echo "top at 15 times the current caught: $$(grep -m1 'MISS .* pad strap at' $(TEST_TOP)/scaled.rpt)"
	@! $(POWER_SOLVE) --level elbe_top --out $(TEST_TOP) --pair-out $(TEST_TOP)/pair --limits signoff/elbe_top.limits.toml \
	  --lef $(TECH_LEF) --workload-top $(POWER)/missing/report.json --workload-pair $(POWER)/missing/report.json \
	  > $(TEST_TOP)/missing.rpt
	grep -q "POWER GRID ERROR: missing input $(POWER)/missing/report.json" $(TEST_TOP)/missing.rpt
	@echo "missing sign-off report caught"
	@{ $(call power_top_check,$(TEST_TOP),$(TEST_TOP)/pair,$(TEST_TOP)/without.rpt,--without-pad u_pad_vdd_north_1); } > /dev/null; \
	grep -q "^u_pad_vdd_north_1 .* left out" $(TEST_TOP)/without.rpt
	@for pad in u_pad_vdd_north_0 u_pad_vdd_north_2; do \
	  before=$$(awk -v pad=$$pad '$$1 == pad { print $$4; exit }' $(TEST_TOP)/as_built.rpt); \
	  after=$$(awk -v pad=$$pad '$$1 == pad { print $$4; exit }' $(TEST_TOP)/without.rpt); \
	  echo "$$pad with MBIST activity: $$before mA, $$after mA without u_pad_vdd_north_1"; \
	  awk -v before="$$before" -v after="$$after" 'BEGIN { exit !(before > 0 && after > before) }' || exit 1; \
	done

# UPLOAD SWITCHING NOISE
# An estimate, not a check: with no package model it gives the bounce for each nH of IOVSS return.
.PHONY: sso-estimate
sso-estimate:
	mkdir -p build/sso
	python3 scripts/sso_estimate.py | tee build/sso/estimate.txt; test $${PIPESTATUS[0]} -eq 0
