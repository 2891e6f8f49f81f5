# VERIFICATION OUTSIDE THE BENCH
.PHONY: test-sram-rule sram-rule-bench scan-shift-sim test-scan-shift xprop-sim test-xprop
VERIFY := build/verify

# SRAM BIST SWITCH RULE
# The legal sequence must pass. Each illegal one must fail at the ring macro and nowhere else.
test-sram-rule:
	@mkdir -p $(VERIFY)/sram_rule
	$(call simulate,tests/sram_rule/files.f,sram_rule_tb,1) +case=legal > $(VERIFY)/sram_rule/legal.log 2>&1
	grep -q "SRAM RULE BENCH PASS legal" $(VERIFY)/sram_rule/legal.log
	@for sequence in before at after; do \
	  log=$(VERIFY)/sram_rule/$$sequence.log; \
	  if $(call simulate,tests/sram_rule/files.f,sram_rule_tb,1) +case=$$sequence > $$log 2>&1; then \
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

xprop-sim:
	@mkdir -p $(XPROP)
	@printf '%s\n' $(XPROP_FILES) > $(XPROP)/files.f
	$(call simulate,$(XPROP)/files.f,xprop_tb,1) > $(XPROP)/xprop.log 2>&1 || { grep -v warning $(XPROP)/xprop.log | head -20; false; }
	grep "XPROP PASS" $(XPROP)/xprop.log

# A copy of the upload port whose valid flop has lost its reset must fail.
test-xprop:
	@mkdir -p $(XPROP)/unreset
	sed '0,/valid_q <= 1.b0;/{//d}' rtl/top/upload_port.sv > $(XPROP)/unreset/upload_port.sv
	! cmp -s rtl/top/upload_port.sv $(XPROP)/unreset/upload_port.sv
	@printf '%s\n' $(patsubst rtl/top/upload_port.sv,$(XPROP)/unreset/upload_port.sv,$(XPROP_FILES)) > $(XPROP)/unreset/files.f
	! $(call simulate,$(XPROP)/unreset/files.f,xprop_tb,1) > $(XPROP)/unreset/xprop.log 2>&1
	grep -q "upload_valid is x" $(XPROP)/unreset/xprop.log
	@echo "unreset upload_valid caught"
