# KIT'S EXTRA RULES
# The kit's maximal rule deck on the die, hierarchical, with no time limit. It took hours on the
# release die, so it stands outside make signoff. Any die can be given: EXTRA_RULES_GDS and its DEF.
.PHONY: extra-rules test-extra-rules

EXTRA_RULES := build/extra_rules
EXTRA_RULES_GDS ?= $(TOP)/final/elbe_top.gds
EXTRA_RULES_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
EXTRA_RULES_DEF ?= $(TOP)/final/elbe_top.def
EXTRA_RULES_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PAIR)/abstract/channel_pair.lef

extra-rules: $(abspath $(EXTRA_RULES_GDS) $(EXTRA_RULES_DEF)) $(EXTRA_RULES_DECK) scripts/extra_rules.py
	rm -rf $(EXTRA_RULES)
	mkdir -p $(EXTRA_RULES)
	start=$$(date +%s); \
	klayout -b -r $(EXTRA_RULES_DECK) -rd input=$(abspath $(EXTRA_RULES_GDS)) -rd topcell=elbe_top \
	  -rd report=$(abspath $(EXTRA_RULES))/maximal.lyrdb -rd log=$(abspath $(EXTRA_RULES))/maximal.log \
	  -rd threads=$(THREADS) -rd run_mode=deep > $(EXTRA_RULES)/rules.log 2>&1; \
	status=$$?; echo "$$(( $$(date +%s) - start )) s, exit $$status" > $(EXTRA_RULES)/time.txt; cat $(EXTRA_RULES)/time.txt
	python3 scripts/extra_rules.py $(EXTRA_RULES)/rules.log $(EXTRA_RULES)/maximal.lyrdb --def $(EXTRA_RULES_DEF) \
	  --lef $(EXTRA_RULES_LEFS) | tee $(EXTRA_RULES)/counts.txt; test $${PIPESTATUS[0]} -eq 0

# A log cut short must fail the summary.
test-extra-rules: scripts/extra_rules.py
	mkdir -p $(EXTRA_RULES)/test
	printf 'Rule NW.a: 0 error(s)\nRule Pad.d1R: 2 error(s)\n' > $(EXTRA_RULES)/test/short.log
	printf '<?xml version="1.0"?><report-database><items/></report-database>\n' > $(EXTRA_RULES)/test/empty.lyrdb
	! python3 scripts/extra_rules.py $(EXTRA_RULES)/test/short.log $(EXTRA_RULES)/test/empty.lyrdb \
	  --def $(abspath $(EXTRA_RULES_DEF)) --lef $(EXTRA_RULES_LEFS) > $(EXTRA_RULES)/test/short.out
	grep -q 'EXTRA RULES ERROR: .* shows no finished run (2 rule counts printed)' $(EXTRA_RULES)/test/short.out
