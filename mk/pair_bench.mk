# PARTITION TESTBENCH
.PHONY: test-mark-spacing

PAIR_BENCH := build/pair_bench

# TRIGGER MARK SPACING
# Two marks 2 to 300 cycles apart at the partition pins beside records in consecutive cycles, and
# every mark must be written. The chip's sequencer can send two marks 2 cycles apart (a trigger, the
# re-arm in the next cycle and a completing hit in the one after), but any three of its marks span
# more than 350 cycles, and the trials keep to that. The RTL asserts that its write queue never
# overflows, so an error line from the simulator fails the target too.
# The burst case writes records in every cycle for most of the ring around two pairs of such marks
# and an epoch step, and prints the peak occupancy of channel 0's write queue for each trial.
# The waiting pair case, on each channel in turn, delays the pair of a record formed next to an epoch
# step with a pop read, and prints the trials in which that pair went out after a newer record had
# reached the write queue.
MARK_SPACING := $(PAIR_BENCH)/mark_spacing
MARK_SPACING_FILES := $(PAIR_RTL) $(sort $(wildcard tb/models/*.v)) tests/pair/mark_spacing_tb.sv
MARK_SPACING_CASE ?= all
MARK_SPACING_LOG = $(MARK_SPACING)/$(MARK_SPACING_CASE).log

test-mark-spacing: $(MARK_SPACING_FILES)
	@mkdir -p $(MARK_SPACING)
	@printf '%s\n' $(MARK_SPACING_FILES) > $(MARK_SPACING)/files.f
	@status=0; \
	$(call simulate,$(MARK_SPACING)/files.f,mark_spacing_tb,1) +case=$(MARK_SPACING_CASE) \
	  > $(MARK_SPACING_LOG) 2>&1 || status=$$?; \
	grep -E '^(FAIL|case|MARK SPACING)|: queue peak|behind a newer record$$' $(MARK_SPACING_LOG) | tail -40; \
	if grep -q '^$(SIM_ERROR)' $(MARK_SPACING_LOG); then \
	  echo "$$(grep -c '^$(SIM_ERROR)' $(MARK_SPACING_LOG)) error lines from the simulator, the first:"; \
	  grep -m1 -A1 '^$(SIM_ERROR)' $(MARK_SPACING_LOG); status=1; \
	elif [ $$status -ne 0 ]; then \
	  tail -20 $(MARK_SPACING_LOG); \
	fi; \
	grep -q '^MARK SPACING PASS' $(MARK_SPACING_LOG) && [ $$status -eq 0 ]
