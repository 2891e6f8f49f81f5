# FLOW GATE
# A routed level is held to its constraints, macros, supplies, wiring, router markers and slack.
# Misses that stand in signoff/pending under flow_<level>_<item> are reported as open.
.PHONY: check-flow-pair check-flow-top check-flow-metal test-flow-check-metal test-flow-check test-flow-check-grid ci ci-function-pair ci-function-top ci-flow ci-equiv ci-early ci-checks

FLOW_CHECK = $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_TOOL_VARS) run RUN_SCRIPT=$(ROOT)/scripts/check_flow.tcl \
  CHECK_PENDING=$(ROOT)/signoff/pending

check-flow-pair:
	$(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/channel_pair/config.mk WORK_HOME=$(ROOT)/$(PAIR) \
	  CHECK_STAGE=6_final CHECK_LEVEL=pair CHECK_SDC=$(ROOT)/constraints/channel_pair/flow.sdc \
	  CHECK_DRC=$(ROOT)/$(PAIR)/reports/ihp-sg13g2/channel_pair/base/5_4_eco_drc.rpt

check-flow-top:
	$(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/elbe_top/config.mk WORK_HOME=$(ROOT)/$(TOP) PAIR_VIEWS=$(ROOT)/$(PAIR)/abstract \
	  CHECK_STAGE=5_route CHECK_LEVEL=top CHECK_SDC=$(ROOT)/constraints/elbe_top/flow.sdc \
	  CHECK_DRC=$(ROOT)/$(TOP)/reports/ihp-sg13g2/elbe_top/base/5_route_drc.rpt

# The metal stage's layout, whose bond pads must each be joined to their I/O cells.
METAL_FLOW_CHECK = $(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/elbe_top/config.mk WORK_HOME=$(ROOT)/$(TOP) FLOW_VARIANT=metal \
  PAIR_VIEWS=$(ROOT)/$(PAIR)/abstract CHECK_LEVEL=metal CHECK_SDC=$(ROOT)/constraints/elbe_top/flow.sdc \
  CHECK_PAD_JOINS=$(ROOT)/flow/metal/pad_joins.tcl CHECK_EXTRACT=$(METAL_EXTRACT_HOOK)

check-flow-metal:
	$(METAL_FLOW_CHECK) CHECK_STAGE=6_1_fill CHECK_DRC=$(ROOT)/$(TOP)/reports/ihp-sg13g2/elbe_top/metal/6_1_metal_drc.rpt

# The gate must fail on a constraint that matches nothing and on a missing router report.
test-flow-check:
	! $(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/channel_pair/config.mk WORK_HOME=$(ROOT)/$(PAIR) \
	  CHECK_STAGE=6_final CHECK_LEVEL=pair CHECK_SDC=$(ROOT)/tests/cases/flow/unmatched.sdc \
	  CHECK_DRC=$(ROOT)/$(PAIR)/no_such_report.rpt > $(PAIR)/test_flow_check.log 2>&1
	grep -q "^FAIL  flow_pair_unmatched_constraints" $(PAIR)/test_flow_check.log
	grep -q "^FAIL  flow_pair_router_drc" $(PAIR)/test_flow_check.log

# The gate must also fail on a supply shape that is cut off from its grid.
CUT_GRID := build/flow_check_cut_grid
CUT_GRID_RESULTS := $(CUT_GRID)/results/ihp-sg13g2/channel_pair/base

test-flow-check-grid:
	mkdir -p $(CUT_GRID_RESULTS)
	GOOD_DB=$(PAIR_RESULTS)/6_final.odb BAD_DB=$(CUT_GRID_RESULTS)/6_final.odb \
	  $(PNR_EXE) -no_init -exit -no_splash tests/cases/flow/cut_grid.tcl > $(CUT_GRID)/cut_grid.log 2>&1
	cp $(PAIR_RESULTS)/6_final.sdc $(CUT_GRID_RESULTS)/
	! $(FLOW_CHECK) DESIGN_CONFIG=$(ROOT)/flow/channel_pair/config.mk WORK_HOME=$(ROOT)/$(CUT_GRID) \
	  CHECK_STAGE=6_final CHECK_LEVEL=pair CHECK_SDC=$(ROOT)/constraints/channel_pair/flow.sdc \
	  CHECK_DRC=$(ROOT)/$(PAIR)/reports/ihp-sg13g2/channel_pair/base/5_4_eco_drc.rpt > $(CUT_GRID)/check.log 2>&1
	grep -q "^FAIL  flow_pair_grid_VDD" $(CUT_GRID)/check.log
	grep -q "^PASS  flow_pair_grid_VSS" $(CUT_GRID)/check.log

# The metal gate must fail on a bond pad left without its join.
UNJOIN := build/flow_check_unjoin
UNJOIN_RESULTS := $(UNJOIN)/results/ihp-sg13g2/elbe_top/metal

test-flow-check-metal:
	mkdir -p $(UNJOIN_RESULTS)
	GOOD_DB=$(TOP_RESULTS)/6_1_fill.odb BAD_DB=$(UNJOIN_RESULTS)/6_1_fill.odb UNJOIN_NET='chan_io[0]' \
	  $(PNR_EXE) -no_init -exit -no_splash tests/cases/flow/unjoin_pad.tcl > $(UNJOIN)/unjoin.log 2>&1
	cp $(TOP_RESULTS)/6_1_fill.sdc $(UNJOIN_RESULTS)/
	! $(METAL_FLOW_CHECK) WORK_HOME=$(ROOT)/$(UNJOIN) CHECK_STAGE=6_1_fill \
	  CHECK_DRC=$(ROOT)/$(TOP)/reports/ihp-sg13g2/elbe_top/metal/6_1_metal_drc.rpt > $(UNJOIN)/check.log 2>&1
	grep "^FAIL  flow_metal_pad_joins" $(UNJOIN)/check.log
	grep "IO_BOND_u_pad_chan_io_0.u_cell not joined" $(UNJOIN)/check.log

# CONTINUOUS INTEGRATION
# The function checks of both levels and the layout run side by side (make -j 3 ci); equivalence,
# the early checks and the floorplan checks follow the layout. The layout runs through the top's
# pad frame stage and its gate.
CI := build/ci
SIGNOFF ?= signoff
CI_CORES ?= 4

ci: ci-function-pair ci-function-top ci-flow ci-equiv ci-early ci-checks test-mark-spacing

ci-function-pair:
	$(SIGNOFF) run signoff/channel_pair.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI)/pair-function

ci-function-top:
	$(SIGNOFF) run signoff/elbe_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI)/top-function

ci-flow:
	$(MAKE) -j1 route-pair abstract-pair THREADS=8
	$(MAKE) -j1 route-top THREADS=8
	$(MAKE) -j1 metal-top THREADS=8
	$(MAKE) -j1 check-flow-pair check-flow-top check-flow-metal test-flow-check-metal

ci-equiv: ci-flow
	$(MAKE) -j1 equiv-pair equiv-top

ci-early: ci-equiv
	$(SIGNOFF) run signoff/channel_pair.toml --early $(PAIR)/placed.def -j 4 --out $(CI)/early-pair
	$(SIGNOFF) run signoff/elbe_top.toml --early $(TOP)/placed.def -j 4 --out $(CI)/early-top

ci-checks: ci-early
	$(MAKE) -j1 check-floorplan test-floorplan-cases test-flow-check test-flow-check-grid test-arbiter-fairness \
	  test-arbiter-fairness-base test-arbiter-fairness-checker test-extra-rules test-pad-abutments directed-runs
