# VERIFICATION OUTSIDE THE BENCH
.PHONY: test-sram-rule scan-netlists scan-shift-sim test-scan-shift xprop-sim test-xprop
VERIFY := build/verify

# SRAM BIST SWITCH RULE
# The legal sequence must pass. Each illegal one must fail at the ring macro and nowhere else.
# The legal sequence also takes a functional write-through at both macros, which the models allow
# only with +sram_write_through, so without it the same sequence must fail at both.
test-sram-rule:
	@mkdir -p $(VERIFY)/sram_rule
	$(call simulate,tests/sram_rule/files.f,sram_rule_tb,1) +case=legal +sram_write_through > $(VERIFY)/sram_rule/legal.log 2>&1
	grep -q "SRAM RULE BENCH PASS legal" $(VERIFY)/sram_rule/legal.log
	! $(call simulate,tests/sram_rule/files.f,sram_rule_tb,1) +case=legal > $(VERIFY)/sram_rule/write_through.log 2>&1
	grep -q "u_ring: write-through (functional port" $(VERIFY)/sram_rule/write_through.log
	grep -q "u_image: write-through (functional port" $(VERIFY)/sram_rule/write_through.log
	@echo "caught write-through"
	@for sequence in before at after; do \
	  log=$(VERIFY)/sram_rule/$$sequence.log; \
	  if $(call simulate,tests/sram_rule/files.f,sram_rule_tb,1) +case=$$sequence +sram_write_through > $$log 2>&1; then \
	    echo "FAIL $$sequence: the illegal sequence passed"; exit 1; \
	  fi; \
	  grep -q "u_ring: .*A_BIST_EN" $$log || { echo "FAIL $$sequence: no rule error at u_ring"; exit 1; }; \
	  ! grep -q "u_image: " $$log || { echo "FAIL $$sequence: rule error at u_image"; exit 1; }; \
	  echo "caught $$sequence"; \
	done

# KIT MODELS FOR SIMULATION
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# FOUR-STATE RESET CHECK
# The chip starts unknown and every control output must be known once reset has acted.
XPROP := $(VERIFY)/xprop
XPROP_FILES := $(PAIR_RTL) $(sort $(wildcard rtl/top/*.sv)) tools/pad_models.v $(CELL_VERILOG) $(SRAM_MODELS) tests/xprop/xprop_tb.sv

xprop-sim: $(XPROP_FILES)
	@mkdir -p $(XPROP)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP)/files.f
	$(call simulate,$(XPROP)/files.f,xprop_tb,1) > $(XPROP)/xprop.log 2>&1 || { grep -v warning $(XPROP)/xprop.log | head -20; false; }
	grep "XPROP PASS" $(XPROP)/xprop.log

# A copy of the upload port whose valid flop has lost its reset must fail.
test-xprop: $(XPROP_FILES)
	@mkdir -p $(XPROP)/unreset
	sed '0,/valid_q <= 1.b0;/{//d}' rtl/top/upload_port.sv > $(XPROP)/unreset/upload_port.sv
	! cmp -s rtl/top/upload_port.sv $(XPROP)/unreset/upload_port.sv
	@printf '%s\n' $(patsubst rtl/top/upload_port.sv,$(XPROP)/unreset/upload_port.sv,$(XPROP_FILES)) > $(XPROP)/unreset/files.f
	! $(call simulate,$(XPROP)/unreset/files.f,xprop_tb,1) > $(XPROP)/unreset/xprop.log 2>&1
	grep -q "upload_valid is x" $(XPROP)/unreset/xprop.log
	@echo "unreset upload_valid caught"

# SCAN SHIFT ON THE LAYOUT NETLISTS
# Netlists come from the final DEF of each level, the layouts that sign-off reads. The DEFs and the
# partition's abstract are named by their absolute paths, which no layout rule matches, so they are
# read as they stand and a missing one stops the run.
SCAN := $(VERIFY)/scan
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PAIR_SCAN_DEF := $(PAIR)/final/channel_pair.def
TOP_SCAN_DEF := $(TOP_FINAL)/elbe_top.def
PAIR_NETLIST_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
TOP_NETLIST_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PAIR)/abstract/channel_pair.lef
SCAN_MODELS := $(CELL_VERILOG) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS)

# $(call scan_run,PARTITION NETLIST,FOLDER)
scan_run = mkdir -p $(2) && printf '%s\n' $(SCAN)/scan_plan.sv $(SCAN)/elbe_top.v $(1) $(SCAN_MODELS) tests/scan/scan_tb.sv > $(2)/files.f \
  && $(call simulate,$(2)/files.f,scan_tb,1) > $(2)/scan.log 2>&1

# The MBIST runs of mk/gatesim.mk read the same netlists.
SCAN_OUTPUTS := $(addprefix $(SCAN)/,channel_pair.v elbe_top.v scan_plan.sv channel_pair_swapped.v chains.txt)

$(SCAN_OUTPUTS) &: $(abspath $(PAIR_SCAN_DEF) $(TOP_SCAN_DEF) $(PAIR_NETLIST_LEFS) $(TOP_NETLIST_LEFS)) \
  scripts/write_netlist.tcl scripts/scan_chains.py
	@mkdir -p $(SCAN)
	@for def in $(PAIR_SCAN_DEF) $(TOP_SCAN_DEF); do test -f $$def || { echo "missing $$def"; exit 1; }; done
	@echo "partition $(PAIR_SCAN_DEF), top $(TOP_SCAN_DEF)"
	NETLIST_LEFS="$(PAIR_NETLIST_LEFS)" NETLIST_DEF=$(PAIR_SCAN_DEF) NETLIST_VERILOG=$(SCAN)/channel_pair.v \
	  $(PNR_EXE) -no_init -exit -no_splash scripts/write_netlist.tcl > $(SCAN)/channel_pair.log 2>&1
	NETLIST_LEFS="$(TOP_NETLIST_LEFS)" NETLIST_DEF=$(TOP_SCAN_DEF) NETLIST_VERILOG=$(SCAN)/elbe_top.v \
	  $(PNR_EXE) -no_init -exit -no_splash scripts/write_netlist.tcl > $(SCAN)/elbe_top.log 2>&1
	python3 scripts/scan_chains.py --pair $(SCAN)/channel_pair.v --top $(SCAN)/elbe_top.v \
	  --plan $(SCAN)/scan_plan.sv --swap $(SCAN)/channel_pair_swapped.v | tee $(SCAN)/chains.txt

scan-netlists: $(SCAN_OUTPUTS)

SCAN_BENCH := $(SCAN)/scan_plan.sv $(SCAN)/elbe_top.v $(SCAN_MODELS) tests/scan/scan_tb.sv

scan-shift-sim: $(SCAN_BENCH) $(SCAN)/channel_pair.v
	$(call scan_run,$(SCAN)/channel_pair.v,$(SCAN)/good) || { grep -v warning $(SCAN)/good/scan.log | head -30; false; }
	grep "SCAN SHIFT PASS" $(SCAN)/good/scan.log

# Two partition flops at the same place in both chains take each other's scan input: the run must fail.
test-scan-shift: $(SCAN_BENCH) $(SCAN)/channel_pair_swapped.v
	! { $(call scan_run,$(SCAN)/channel_pair_swapped.v,$(SCAN)/swapped); }
	grep -q "bits wrong" $(SCAN)/swapped/scan.log
	@echo "swapped scan connections caught: $$(grep -o '[0-9]* of [0-9]* bits wrong' $(SCAN)/swapped/scan.log)"
