# SPI MULTICYCLE CHECKS
# The real RTL must pass. Each broken copy must fail with the message of the relation it breaks, and
# a host whose edges the samples miss must be caught as well.
.PHONY: test-spi-multicycle
SPI_CHECKS := build/spi_checks
SPI_CHECK_TEST := protocols
SPI_BENCH_FILES = $(PAIR_RTL) $(sort $(wildcard rtl/top/*.sv)) tools/pad_models.v $(CELL_VERILOG) $(SRAM_MODELS) \
  tb/elbe_model.sv tb/elbe_scoreboard.sv tb/elbe_tb.sv
SPI_FIRST_BIT := first MISO bit not held from spi_cs_n falling through the first rising spi_sclk edge
SPI_FIRST_SHIFT := MISO shift register did not first move at the first falling spi_sclk edge
SPI_OUT_OF_STEP := MISO frame start checks out of step with the SPI host

# BROKEN COPIES
# MISO is enabled by the first rising edge rather than by spi_cs_n.
SPI_LATE_ENABLE := 's/= ~spi_cs_n & ~test_mode;/= ~spi_cs_n \& ~test_mode \& (spi_clk | (|bit_count));/'
# The MISO register misses its first falling edge, as if its reset were released one edge late.
SPI_LATE_SHIFT := 's/transmit_shift <= \({transmit_shift\[30:0\], 1.b0}\);/transmit_shift <= bit_count == 1 ? transmit_shift : \1;/'
# The MISO register runs on the rising edge and loads one edge earlier. The host then reads every
# bit right in a run without delays, and only the new checks see the change at the sampling edge.
SPI_RISING_CLOCK := 's/\.clk0   (spi_sclk_n),/.clk0   (spi_sclk_pad),/'
SPI_RISING_LOADS := -e 's/(bit_count == 7.d2)/(bit_count == 7'"'"'d1)/' -e 's/(bit_count == 7.d32 \&\& frame_read)/(bit_count == 7'"'"'d31 \&\& frame_read)/'
# The host's first rising edge comes a half period late, so the samples miss their half periods.
SPI_LATE_HOST := 's/^    spi_cs_n = 1.b0;$$/&  \#(SPI_HALF_NS);/'

# $(call spi_broken,NAME,CHANGED FILES,MESSAGE EXPECTED,MESSAGE NOT EXPECTED)
define spi_broken
	@for file in $(2); do ! cmp -s $$file $(SPI_CHECKS)/$(1)/$$(basename $$file) || { echo "FAIL $(1): $$file unchanged"; exit 1; }; done
	@printf '%s\n' $(foreach file,$(SPI_BENCH_FILES),$(if $(filter $(file),$(2)),$(SPI_CHECKS)/$(1)/$(notdir $(file)),$(file))) \
	  > $(SPI_CHECKS)/$(1)/files.f
	-$(call simulate,$(SPI_CHECKS)/$(1)/files.f,elbe_tb,1) +test=$(SPI_CHECK_TEST) > $(SPI_CHECKS)/$(1)/bench.log 2>&1
	grep -q "^BENCH FAIL [0-9]* errors in run" $(SPI_CHECKS)/$(1)/bench.log
	grep -q "^BENCH FAIL $(3)" $(SPI_CHECKS)/$(1)/bench.log || { echo "FAIL $(1): no '$(3)'"; exit 1; }
	$(if $(4),! grep -q "$(4)" $(SPI_CHECKS)/$(1)/bench.log || { echo "FAIL $(1): '$(4)' as well"; exit 1; })
	@grep -m1 "^BENCH FAIL $(3)" $(SPI_CHECKS)/$(1)/bench.log
	@echo "$(1) caught"
endef

# CELL_VERILOG and SRAM_MODELS are set in mk/verify.mk, which is read after this file, so the bench
# list is expanded a second time when the prerequisites are needed.
.SECONDEXPANSION:

test-spi-multicycle: $$(SPI_BENCH_FILES)
	@mkdir -p $(addprefix $(SPI_CHECKS)/,real late_enable late_shift rising_shift late_host)
	@printf '%s\n' $(SPI_BENCH_FILES) > $(SPI_CHECKS)/real/files.f
	$(call simulate,$(SPI_CHECKS)/real/files.f,elbe_tb,1) +test=$(SPI_CHECK_TEST) > $(SPI_CHECKS)/real/bench.log 2>&1
	grep -q "^BENCH PASS" $(SPI_CHECKS)/real/bench.log

	sed $(SPI_LATE_ENABLE) rtl/top/spi_port.sv > $(SPI_CHECKS)/late_enable/spi_port.sv
	$(call spi_broken,late_enable,rtl/top/spi_port.sv,$(SPI_FIRST_BIT),$(SPI_FIRST_SHIFT))

	sed $(SPI_LATE_SHIFT) rtl/top/spi_port.sv > $(SPI_CHECKS)/late_shift/spi_port.sv
	$(call spi_broken,late_shift,rtl/top/spi_port.sv,$(SPI_FIRST_SHIFT),$(SPI_FIRST_BIT))

	sed $(SPI_RISING_CLOCK) rtl/top/elbe_top.sv > $(SPI_CHECKS)/rising_shift/elbe_top.sv
	sed $(SPI_RISING_LOADS) rtl/top/spi_port.sv > $(SPI_CHECKS)/rising_shift/spi_port.sv
	$(call spi_broken,rising_shift,rtl/top/elbe_top.sv rtl/top/spi_port.sv,$(SPI_FIRST_BIT),)
	grep -q "^BENCH FAIL $(SPI_FIRST_SHIFT)" $(SPI_CHECKS)/rising_shift/bench.log
	! grep "^BENCH FAIL" $(SPI_CHECKS)/rising_shift/bench.log | \
	  grep -q -v -e "$(SPI_FIRST_BIT)" -e "$(SPI_FIRST_SHIFT)" -e "errors in run"

	sed $(SPI_LATE_HOST) tb/elbe_tb.sv > $(SPI_CHECKS)/late_host/elbe_tb.sv
	$(call spi_broken,late_host,tb/elbe_tb.sv,$(SPI_OUT_OF_STEP),)
