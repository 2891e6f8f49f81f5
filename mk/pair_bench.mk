# PARTITION TESTBENCH
.PHONY: test-mark-spacing

PAIR_BENCH := build/pair_bench

# TRIGGER MARK SPACING
# Marks 2 and 3 cycles apart at the partition pins beside records in consecutive cycles. The chip's
# sequencer cannot send marks this close, so only the partition alone can be driven so.
MARK_SPACING := $(PAIR_BENCH)/mark_spacing
MARK_SPACING_FILES := $(PAIR_RTL) $(sort $(wildcard tb/models/*.v)) tests/pair/mark_spacing_tb.sv
MARK_SPACING_CASE ?= all

test-mark-spacing: $(MARK_SPACING_FILES)
	@mkdir -p $(MARK_SPACING)
	@printf '%s\n' $(MARK_SPACING_FILES) > $(MARK_SPACING)/files.f
	@$(call simulate,$(MARK_SPACING)/files.f,mark_spacing_tb,1) +case=$(MARK_SPACING_CASE) \
	  > $(MARK_SPACING)/$(MARK_SPACING_CASE).log 2>&1 || { tail -20 $(MARK_SPACING)/$(MARK_SPACING_CASE).log; false; }
	@grep -E '^(FAIL|case|MARK SPACING)' $(MARK_SPACING)/$(MARK_SPACING_CASE).log | tail -40
	@grep -q '^MARK SPACING PASS' $(MARK_SPACING)/$(MARK_SPACING_CASE).log
