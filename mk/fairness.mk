# UPLOAD ARBITER FAIRNESS
# The arbiter and the four pair ports run against behavioural partitions and a staging buffer
# model. Every case checks the fairness bound, the alternation of the two channels of each
# partition, the order of each channel's records and the depth of each merge queue.
.PHONY: test-arbiter-fairness test-arbiter-fairness-base test-arbiter-fairness-checker

FAIRNESS := build/fairness
FAIRNESS_MODEL := tests/cases/arbiter/pair_model.sv
FAIRNESS_BENCH := $(FAIRNESS_MODEL) tests/cases/arbiter/arbiter_fairness_tb.sv
FAIRNESS_RTL := rtl/common/elbe_pkg.sv rtl/top/pair_port.sv rtl/top/upload_arbiter.sv
# Release 1.0's arbiter and pair port, kept as copies since the current RTL has moved on.
FAIRNESS_BASE_RTL := rtl/common/elbe_pkg.sv tests/cases/arbiter/release_1_0/pair_port.sv \
  tests/cases/arbiter/release_1_0/upload_arbiter.sv
FAIRNESS_RUNS := fill:1 backlog:1 random:1 random:2 random:3

# One case from FOLDER/files.f. The loop around it sets name, seed, log and start.
# $(call fairness_run,FOLDER)
fairness_run = $(call simulate,$(1)/files.f,arbiter_fairness_tb,$$seed) +case=$$name +seed=$$seed > $$log 2>&1
fairness_time = echo "$$name seed $$seed, $$(( ($$(date +%s%N) - start) / 1000000 )) ms"

test-arbiter-fairness: $(FAIRNESS_RTL) $(FAIRNESS_BENCH)
	@rm -rf $(FAIRNESS)/current
	@mkdir -p $(FAIRNESS)/current
	@printf '%s\n' $(FAIRNESS_RTL) $(FAIRNESS_BENCH) > $(FAIRNESS)/current/files.f
	@status=0; for run in $(FAIRNESS_RUNS); do \
	  name=$${run%:*}; seed=$${run#*:}; log=$(FAIRNESS)/current/$$name-$$seed.log; start=$$(date +%s%N); \
	  $(call fairness_run,$(FAIRNESS)/current) && grep -q '^FAIRNESS PASS' $$log && grep -q '^ORDER PASS' $$log \
	    && grep -q '^ALTERNATION PASS' $$log || status=1; \
	  $(fairness_time); \
	  grep -E '^(FAIRNESS|ORDER|ALTERNATION|PROTOCOL|PARTITION)' $$log || tail -5 $$log; \
	done; exit $$status

# Release 1.0 served the even channels first while the staging buffers filled, so the bench must
# fail it on the fairness bound. Each run must still finish its report with every channel in order,
# because a crash or an order fault is not the expected miss.
test-arbiter-fairness-base: $(FAIRNESS_BASE_RTL) $(FAIRNESS_BENCH)
	@rm -rf $(FAIRNESS)/base
	@mkdir -p $(FAIRNESS)/base
	@printf '%s\n' $(FAIRNESS_BASE_RTL) $(FAIRNESS_BENCH) > $(FAIRNESS)/base/files.f
	@status=0; misses=0; for run in $(FAIRNESS_RUNS); do \
	  name=$${run%:*}; seed=$${run#*:}; log=$(FAIRNESS)/base/$$name-$$seed.log; start=$$(date +%s%N); \
	  if $(call fairness_run,$(FAIRNESS)/base); then \
	    grep -q '^FAIRNESS PASS' $$log || status=1; \
	  elif grep -q '^FAIRNESS FAIL' $$log; then \
	    misses=$$((misses + 1)); \
	  else \
	    status=1; \
	  fi; \
	  grep -q '^ORDER PASS' $$log && ! grep -q -E '^(PROTOCOL|PARTITION)' $$log || status=1; \
	  $(fairness_time); \
	  grep -E '^(FAIRNESS|ORDER|ALTERNATION PASS|ALTERNATION FAILS|PROTOCOL|PARTITION)' $$log || tail -5 $$log; \
	done; \
	if [ $$misses = 0 ]; then echo "release 1.0 met the fairness bound in every case: the bench misses its fault"; status=1; fi; \
	echo "longest wait on release 1.0:"; \
	grep -H '^FAIRNESS FAIL' $(FAIRNESS)/base/*.log | sort -t ' ' -k5,5n | tail -1; \
	echo "$$misses of $(words $(FAIRNESS_RUNS)) cases miss the bound on release 1.0"; \
	exit $$status

# Copies of the partition model that lose one answer or swap two records of a ring must fail on
# order, and nothing else may hide that.
FAIRNESS_CHECKER := $(FAIRNESS)/checker

test-arbiter-fairness-checker: $(FAIRNESS_RTL) $(FAIRNESS_BENCH)
	@rm -rf $(FAIRNESS_CHECKER)
	@mkdir -p $(FAIRNESS_CHECKER)/drop $(FAIRNESS_CHECKER)/swap
	sed "s/rec_valid <= take;/rec_valid <= take \&\& answer_data[28:0] != {3'd1, 26'd100};/" \
	  $(FAIRNESS_MODEL) > $(FAIRNESS_CHECKER)/drop/pair_model.sv
	sed "s/<= write_word\[c\];/<= write_word[c] ^ 32'(INDEX == 2 \&\& write_word[c][25:1] == 25'd20);/" \
	  $(FAIRNESS_MODEL) > $(FAIRNESS_CHECKER)/swap/pair_model.sv
	@status=0; name=fill; seed=1; for variant in drop swap; do \
	  ! cmp -s $(FAIRNESS_MODEL) $(FAIRNESS_CHECKER)/$$variant/pair_model.sv || { echo "$$variant: sed changed nothing"; exit 1; }; \
	  printf '%s\n' $(FAIRNESS_RTL) $(FAIRNESS_CHECKER)/$$variant/pair_model.sv $(filter-out $(FAIRNESS_MODEL),$(FAIRNESS_BENCH)) \
	    > $(FAIRNESS_CHECKER)/$$variant/files.f; \
	  log=$(FAIRNESS_CHECKER)/$$variant/$$name-$$seed.log; \
	  if $(call fairness_run,$(FAIRNESS_CHECKER)/$$variant); then echo "$$variant: the bench passed"; status=1; fi; \
	  echo "$$variant:"; grep -E '^(ORDER|PROTOCOL) FAIL' $$log || tail -5 $$log; \
	done; \
	grep -q '^ORDER FAIL .*ring 1 record 101, expected 100' $(FAIRNESS_CHECKER)/drop/fill-1.log || status=1; \
	grep -q '^ORDER FAIL .*ring 1: 400 records written, 399 reached' $(FAIRNESS_CHECKER)/drop/fill-1.log || status=1; \
	grep -q '^ORDER FAIL .*ring 4 record 41, expected 40' $(FAIRNESS_CHECKER)/swap/fill-1.log || status=1; \
	grep -q '^ORDER FAIL .*ring 5 record 40, expected 42' $(FAIRNESS_CHECKER)/swap/fill-1.log || status=1; \
	exit $$status

# ORDER LOGIC MUTANTS
# Each mutant is one sed edit in the ROUND ROBIN section of the arbiter, and one of the cases must
# fail on it with a report line. A run that fails without one (a copy that does not compile, say)
# kills nothing.
.PHONY: test-arbiter-fairness-mutants

FAIRNESS_MUTANTS_DIR := $(FAIRNESS)/mutants
FAIRNESS_ARBITER := rtl/top/upload_arbiter.sv
FAIRNESS_ORDER := /ROUND ROBIN/,/MERGE QUEUES/

FAIRNESS_MUTANTS := search_ascending search_from_second search_without_last rotation_skip \
  pair_even_only grant_not_cleared choice_inverted choice_no_fallback choice_unchecked_odd \
  choice_wrong_partition even_slot_to_odd last_pair_frozen next_odd_inverted next_odd_toggle \
  next_odd_stuck update_even_only update_three_partitions last_pair_unreset reset_inverted

# Partition search
mutant.search_ascending := s/step = 4; step >= 1; step--/step = 1; step <= 4; step++/
mutant.search_from_second := s/step >= 1;/step >= 2;/
mutant.search_without_last := s/int step = 4;/int step = 3;/
mutant.rotation_skip := s/last_pair <= 2'(p);/last_pair <= 2'(p + 1);/
mutant.pair_even_only := s/if (eligible\[2\*pair_candidate\] || eligible\[2\*pair_candidate+1\])/if (eligible[2*pair_candidate])/
mutant.grant_not_cleared := s/^        grant = '0;$$//

# Channel choice
mutant.choice_inverted := s/(next_odd\[pair_candidate\] ||/(!next_odd[pair_candidate] ||/
mutant.choice_no_fallback := s/ || !eligible\[2\*pair_candidate\])/)/
mutant.choice_unchecked_odd := s/if (eligible\[2\*pair_candidate+1\] && /if (/
mutant.choice_wrong_partition := s/next_odd\[pair_candidate\]/next_odd[last_pair]/
mutant.even_slot_to_odd := s/grant\[2\*pair_candidate\] = 1'b1;/grant[2*pair_candidate+1] = 1'b1;/

# Updates
mutant.last_pair_frozen := s/last_pair <= 2'(p);/last_pair <= last_pair;/
mutant.next_odd_inverted := s/next_odd\[p\] <= grant\[2\*p\];/next_odd[p] <= grant[2*p+1];/
mutant.next_odd_toggle := s/next_odd\[p\] <= grant\[2\*p\];/next_odd[p] <= !next_odd[p];/
mutant.next_odd_stuck := s/next_odd\[p\] <= grant\[2\*p\];/next_odd[p] <= 1'b1;/
mutant.update_even_only := s/if (grant\[2\*p\] || grant\[2\*p+1\])/if (grant[2*p])/
mutant.update_three_partitions := s/p < 4;/p < 3;/

# Resets
mutant.last_pair_unreset := s/last_pair <= '0;/last_pair <= last_pair;/
mutant.reset_inverted := s/if (!rst_n)/if (rst_n)/

# Expected survivors. These arbiters meet the specification too, so they must pass every case, which
# also shows that the bench asks for no more than the rule.
# rotation_reversed takes the partitions in falling order. The specification sets no direction, and
# in either one every other partition is served at most once before a waiting partition's turn.
# last_pair_reset and next_odd_reset start from partition 0 and from the odd channels, and the
# specification sets no first partition or channel.
# next_odd_unreset leaves next_odd unknown until the partition's first pop. The choice then takes its
# else branch and grants the even channel, as after a reset to zero, and that pop loads a known
# value, so it behaves exactly as the design in simulation. In silicon it is a random start.
FAIRNESS_ALLOWED := rotation_reversed last_pair_reset next_odd_reset next_odd_unreset

mutant.rotation_reversed := s/last_pair + 2'(step)/last_pair - 2'(step)/
mutant.last_pair_reset := s/last_pair <= '0;/last_pair <= 2'd3;/
mutant.next_odd_reset := s/next_odd <= '0;/next_odd <= '1;/
mutant.next_odd_unreset := s/next_odd <= '0;/next_odd <= next_odd;/

# One mutant: copy, check the edit, then the cases until one fails. The loop around it sets status
# and the counts.
# $(call fairness_mutant,NAME,EXPECTED VERDICT)
define fairness_mutant
mutant=$(1); folder=$(FAIRNESS_MUTANTS_DIR)/$$mutant; mkdir -p $$folder; \
sed -e '$(FAIRNESS_ORDER) $(subst ','\'',$(mutant.$(1)))' $(FAIRNESS_ARBITER) > $$folder/upload_arbiter.sv; \
changed=$$(diff $(FAIRNESS_ARBITER) $$folder/upload_arbiter.sv | grep -c '^[<>]'); \
if [ $$changed != 2 ]; then \
  echo "$$mutant: the edit changed $$((changed / 2)) lines, not one"; status=1; \
else \
  printf '%s\n' $(filter-out $(FAIRNESS_ARBITER),$(FAIRNESS_RTL)) $$folder/upload_arbiter.sv $(FAIRNESS_BENCH) > $$folder/files.f; \
  verdict=survived; \
  for run in $(FAIRNESS_RUNS); do \
    name=$${run%:*}; seed=$${run#*:}; log=$$folder/$$name-$$seed.log; \
    if $(call fairness_run,$$folder) && grep -q '^FAIRNESS PASS' $$log && grep -q '^ORDER PASS' $$log \
      && grep -q '^ALTERNATION PASS' $$log; then continue; fi; \
    line=$$(grep -m 1 -E '^(FAIRNESS FAIL|ORDER FAIL|ALTERNATION FAIL|PROTOCOL|PARTITION)' $$log); \
    if [ -n "$$line" ]; then verdict=killed; else verdict="no verdict"; line="see $$log"; fi; \
    break; \
  done; \
  case $$verdict in \
    killed) echo "$$mutant: killed by $$name seed $$seed: $$line"; killed=$$((killed + 1)) ;; \
    survived) echo "$$mutant: survived every case"; survived=$$((survived + 1)) ;; \
    *) echo "$$mutant: $$verdict, $$line" ;; \
  esac; \
  [ "$$verdict" = $(2) ] || { echo "$$mutant: expected to be $(2)"; status=1; }; \
fi;
endef

test-arbiter-fairness-mutants: $(FAIRNESS_RTL) $(FAIRNESS_BENCH)
	@rm -rf $(FAIRNESS_MUTANTS_DIR)
	@status=0; killed=0; survived=0; \
	$(foreach mutant,$(FAIRNESS_MUTANTS),$(call fairness_mutant,$(mutant),killed)) \
	$(foreach mutant,$(FAIRNESS_ALLOWED),$(call fairness_mutant,$(mutant),survived)) \
	echo "$$killed of $(words $(FAIRNESS_MUTANTS)) mutants killed, $$survived of $(words $(FAIRNESS_ALLOWED)) allowed arbiters passed"; \
	exit $$status
