# UPLOAD ARBITER FAIRNESS
# The arbiter and the four pair ports run against behavioural partitions and a staging buffer
# model. Every case checks the fairness bound and the order of each channel's records.
.PHONY: test-arbiter-fairness test-arbiter-fairness-base test-arbiter-fairness-checker

FAIRNESS := build/fairness
FAIRNESS_MODEL := tests/cases/arbiter/pair_model.sv
FAIRNESS_BENCH := $(FAIRNESS_MODEL) tests/cases/arbiter/arbiter_fairness_tb.sv
FAIRNESS_RTL := rtl/common/elbe_pkg.sv rtl/top/pair_port.sv rtl/top/upload_arbiter.sv
FAIRNESS_BASE_RTL := $(addprefix $(BASE_RTL)/,$(FAIRNESS_RTL))
FAIRNESS_RUNS := fill:1 backlog:1 random:1 random:2 random:3

$(FAIRNESS_BASE_RTL): $(BASE_RTL)/stamp ;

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
	  $(call fairness_run,$(FAIRNESS)/current) && grep -q '^FAIRNESS PASS' $$log && grep -q '^ORDER PASS' $$log || status=1; \
	  $(fairness_time); \
	  grep -E '^(FAIRNESS|ORDER|PROTOCOL|PARTITION)' $$log || tail -5 $$log; \
	done; exit $$status

# Release 1.0 served the even channels first while the staging buffers filled, so the bench must
# fail it on the fairness bound. Each run must still finish its report with every channel in order,
# because a crash or an order fault is not the expected miss.
test-arbiter-fairness-base: $(BASE_RTL)/stamp $(FAIRNESS_BASE_RTL) $(FAIRNESS_BENCH)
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
	  grep -E '^(FAIRNESS|ORDER|PROTOCOL|PARTITION)' $$log || tail -5 $$log; \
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
