# SURVIVING MUTANTS
# Each mutant is a patch of a copy of rtl/. The claimed proofs must pass, and a mutant that the bench
# kills or one that changes the pins must fail to prove, in each of the two provers.
.PHONY: mutant-proofs test-mutant-proofs
MUTANTS := build/mutants_proof
MUTANT_CASES := tests/cases/mutants
MUTANT_SCRIPTS := tools/mutant_proof.sh tools/equiv.sh tools/equiv_netlist.py tools/synth.tcl
TRACKER_CASE := $(MUTANT_CASES)/tracker_miter.sv $(MUTANT_CASES)/tracker_free_entry.sby
PAIR_FLOW_SDC := constraints/channel_pair/flow.sdc constraints/channel_pair/channel_pair.sdc

# Address table of one channel, as written and mutated, on the same free inputs after one reset.
# The golden copy is renamed so that both modules can be read into one miter.
# $(call prove_tracker,FOLDER,PATCH)
prove_tracker = rm -rf $(1) && mkdir -p $(1)/design && cp -r rtl $(1)/design/ && \
  patch --quiet --forward -p1 -d $(1)/design < $(2) && \
  sed 's/^module address_tracker (/module address_tracker_golden (/' rtl/channel/address_tracker.sv > $(1)/golden.sv && \
  grep -q '^module address_tracker_golden (' $(1)/golden.sv && \
  cp $(1)/design/rtl/channel/address_tracker.sv $(1)/mutant.sv && \
  cp $(MUTANT_CASES)/tracker_miter.sv $(MUTANT_CASES)/tracker_free_entry.sby $(1)/ && \
  (cd $(1) && sby -f tracker_free_entry.sby > sby.log 2>&1)

# PROOFS
# Partition 17 holds only with test_mode at 0, as the bench and the equivalence runs hold it.
# Partition 97 changes the table's next state, which no register-by-register check can accept, so
# it is proved as a sequence from reset.
mutant-proofs: $(addprefix $(MUTANT_CASES)/,pair_17.patch pair_97.patch) $(TRACKER_CASE) $(MUTANT_SCRIPTS) $(PAIR_FLOW_SDC) $(PAIR_RTL)
	$(call prove_mutant,$(MUTANTS)/pair_17,$(MUTANT_CASES)/pair_17.patch,channel_pair,constraints/channel_pair/flow.sdc,clk,scan_out,,$(PAIR_RTL))
	$(call prove_tracker,$(MUTANTS)/pair_97_table,$(MUTANT_CASES)/pair_97.patch) || { tail -5 $(MUTANTS)/pair_97_table/sby.log; exit 1; }
	grep -q "DONE (PASS, rc=0)" $(MUTANTS)/pair_97_table/sby.log
	@echo "partition 17 and 97 proved"

# BAD INPUTS
# Partition mutant 7 (trigger mark stuck at 1), top mutant 0 (no trigger arm on a write) and the
# table with entry 15 left out of the search all change what the pins show. Each must end with a
# verdict against it, not with a setup failure.
test-mutant-proofs: $(addprefix $(MUTANT_CASES)/,pair_7.patch top_0.patch tracker_15.patch) $(TRACKER_CASE) \
  $(MUTANT_SCRIPTS) tools/pad_models.v $(PAIR_FLOW_SDC) constraints/elbe_top/flow.sdc constraints/elbe_top/elbe_top.sdc \
  $(sort $(PAIR_RTL) $(TOP_RTL))
	! $(call prove_mutant,$(MUTANTS)/bad_pair_7,$(MUTANT_CASES)/pair_7.patch,channel_pair,constraints/channel_pair/flow.sdc,clk,scan_out,,$(PAIR_RTL))
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANTS)/bad_pair_7/equiv/check.out
	! $(call prove_mutant,$(MUTANTS)/bad_top_0,$(MUTANT_CASES)/top_0.patch,elbe_top,constraints/elbe_top/flow.sdc,core_clk spi_sclk,,channel_pair,$(TOP_RTL))
	grep -Eq "Verdict: (NOT-EQUIVALENT \(exit 1\)|INCONCLUSIVE \(exit 2\))" $(MUTANTS)/bad_top_0/equiv/check.out
	! ($(call prove_tracker,$(MUTANTS)/bad_table_15,$(MUTANT_CASES)/tracker_15.patch))
	grep -q "DONE (FAIL, rc=2)" $(MUTANTS)/bad_table_15/sby.log
	@echo "partition mutant 7, top mutant 0 and the entry-15 table failed to prove"
