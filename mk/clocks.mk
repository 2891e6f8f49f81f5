# CLOCK TREES
# Slew, insertion and skew of every clock on the final layouts of both levels, flat, in every mode
# and corner. The limits are the constraints' own clock-path transition limits.
.PHONY: clock-tree test-clock-tree

CLOCKS ?= build/clocks
CLOCK_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
CLOCK_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
CLOCK_PAIR_NETLIST ?= $(PAIR_RESULTS)/6_final.v
CLOCK_PAIR_SPEF ?= $(PAIR_RESULTS)/6_final.spef
CLOCK_SDC_DIR ?= constraints/elbe_top
CLOCK_PAIR_SDC_DIR ?= constraints/channel_pair
CLOCK_MODES ?= func mbist shift
CLOCK_CORNERS ?= slow typ fast

# The layout files are named by their absolute paths, which no layout rule matches, so the check
# reads them as they stand and never starts the flow.
CLOCK_INPUTS = $(abspath $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_PAIR_NETLIST) $(CLOCK_PAIR_SPEF)) \
  $(CLOCK_SDC_DIR)/elbe_top.sdc $(CLOCK_PAIR_SDC_DIR)/channel_pair.sdc scripts/clock_tree.tcl scripts/clock_tree.py

# $(call clock_run,MODE,CORNER,TOP SDC,PARTITION SDC,OUTPUT STEM,OVERRIDES)
clock_run = rm -f $(5).data; \
  CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_PAIR_SDC=$(4) CLOCK_DATA=$(5).data \
  CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
  CLOCK_PAIR_NETLIST=$(CLOCK_PAIR_NETLIST) CLOCK_PAIR_SPEF=$(CLOCK_PAIR_SPEF) $(6) \
  $(PNR_EXE) -threads 2 -no_init -exit -no_splash scripts/clock_tree.tcl > $(5).log 2>&1

# A failing run does not stop the others. The report is written from all of them and fails after.
clock-tree: $(CLOCK_INPUTS) $(foreach mode,$(CLOCK_MODES),$(CLOCK_SDC_DIR)/$(mode).sdc $(CLOCK_PAIR_SDC_DIR)/$(mode).sdc)
	@mkdir -p $(CLOCKS)
	@status=0; start=$$(date +%s); \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    $(call clock_run,$$mode,$$corner,$(CLOCK_SDC_DIR)/$$mode.sdc,$(CLOCK_PAIR_SDC_DIR)/$$mode.sdc,$(CLOCKS)/$${mode}_$${corner}) \
	      || status=1; \
	  done; \
	done; \
	python3 scripts/clock_tree.py --report $(CLOCKS)/report.txt \
	  --note "top $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF)" \
	  --note "partition $(CLOCK_PAIR_NETLIST) $(CLOCK_PAIR_SPEF)" \
	  --note "constraints $(CLOCK_SDC_DIR)/MODE.sdc, partition $(CLOCK_PAIR_SDC_DIR)/MODE.sdc" \
	  $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCKS)/$(mode)_$(corner).data)) || status=1; \
	echo "All runs: $$(( $$(date +%s) - start )) s" | tee -a $(CLOCKS)/report.txt; \
	exit $$status

# Each case must fail for its own reason alone: a clock-path limit that the trees cannot meet, a
# missing partition SPEF and top constraints with no clock-path limit.
CLOCK_TEST := $(CLOCKS)/test
clock_test_sdc = printf 'source [file join [pwd] %s]\nset_max_transition %s -clock_path [all_clocks]\n' $(1) $(2) > $(3)
clock_test_report = python3 scripts/clock_tree.py --report $(CLOCK_TEST)/$(1).txt $(CLOCK_TEST)/$(1)/func_slow.data > /dev/null

test-clock-tree: $(CLOCK_INPUTS) $(CLOCK_SDC_DIR)/func.sdc $(CLOCK_PAIR_SDC_DIR)/func.sdc
	@rm -rf $(CLOCK_TEST)
	@mkdir -p $(CLOCK_TEST)/tight $(CLOCK_TEST)/missing $(CLOCK_TEST)/no_limit
	$(call clock_test_sdc,$(CLOCK_SDC_DIR)/func.sdc,0.1,$(CLOCK_TEST)/tight.sdc)
	$(call clock_test_sdc,$(CLOCK_PAIR_SDC_DIR)/func.sdc,0.1,$(CLOCK_TEST)/tight_pair.sdc)
	-$(call clock_run,func,slow,$(CLOCK_TEST)/tight.sdc,$(CLOCK_TEST)/tight_pair.sdc,$(CLOCK_TEST)/tight/func_slow)
	! $(call clock_test_report,tight)
	grep -q "failed: core_clk: [0-9]* clock pins over their transition limit" $(CLOCK_TEST)/tight.txt
	grep -q "limit 0.100" $(CLOCK_TEST)/tight.txt
	! grep "failed:" $(CLOCK_TEST)/tight.txt | grep -v "clock pins over their transition limit"
	@echo "clock-path limit of 0.1 ns caught:"; grep "failed:" $(CLOCK_TEST)/tight.txt; grep -m 10 "limit 0.100" $(CLOCK_TEST)/tight.txt

	$(call clock_test_sdc,$(CLOCK_SDC_DIR)/func.sdc,0.25,$(CLOCK_TEST)/limit.sdc)
	$(call clock_test_sdc,$(CLOCK_PAIR_SDC_DIR)/func.sdc,1.0,$(CLOCK_TEST)/loose_pair.sdc)
	! { $(call clock_run,func,slow,$(CLOCK_TEST)/limit.sdc,$(CLOCK_TEST)/loose_pair.sdc,$(CLOCK_TEST)/missing/func_slow,CLOCK_PAIR_SPEF=$(CLOCK_TEST)/no_such.spef); }
	! $(call clock_test_report,missing)
	grep -q "failed: missing input .*no_such.spef" $(CLOCK_TEST)/missing.txt
	test $$(grep -c "failed:" $(CLOCK_TEST)/missing.txt) -eq 1
	@echo "missing partition SPEF caught: $$(grep 'failed:' $(CLOCK_TEST)/missing.txt)"

	sed '/set_max_transition/d' $(CLOCK_SDC_DIR)/elbe_top.sdc > $(CLOCK_TEST)/no_limit/elbe_top.sdc
	cp $(CLOCK_SDC_DIR)/func.sdc $(CLOCK_TEST)/no_limit/func.sdc
	-$(call clock_run,func,slow,$(CLOCK_TEST)/no_limit/func.sdc,$(CLOCK_TEST)/loose_pair.sdc,$(CLOCK_TEST)/no_limit/func_slow)
	! $(call clock_test_report,no_limit)
	grep -q "failed: core_clk: the top constraints set no clock-path transition limit" $(CLOCK_TEST)/no_limit.txt
	! grep "failed:" $(CLOCK_TEST)/no_limit.txt | grep -v "the top constraints set no clock-path transition limit"
	@echo "constraints without a clock-path limit caught: $$(grep -m 1 'failed:' $(CLOCK_TEST)/no_limit.txt)"
