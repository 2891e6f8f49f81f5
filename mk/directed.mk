# DIRECTED RUNS
# Runs of the chip testbench beyond the twelve that sign-off's bench takes within its 40 s. Each
# must end in BENCH PASS with no error from an assertion or a macro model, and the target lists
# every run's verdict before it fails.
.PHONY: directed-runs
DIRECTED := build/directed
DIRECTED_RUNS := emulator_words ring_burst overflow_time upload_rate stage_count stage_timeout sram_reset rearm_marks
DIRECTED_FILES = $(PAIR_RTL) $(sort $(wildcard rtl/top/*.sv)) tools/pad_models.v $(CELL_VERILOG) $(SRAM_MODELS) \
  tb/elbe_model.sv tb/elbe_scoreboard.sv tb/elbe_tb.sv

# CELL_VERILOG and SRAM_MODELS are set in mk/verify.mk, which is read after this file.
.SECONDEXPANSION:
directed-runs: $$(DIRECTED_FILES)
	@mkdir -p $(DIRECTED)
	@printf '%s\n' $(DIRECTED_FILES) > $(DIRECTED)/files.f
	@status=0; for run in $(DIRECTED_RUNS); do \
	  log=$(DIRECTED)/$$run.log; \
	  $(call simulate,$(DIRECTED)/files.f,elbe_tb,1) +test=$$run > $$log 2>&1; \
	  if tail -1 $$log | grep -q '^BENCH PASS' && ! grep -q -e '^BENCH FAIL' -e '^$(SIM_ERROR)' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 -e '^BENCH FAIL' -e '^$(SIM_ERROR)' $$log || tail -1 $$log)"; status=1; \
	  fi; \
	done; exit $$status
