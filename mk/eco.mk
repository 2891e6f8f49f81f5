# TOP ECO
# Release 1.1 changes the upload arbiter on the routed top of release 1.0. The new RTL is synthesized
# on its own, the registers whose next state differs from the base's routed netlist are found by an
# equivalence run, and flow/eco/elbe_top.tcl brings their fan-in cones into the base database.
.PHONY: synth-eco eco-diff eco-top finish-eco

ECO := $(TOP)/eco
ECO_ORFS := $(TOP_ORFS) FLOW_VARIANT=eco
ECO_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PAIR)/abstract/channel_pair_slow.lib

$(ECO)/synth.hash: FORCE
	$(call content_hash,$(TOP_RTL) constraints/elbe_top/*.sdc tools/synth.tcl,)

$(ECO)/synth.v: $(ECO)/synth.hash
	$(call synthesize,elbe_top,$(ECO),constraints/elbe_top/flow.sdc,$(TOP_RTL) blackbox=channel_pair)
	tclsh flow/common/cell_counts.tcl $@ > $(ECO)/cells_by_unit.txt

synth-eco: $(ECO)/synth.v

# Registers are paired by name. Random states over both netlists show which ones differ, and the
# equivalence run proves the rest equal with those cut out. A pass is what makes the list complete.
$(ECO)/changed.txt: $(ECO)/synth.v $(TOP)/base.stamp tools/eco_diff.sh scripts/eco_registers.py
	mkdir -p $(ECO)/cut
	python3 scripts/eco_registers.py --liberty $(ECO_LIBS) --new $(ECO)/synth.v --base $(TOP_BASE_RESULTS)/6_final.v \
	  --cut-new $(ECO)/cut/new.v --cut-base $(ECO)/cut/base.v > $@.new
	$(call eco_diff,$(ECO)/diff,elbe_top,$(ECO)/cut/new.v,$(ECO)/cut/base.v,core_clk spi_sclk,channel_pair,$(TOP_RTL)) \
	  > $(ECO)/diff.log 2>&1 || { cat $(ECO)/diff.log; exit 1; }
	cat $(ECO)/diff.log
	mv $@.new $@
	grep -c '^changed' $@

eco-diff: $(ECO)/changed.txt

# With one changed register left in, the equivalence run must fail.
.PHONY: test-eco-diff
test-eco-diff: $(ECO)/changed.txt
	mkdir -p $(ECO)/test_diff
	python3 scripts/eco_registers.py --liberty $(ECO_LIBS) --new $(ECO)/synth.v --base $(TOP_BASE_RESULTS)/6_final.v \
	  --cut-new $(ECO)/test_diff/new.v --cut-base $(ECO)/test_diff/base.v \
	  --leave-uncut "$$(grep -m1 '^changed' $(ECO)/changed.txt | cut -d' ' -f2)" > $(ECO)/test_diff/changed.txt
	! $(call eco_diff,$(ECO)/test_diff/run,elbe_top,$(ECO)/test_diff/new.v,$(ECO)/test_diff/base.v,core_clk spi_sclk,channel_pair,$(TOP_RTL)) \
	  > $(ECO)/test_diff/run.log 2>&1
	grep -H 'exit' $(ECO)/test_diff/run.log

# PATCH
# The cones in the new netlist of every register in that list, as Tcl lists for the ECO stage.
$(ECO)/patch.tcl: $(ECO)/changed.txt scripts/eco_patch.py
	python3 scripts/eco_patch.py --liberty $(ECO_LIBS) --new $(ECO)/synth.v --base $(TOP_BASE_RESULTS)/6_final.v \
	  --registers $(ECO)/changed.txt > $@.new
	mv $@.new $@
	head -1 $@

# ECO STAGE
# From the base's final database, in the flow variant eco. Its database stands in as 6_1_fill.odb,
# from which the flow's own final report and GDS stages run.
# Leaves of the clock, reset and scan enable trees stay within the library's fanout limit of 8, and
# an added flop with no clock leaf of room within 50 um gets a new leaf buffer.
# Fillers are taken out within 30 um and two rows of each new cell's first place, where the legalizer
# puts it. Timing is repaired to 0.35 ns of setup and 0.1 ns of hold on the stage's own extraction.
ECO_SETTINGS := ECO_MAX_FANOUT=8 ECO_CLOCK_REACH=50 ECO_WINDOW_X=30 ECO_WINDOW_Y=8 ECO_SETUP_MARGIN=0.35 ECO_HOLD_MARGIN=0.1

$(ECO)/stage.hash: $(ECO)/patch.tcl $(TOP)/base.stamp FORCE
	$(call content_hash,$(ECO)/patch.tcl flow/eco/* $(TOP_BASE_RESULTS)/6_final.odb $(TOP_BASE_RESULTS)/6_final.sdc,$(ECO_SETTINGS))

$(ECO)/routed.def: $(ECO)/stage.hash
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_BASE_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_base.odb
	cp $(TOP_BASE_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_base.sdc
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/elbe_top.tcl RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_PATCH=$(ROOT)/$(ECO)/patch.tcl ECO_RECORD=$(ROOT)/$(ECO)/record.txt $(ECO_SETTINGS)
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_BASE_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(call export_stage,$(TOP_ECO_RESULTS)/6_1_fill.odb,$@,top)

eco-top: $(ECO)/routed.def

# FINISH
# Release 1.1's final report, GDS and DEF, and its frozen table, which are kept in eco/ as a record.
$(TOP)/finish.stamp: $(ECO)/routed.def scripts/eco_frozen.py
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	mkdir -p $(TOP)/final
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP)/final/elbe_top.def
	python3 scripts/eco_frozen.py $(ECO)/record.txt --start $(TOP)/base/elbe_top.def > $(ECO)/frozen.toml
	touch $@

finish-eco: $(TOP)/finish.stamp

# RELEASE BASES
# The base rebuilt from the reversed patch, and the partition, must be release 1.0's: databases,
# DEFs, netlists and views byte for byte at 8 threads, the GDS with their dates zeroed. The ECO's
# layout and die must likewise be release 1.1's, on which the metal stage of release 1.2 starts.
.PHONY: check-base check-base-1-1 test-check-base
BASE_RECORD := eco/release_1.0.sha256
ECO_RECORD := eco/release_1.1.sha256
record_files = $(shell awk '!/^\#/ && NF == 3 {print $$3}' $(1))

check-base: $(BASE_RECORD) scripts/check_release_base.py scripts/gds_digest.py $(abspath $(call record_files,$(BASE_RECORD)))
	python3 scripts/check_release_base.py $(BASE_RECORD)

check-base-1-1: $(ECO_RECORD) scripts/check_release_base.py scripts/gds_digest.py $(abspath $(call record_files,$(ECO_RECORD)))
	python3 scripts/check_release_base.py $(ECO_RECORD)

# One checksum changed and one file missing must both fail the check.
test-check-base: $(BASE_RECORD) scripts/check_release_base.py
	mkdir -p $(ECO)/test_base
	sed '0,/^sha256  \([0-9a-f]\)/s//sha256  f\1/' $(BASE_RECORD) > $(ECO)/test_base/changed.sha256
	! cmp -s $(BASE_RECORD) $(ECO)/test_base/changed.sha256
	! python3 scripts/check_release_base.py $(ECO)/test_base/changed.sha256 > $(ECO)/test_base/changed.log
	grep -q '^DIFF ' $(ECO)/test_base/changed.log
	printf 'sha256  %064d  %s\n' 0 $(ECO)/test_base/no_such_file > $(ECO)/test_base/missing.sha256
	! python3 scripts/check_release_base.py $(ECO)/test_base/missing.sha256 > $(ECO)/test_base/missing.log
	grep -q '^DIFF .*no_such_file' $(ECO)/test_base/missing.log
