# LAYOUT AND LATENCY CHECKS
# The layout files are named by their absolute paths, which no layout rule matches, so a check
# reads them as they stand and never starts the flow. A missing one stops the check.
.PHONY: check-tm2-spacing test-tm2-spacing latency test-latency check-antenna-strict
PYTHON_EXE ?= python3
SIGNOFF ?= signoff

# TOPMETAL2 SPACING
# The partitions are gridded on Metal5 and TopMetal1 only, so TopMetal2 there is not expected.
check-tm2-spacing: $(abspath $(DIE_GDS) $(PAIR)/final/channel_pair.gds) scripts/check_tm2_spacing.py
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(DIE_GDS) --cell elbe_top
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(PAIR)/final/channel_pair.gds --cell channel_pair --expect-none

test-tm2-spacing: tests/tm2/make_cases.py scripts/check_tm2_spacing.py
	$(PYTHON_EXE) tests/tm2/make_cases.py --run --out build/tm2

# REPLY LOOP AND TRIGGER LATENCY
LATENCY := build/latency
LATENCY_DB = $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/5_route.odb)
LATENCY_SPEF = $(firstword $(wildcard $(TOP_RESULTS)/6_final.spef) $(TOP_RESULTS)/5_route.spef)

# The bench is rerun only when the RTL or the testbench changes. Its verdict is not needed here:
# the figures are read from its logs, and a missing figure fails the check.
$(LATENCY)/bench.stamp: $(PAIR_RTL) $(TOP_RTL) $(wildcard tb/*.sv tb/*/*.v)
	mkdir -p $(LATENCY)
	-$(SIGNOFF) run signoff/elbe_top.toml --only bench -j 2 --out $(LATENCY)/bench > $(LATENCY)/bench.log 2>&1
	touch $@

# Pad timing, which pad-tables reads as well. A failed run keeps its log for reading but dates it
# back, so that the next make runs it again rather than taking the log as up to date.
$(LATENCY)/pads.log: $(abspath $(LATENCY_DB) $(LATENCY_SPEF) $(PAIR)/abstract/channel_pair_slow.lib) \
  constraints/elbe_top/func.sdc constraints/elbe_top/elbe_top.sdc scripts/latency.tcl
	mkdir -p $(LATENCY)
	PAIR_LIB=$(PAIR)/abstract/channel_pair_slow.lib LATENCY_DB=$(LATENCY_DB) LATENCY_SPEF=$(LATENCY_SPEF) \
	  LATENCY_SDC=constraints/elbe_top/func.sdc \
	  $(PNR_EXE) -threads 2 -no_init -exit -no_splash scripts/latency.tcl > $@ 2>&1 || { touch -d @0 $@; false; }

latency: $(LATENCY)/bench.stamp $(LATENCY)/pads.log scripts/latency.py
	set -o pipefail; python3 scripts/latency.py --bench $(LATENCY)/bench --pads $(LATENCY)/pads.log | tee $(LATENCY)/latency.txt

# The pad figures are the budget of the specification's latency section, and the passing counts are
# the largest that meet the limits with it. One cycle more on either count must fail, and so must a
# log without the trigger figure.
LATENCY_TEST := $(LATENCY)/test
LATENCY_TEST_PADS := 'PAD period_ns 8.0\nPAD chan_io_input_ns -1.5\nPAD chan_io_output_ns 8.9\nPAD trig_out_output_ns 10.0\n'

test-latency: scripts/latency.py
	mkdir -p $(LATENCY_TEST)/pass $(LATENCY_TEST)/slow_reply $(LATENCY_TEST)/slow_trigger $(LATENCY_TEST)/missing
	printf $(LATENCY_TEST_PADS) > $(LATENCY_TEST)/pads.log
	printf 'FIGURE reply_cycles 6\nFIGURE trigger_cycles 12\n' > $(LATENCY_TEST)/pass/run.log
	printf 'FIGURE reply_cycles 7\nFIGURE trigger_cycles 12\n' > $(LATENCY_TEST)/slow_reply/run.log
	printf 'FIGURE reply_cycles 6\nFIGURE trigger_cycles 13\n' > $(LATENCY_TEST)/slow_trigger/run.log
	printf 'FIGURE reply_cycles 6\n' > $(LATENCY_TEST)/missing/run.log
	python3 scripts/latency.py --bench $(LATENCY_TEST)/pass --pads $(LATENCY_TEST)/pads.log
	@for case in slow_reply slow_trigger missing; do \
	  if python3 scripts/latency.py --bench $(LATENCY_TEST)/$$case --pads $(LATENCY_TEST)/pads.log; then \
	    echo "FAIL $$case passed"; exit 1; \
	  fi; \
	  echo "case $$case failed as expected"; \
	done

# STRICT ANTENNA RULES
# The kit's antenna deck counts a diode that only a higher metal joins, so it passes nets across the
# partition boundary that the layout left unprotected. A copy made at run time counts a diode only on
# the metal where it is joined. It takes over half an hour on the die.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA := build/antenna

check-antenna-strict: $(abspath $(DIE_GDS)) $(KIT_DRC)/antenna.drc
	mkdir -p $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(ANTENNA)/strict.drc
	klayout -b -r $(ANTENNA)/strict.drc -rd input=$(ROOT)/$(DIE_GDS) -rd topcell=elbe_top \
	  -rd report=$(ROOT)/$(ANTENNA)/antenna.lyrdb > $(ANTENNA)/antenna.log 2>&1
	python3 -c "import re,sys; t=open('$(ANTENNA)/antenna.lyrdb').read(); n=len(re.findall('<item>',t)); print(n, 'antenna markers'); sys.exit(n > 0)"

# DIE DENSITY
# The recipe stands in mk/finish.mk. The die GDS is named by its absolute path here as well, so the
# check reads it as it stands and never starts the finishing step.
check-density: $(abspath $(DIE_GDS)) $(KIT_KLAYOUT)/tech/drc/run_drc.py
