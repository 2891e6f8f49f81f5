# FLAT TIMING
# The routed top with the routed partition in each of its four instances, every mode at the slow and
# fast corners, one run each. Before the top has a final netlist, time its routed stage:
#   make flat-netlist-top
#   make flat-timing FLAT_TOP_NETLIST=build/flat/elbe_top_routed.v FLAT_TOP_SPEF=build/elbe_top/results/ihp-sg13g2/elbe_top/base/5_route.spef
.PHONY: flat-timing flat-netlist-top test-flat-timing

FLAT := build/flat
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PAIR_NETLIST ?= $(PAIR_RESULTS)/6_final.v
FLAT_PAIR_SPEF ?= $(PAIR_RESULTS)/6_final.spef
FLAT_MODES ?= func mbist shift
FLAT_CORNERS ?= slow fast

# The layout files are named by their absolute paths, which no layout rule matches, so the check
# reads them as they stand and never starts the flow.
FLAT_INPUTS = $(abspath $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PAIR_NETLIST) $(FLAT_PAIR_SPEF)) \
  constraints/elbe_top/elbe_top.sdc scripts/flat_timing.tcl

# $(call flat_run,MODE,CORNER,SDC,OUTPUT STEM,OVERRIDES)
flat_run = rm -f $(4).row $(4).worst; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_ROW=$(4).row FLAT_WORST=$(4).worst \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) $(5) \
  $(PNR_EXE) -threads $(THREADS) -no_init -exit -no_splash scripts/flat_timing.tcl > $(4).log 2>&1

flat-netlist-top:
	@mkdir -p $(FLAT)
	NETLIST_LEFS="$(TOP_NETLIST_LEFS)" NETLIST_DEF=$(TOP)/routed.def NETLIST_VERILOG=$(FLAT)/elbe_top_routed.v \
	  $(PNR_EXE) -no_init -exit -no_splash scripts/write_netlist.tcl > $(FLAT)/elbe_top_routed.log 2>&1

# A failing run does not stop the others, so the table is always complete. The target fails afterwards.
flat-timing: $(FLAT_INPUTS) $(FLAT_MODES:%=constraints/elbe_top/%.sdc)
	@mkdir -p $(FLAT)
	@echo "top $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"
	@echo "partition $(FLAT_PAIR_NETLIST) $(FLAT_PAIR_SPEF)"
	@status=0; start=$$(date +%s); rm -f $(FLAT)/report.txt; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    stem=$(FLAT)/$${mode}_$${corner}; \
	    $(call flat_run,$$mode,$$corner,constraints/elbe_top/$$mode.sdc,$$stem) || status=1; \
	    test -f $$stem.row || printf '%-6s %-5s no result, see %s\n' $$mode $$corner $$stem.log > $$stem.row; \
	    test -f $$stem.worst || printf '%s %s\n  failed: no result, see %s\n' $$mode $$corner $$stem.log > $$stem.worst; \
	  done; \
	done; \
	{ \
	  printf '%-12s %-25s %-25s %-25s %-25s\n' "" "setup" "hold" "recovery" "removal"; \
	  printf '%-6s %-5s' mode corner; \
	  for check in 1 2 3 4; do printf ' %8s %9s %6s' worst total ends; done; \
	  printf ' %6s  %s\n' unann status; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do cat $(FLAT)/$${mode}_$${corner}.row; done; done; \
	  echo; echo "Worst endpoints (slack in ns, run time in brackets)"; \
	  for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do cat $(FLAT)/$${mode}_$${corner}.worst; done; done; \
	  echo; echo "All runs: $$(( $$(date +%s) - start )) s"; \
	} > $(FLAT)/report.txt; \
	cat $(FLAT)/report.txt; \
	exit $$status

# The check must fail on a missing partition SPEF, on a partition SPEF cut after its first net,
# and on a functional period of 3 ns, each for that reason alone.
FLAT_TEST := $(FLAT)/test

test-flat-timing: $(FLAT_INPUTS) constraints/elbe_top/func.sdc
	@mkdir -p $(FLAT_TEST)
	! { $(call flat_run,func,slow,constraints/elbe_top/func.sdc,$(FLAT_TEST)/missing,FLAT_PAIR_SPEF=$(FLAT_TEST)/no_such.spef); }
	grep -q "failed: missing input .*no_such.spef" $(FLAT_TEST)/missing.worst
	test $$(grep -c "failed:" $(FLAT_TEST)/missing.worst) -eq 1
	@echo "missing partition SPEF caught"
	sed '/^\*END/q' $(FLAT_PAIR_SPEF) > $(FLAT_TEST)/one_net.spef
	! { $(call flat_run,func,slow,constraints/elbe_top/func.sdc,$(FLAT_TEST)/one_net,FLAT_PAIR_SPEF=$(FLAT_TEST)/one_net.spef); }
	grep -q "failed: [0-9]* drivers with loads have no parasitics ([1-9][0-9]* inside the partitions)" $(FLAT_TEST)/one_net.worst
	test $$(grep -c "failed:" $(FLAT_TEST)/one_net.worst) -eq 1
	@echo "unannotated partition nets caught"
	sed 's/^  set period 8.0$$/  set period 3.0/' constraints/elbe_top/elbe_top.sdc > $(FLAT_TEST)/elbe_top.sdc
	! cmp -s constraints/elbe_top/elbe_top.sdc $(FLAT_TEST)/elbe_top.sdc
	cp constraints/elbe_top/func.sdc $(FLAT_TEST)/func.sdc
	! { $(call flat_run,func,slow,$(FLAT_TEST)/func.sdc,$(FLAT_TEST)/period); }
	awk '$$3 > -3.0 { exit 1 }' $(FLAT_TEST)/period.row
	grep -q "failed: setup: " $(FLAT_TEST)/period.worst
	! grep "failed:" $(FLAT_TEST)/period.worst | grep -v "failed: \(setup\|recovery\): "
	@echo "3 ns functional period caught: $$(grep 'failed: setup' $(FLAT_TEST)/period.worst)"

# PAD SKEW
# The four pads of every channel from the chip port through the I/O cell and the top's wiring to the
# first synchronizer stage, flat in functional mode at the slow and fast corners, one run each.
.PHONY: pad-skew test-pad-skew

PAD_SKEW := build/pad_skew
PAD_SKEW_LOGS := $(PAD_SKEW)/slow.log $(PAD_SKEW)/fast.log
PAD_SKEW_SDC := constraints/elbe_top/func.sdc
PAD_SKEW_INPUTS = $(abspath $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PAIR_NETLIST) $(FLAT_PAIR_SPEF)) \
  $(PAD_SKEW_SDC) constraints/elbe_top/elbe_top.sdc scripts/pad_skew.tcl

# $(call skew_run,CORNER,LOG,OVERRIDES)
skew_run = SKEW_CORNER=$(1) SKEW_SDC=$(PAD_SKEW_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PAIR_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_PAIR_SPEF=$(FLAT_PAIR_SPEF) $(3) \
  $(PNR_EXE) -threads $(THREADS) -no_init -exit -no_splash scripts/pad_skew.tcl > $(2) 2>&1

# A failed run keeps its log, whose reasons the summary lists, but dates it back so that the next
# make runs it again.
$(PAD_SKEW_LOGS): $(PAD_SKEW)/%.log: $(PAD_SKEW_INPUTS)
	@mkdir -p $(PAD_SKEW)
	$(call skew_run,$*,$@) || touch -d @0 $@

pad-skew: $(PAD_SKEW_LOGS) scripts/pad_skew.py
	@echo "top $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"
	@echo "partition $(FLAT_PAIR_NETLIST) $(FLAT_PAIR_SPEF)"
	set -o pipefail; python3 scripts/pad_skew.py $(PAD_SKEW_LOGS) | tee $(PAD_SKEW)/report.txt

# The summary must fail on a budget of 0 in every channel at both corners, and the run on a missing
# partition SPEF. A partition netlist whose buffer on pad_in[1] is a delay cell lengthens the SDA
# path of channels 0, 2, 4 and 6, which must then fail, and only they, against a budget just above
# the worst spread of the layout as it stands.
PAD_SKEW_TEST := $(PAD_SKEW)/test
PAD_SKEW_DELAY_CELL := sg13g2_dlygate4sd3_1

test-pad-skew: $(PAD_SKEW_LOGS) $(PAD_SKEW_INPUTS) scripts/pad_skew.py
	@mkdir -p $(PAD_SKEW_TEST)
	python3 scripts/pad_skew.py --budget 5.0 $(PAD_SKEW_LOGS) > $(PAD_SKEW_TEST)/wide.txt
	! python3 scripts/pad_skew.py --budget 0.0 $(PAD_SKEW_LOGS) > $(PAD_SKEW_TEST)/zero.txt
	test $$(grep -c "^FAIL \(slow\|fast\) channel [0-7]: spread [0-9.]* ns over the 0.000 ns budget" $(PAD_SKEW_TEST)/zero.txt) -eq 16
	test $$(grep -c "^FAIL" $(PAD_SKEW_TEST)/zero.txt) -eq 17
	@echo "budget of 0 caught in all 16 channels and corners"
	! { $(call skew_run,slow,$(PAD_SKEW_TEST)/missing.log,FLAT_PAIR_SPEF=$(PAD_SKEW_TEST)/no_such.spef); }
	grep -q "^FAIL slow missing input .*no_such.spef" $(PAD_SKEW_TEST)/missing.log
	@echo "missing partition SPEF caught"
	sed -E 's/^ sg13g2_buf_[0-9]+ ([^ ]+ \(\.A\(pad_in\[1\]\),)$$/ $(PAD_SKEW_DELAY_CELL) \1/' $(FLAT_PAIR_NETLIST) \
	  > $(PAD_SKEW_TEST)/channel_pair.v
	test $$(diff $(FLAT_PAIR_NETLIST) $(PAD_SKEW_TEST)/channel_pair.v | grep -c '^>') -eq 1
	$(call skew_run,slow,$(PAD_SKEW_TEST)/lengthened.log,FLAT_PAIR_NETLIST=$(PAD_SKEW_TEST)/channel_pair.v)
	budget=$$(awk '$$1 ~ /^(slow|fast)$$/ && $$8 > worst { worst = $$8 } END { printf "%.3f", worst + 0.05 }' $(PAD_SKEW_TEST)/wide.txt); \
	python3 scripts/pad_skew.py --budget $$budget $(PAD_SKEW_LOGS) > $(PAD_SKEW_TEST)/base.txt && \
	! python3 scripts/pad_skew.py --budget $$budget $(PAD_SKEW_TEST)/lengthened.log $(PAD_SKEW)/fast.log \
	  > $(PAD_SKEW_TEST)/lengthened.txt && \
	test "$$(sed -n 's/^FAIL slow channel \([0-7]\): spread .* over the .* budget$$/\1/p' $(PAD_SKEW_TEST)/lengthened.txt | xargs)" = "0 2 4 6" && \
	test $$(grep -c "^FAIL" $(PAD_SKEW_TEST)/lengthened.txt) -eq 5 && \
	echo "lengthened SDA path caught against a budget of $$budget ns:" && grep "^FAIL slow" $(PAD_SKEW_TEST)/lengthened.txt
