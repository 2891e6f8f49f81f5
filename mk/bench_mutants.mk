# SIGN-OFF BENCH ON ITS SURVIVORS
# Each mutant is a patch of a copy of rtl/ and has one run of the chip testbench that must fail on it
# with the error named below. The draw's other survivors pass every run and have no case here.
.PHONY: test-bench-mutants
BENCH_MUTANTS := build/bench_mutants
BENCH_MUTANT_CASES := pair_3 pair_100 top_19
BENCH_MUTANT_TB = $(SRAM_MODELS) tb/elbe_model.sv tb/elbe_scoreboard.sv tb/elbe_tb.sv

bench_mutant_run_pair_3 := mbist
bench_mutant_error_pair_3 := g_channel\[1\]\.u_channel\.u_image\.u_collar\..*: write-through (BIST port
bench_mutant_run_pair_100 := workload
bench_mutant_error_pair_100 := g_channel\[1\]\.u_channel\.u_ring\.u_collar\..*: write-through (functional port
bench_mutant_run_top_19 := mbist
bench_mutant_error_top_19 := BENCH FAIL channel 6 image word 0 reads aaaaaaaa after MBIST

# SRAM_MODELS and CELL_VERILOG are set in mk/verify.mk, which is read after this file.
.SECONDEXPANSION:
BENCH_MUTANT_RTL := $(PAIR_RTL) $(sort $(wildcard rtl/top/*.sv))

test-bench-mutants: $(addprefix tests/cases/mutants/,$(addsuffix .patch,$(BENCH_MUTANT_CASES))) \
  $(BENCH_MUTANT_RTL) tools/pad_models.v $$(BENCH_MUTANT_TB)
	@status=0; for case in $(BENCH_MUTANT_CASES); do \
	  folder=$(BENCH_MUTANTS)/$$case; \
	  rm -rf $$folder && mkdir -p $$folder/design && cp -r rtl $$folder/design/ && \
	  patch --quiet --forward -p1 -d $$folder/design < tests/cases/mutants/$$case.patch || exit 1; \
	  printf '%s\n' $(patsubst rtl/%,$$folder/design/rtl/%,$(BENCH_MUTANT_RTL)) tools/pad_models.v \
	    $(CELL_VERILOG) $(BENCH_MUTANT_TB) > $$folder/files.f; \
	done; \
	$(foreach case,$(BENCH_MUTANT_CASES),\
	  log=$(BENCH_MUTANTS)/$(case)/$(bench_mutant_run_$(case)).log; \
	  $(call simulate,$(BENCH_MUTANTS)/$(case)/files.f,elbe_tb,1) +test=$(bench_mutant_run_$(case)) > $$log 2>&1; \
	  if grep -q -e '$(bench_mutant_error_$(case))' $$log; then \
	    echo "caught  $(case) in $(bench_mutant_run_$(case)): $$(grep -m1 -o -e '$(bench_mutant_error_$(case)).*' $$log)"; \
	  else \
	    echo "MISSED  $(case) in $(bench_mutant_run_$(case)): $$(tail -1 $$log)"; status=1; \
	  fi;) \
	exit $$status
