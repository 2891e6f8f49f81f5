# MBIST ON THE LAYOUT NETLISTS
# The chip runs from the netlists that scan-netlists writes from the final DEFs, with scan stitched
# and test_mode low.
.PHONY: mbist-gate-sim test-mbist-gate-sim
MBIST := build/mbist
MBIST_FILES = $(SCAN)/elbe_top.v $(SCAN)/channel_pair.v $(SCAN_MODELS) tests/mbist/mbist_tb.sv

# SCAN and SCAN_MODELS are set in mk/verify.mk, which is read after this file, so the file list is
# expanded a second time when the prerequisites are needed.
.SECONDEXPANSION:

# $(call mbist_run,FOLDER,PLUSARGS)
mbist_run = mkdir -p $(1) && printf '%s\n' $(MBIST_FILES) > $(1)/files.f \
  && $(call simulate,$(1)/files.f,mbist_tb,1) $(2) > $(1)/mbist.log 2>&1

mbist-gate-sim: $$(MBIST_FILES)
	$(call mbist_run,$(MBIST)/pass) || { grep -v warning $(MBIST)/pass/mbist.log | tail -20; false; }
	grep "MBIST GATE PASS" $(MBIST)/pass/mbist.log

# STUCK BITS
# Channel 5's ring is macro 1 of partition 2, flag 9. Staging buffer 1 is flag 17.
RING_FAULT := mbist_tb.dut.g_pair[2].u_pair.g_channel[1].u_channel.u_ring.u_collar.g_512.u_sram.u_macro
STAGING_FAULT := mbist_tb.dut.u_staging.g_bank[1].u_collar.g_256.u_sram.u_macro

# $(call mbist_fault,FOLDER,MACRO,WORD,BIT,LEVEL,MORE PLUSARGS)
mbist_fault = $(call mbist_run,$(1),'+sram_stuck=$(2)' +sram_stuck_word=$(3) +sram_stuck_bit=$(4) +sram_stuck_level=$(5) $(6))

# Each run must report its macro's flag alone and that macro as the first failure. The bench
# without an expected flag must fail on the same fault.
test-mbist-gate-sim: $$(MBIST_FILES)
	$(call mbist_fault,$(MBIST)/ring,$(RING_FAULT),300,17,1,+expect_fail=9) || { grep -v warning $(MBIST)/ring/mbist.log | tail -20; false; }
	grep "MBIST GATE FAULT CAUGHT: MBIST_FAIL 00000200, first failing macro 9," $(MBIST)/ring/mbist.log
	$(call mbist_fault,$(MBIST)/staging,$(STAGING_FAULT),77,4,0,+expect_fail=17) || { grep -v warning $(MBIST)/staging/mbist.log | tail -20; false; }
	grep "MBIST GATE FAULT CAUGHT: MBIST_FAIL 00020000, first failing macro 17," $(MBIST)/staging/mbist.log
	! { $(call mbist_fault,$(MBIST)/unexpected,$(RING_FAULT),300,17,1); }
	grep -q "MBIST_FAIL 00000200, expected 00000000" $(MBIST)/unexpected/mbist.log
	@echo "stuck bits caught: ring of channel 5 as flag 9, staging buffer 1 as flag 17"
