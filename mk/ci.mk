# FLOW GATE
# A routed level is held to its constraints, macros, supplies, wiring, router markers and slack.
# Misses that stand in signoff/pending under flow_<level>_<item> are reported as open.
.PHONY: check-flow-pair check-flow-top test-flow-check ci ci-function ci-flow ci-equiv ci-early ci-checks

FLOW_CHECK = $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_VARS) run RUN_SCRIPT=$(ROOT)/scripts/check_flow.tcl \
  CHECK_PENDING=$(ROOT)/signoff/pending

check-flow-pair:
	$(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/channel_pair/config.mk WORK_HOME=$(ROOT)/$(PAIR) \
	  CHECK_STAGE=6_final CHECK_LEVEL=pair CHECK_SDC=$(ROOT)/constraints/channel_pair/flow.sdc \
	  CHECK_DRC=$(ROOT)/$(PAIR)/reports/ihp-sg13g2/channel_pair/base/5_4_eco_drc.rpt

check-flow-top:
	$(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/elbe_top/config.mk WORK_HOME=$(ROOT)/$(TOP) PAIR_VIEWS=$(ROOT)/$(PAIR) \
	  CHECK_STAGE=5_route CHECK_LEVEL=top CHECK_SDC=$(ROOT)/constraints/elbe_top/flow.sdc \
	  CHECK_DRC=$(ROOT)/$(TOP)/reports/ihp-sg13g2/elbe_top/base/5_route_drc.rpt

# The gate must fail on a constraint that matches nothing and on a missing router report.
test-flow-check:
	! $(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/channel_pair/config.mk WORK_HOME=$(ROOT)/$(PAIR) \
	  CHECK_STAGE=6_final CHECK_LEVEL=pair CHECK_SDC=$(ROOT)/tests/cases/flow/unmatched.sdc \
	  CHECK_DRC=$(ROOT)/$(PAIR)/no_such_report.rpt > $(PAIR)/test_flow_check.log 2>&1
	grep -q "^FAIL  flow_pair_unmatched_constraints" $(PAIR)/test_flow_check.log
	grep -q "^FAIL  flow_pair_router_drc" $(PAIR)/test_flow_check.log

# CONTINUOUS INTEGRATION
CI := build/ci
SIGNOFF ?= signoff
CI_CORES ?= 8

ci: ci-function ci-flow ci-equiv ci-early ci-checks

ci-function:
	$(SIGNOFF) run signoff/channel_pair.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI)/pair-function
	$(SIGNOFF) run signoff/elbe_top.toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI)/top-function

ci-flow:
	$(MAKE) route-pair abstract-pair THREADS=$(CI_CORES)
	$(MAKE) route-top THREADS=$(CI_CORES)
	$(MAKE) check-flow-pair check-flow-top

ci-equiv: ci-flow
	$(MAKE) equiv-pair equiv-top

ci-early: ci-flow
	$(SIGNOFF) run signoff/channel_pair.toml --early $(PAIR)/placed.def -j $(CI_CORES) --out $(CI)/early-pair
	$(SIGNOFF) run signoff/elbe_top.toml --early $(TOP)/placed.def -j $(CI_CORES) --out $(CI)/early-top

ci-checks: ci-flow
	$(MAKE) check-floorplan test-floorplan-cases test-flow-check
