# HAND-OFF VIEWS
# Everything that leaves the project, built from the final layouts as they stand. No prerequisite
# starts a layout stage, and a missing or out-of-date input stops the target before it writes a view.
.PHONY: handoff release-views test-handoff

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func mbist shift
HANDOFF_LEVELS := channel_pair elbe_top
HANDOFF_DIE_GDS ?= $(DIE_GDS)
HANDOFF_TOP_FLOW_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_TOP_DEF ?= $(TOP_FINAL)/elbe_top.def
HANDOFF_PAIR_GDS ?= $(PAIR)/final/channel_pair.gds
HANDOFF_PAIR_DEF ?= $(PAIR)/final/channel_pair.def
HANDOFF_PAIR_ABSTRACT ?= $(PAIR)/abstract

HANDOFF_FILES := elbe_top.gds channel_pair.gds channel_pair.lef $(foreach corner,$(HANDOFF_CORNERS),channel_pair_$(corner).lib) \
  $(addsuffix .v,$(HANDOFF_LEVELS)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  elbe_top_pads.csv
RELEASED_VIEWS := channel_pair.lef $(foreach corner,$(HANDOFF_CORNERS),channel_pair_$(corner).lib) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

# LIBRARIES BY CORNER
# The kit has no -40 C view of the SRAMs, so the fast corner takes the -55 C one, as the layout does.
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(IO_LIB_DIR)/sg13g2_io_$(2).lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(3).lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(3).lib
HANDOFF_LIBS_slow := $(call handoff_corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ := $(call handoff_corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast := $(call handoff_corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# $(call handoff_lib_vars,EXTRA LIBERTY STEM)
handoff_lib_vars = $(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(HANDOFF_LIBS_$(corner)) $(if $(1),$(1)_$(corner).lib)")

HANDOFF_INPUTS = $(HANDOFF_DIE_GDS) $(HANDOFF_TOP_FLOW_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_PAIR_FILES) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)/$(mode).sdc)) \
  $(sort $(PAIR_NETLIST_LEFS) $(TOP_NETLIST_LEFS)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner))) \
  $(PLATFORM_DIR)/rcx_patterns.rules

# The die GDS must come from the last finishing run of the top, and the top must have been laid out
# on the partition views that are handed off with it. A partition rebuilt after the top, or one
# whose abstract stage is still running, shows as a partition file newer than the top's DEF.
HANDOFF_PAIR_FILES = $(HANDOFF_PAIR_GDS) $(HANDOFF_PAIR_DEF) $(HANDOFF_PAIR_ABSTRACT)/channel_pair.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PAIR_ABSTRACT)/channel_pair_$(corner).lib)
HANDOFF_ORDER = --after $(HANDOFF_DIE_GDS) $(HANDOFF_TOP_FLOW_GDS) \
  $(foreach file,$(HANDOFF_PAIR_FILES),--after $(HANDOFF_TOP_DEF) $(file))

# PARASITICS
# One extraction a level, as in the flow's final stage. The slow and fast corners scale every
# capacitance through the SPEF's unit line, by the factors of sign-off's own parasitics, and keep
# the extracted resistance.
HANDOFF_CAP_SCALES := slow:1.12 typ:1 fast:0.88

# The top's bond pads are joined to their I/O cells in TopMetal1, which the extractor reads as open
# pad nets: the joins are checked first, and the metal stage's extraction hook keeps the result.
# $(call handoff_spef,LEVEL,LEFS,DEF,MORE SETTINGS)
handoff_spef = HANDOFF_LEFS="$(2)" HANDOFF_DEF=$(3) HANDOFF_SPEF=$(HANDOFF)/work/$(1).spef $(4) \
  HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(PNR_EXE) -threads $(THREADS) -no_init -exit -no_splash \
  scripts/handoff_extract.tcl > $(HANDOFF)/work/$(1)_extract.log 2>&1 || { tail -5 $(HANDOFF)/work/$(1)_extract.log; exit 1; }; \
  grep -qx '\*C_UNIT 1 PF' $(HANDOFF)/work/$(1).spef || { echo "HANDOFF FAIL $(1).spef has no unit line of 1 PF"; exit 1; }; \
  for scale in $(HANDOFF_CAP_SCALES); do \
    sed "0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $${scale\#*:} PF/" $(HANDOFF)/work/$(1).spef > $(HANDOFF)/$(1)_$${scale%%:*}.spef; \
  done

# CONSTRAINTS
# Each mode's SDC is read on the final layout with its parasitics at all three corners and written
# out whole, so the partition's port budgets stand against the register nearest its built tree's
# mean arrival. A name that matches nothing there would drop its line from the written file, so
# any such warning fails the step. The session also prints each clock's mean arrival.
# $(call handoff_sdc,LEVEL,LEFS,DEF,EXTRA LIBERTY STEM)
handoff_sdc = for mode in $(HANDOFF_MODES); do \
    log=$(HANDOFF)/work/$(1)_$$mode.log; \
    HANDOFF_LEFS="$(2)" HANDOFF_DEF=$(3) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(call handoff_lib_vars,$(4)) \
    HANDOFF_SPEF_STEM=$(HANDOFF)/$(1) HANDOFF_MODE_SDC=constraints/$(1)/$$mode.sdc HANDOFF_SDC=$(HANDOFF)/work/$(1)_$$mode.sdc \
    $(PNR_EXE) -threads $(THREADS) -no_init -exit -no_splash scripts/handoff_sdc.tcl > $$log 2>&1 \
      || { tail -5 $$log; exit 1; }; \
    ! grep 'WARNING STA-[0-9]*\] .*not found' $$log || { echo "HANDOFF FAIL $(1) $$mode: names that match nothing"; exit 1; }; \
    { echo "\# Generated by make handoff from constraints/$(1)/$$mode.sdc on $(3)"; \
      grep -v 'generated-by:' $(HANDOFF)/work/$(1)_$$mode.sdc; } > $(HANDOFF)/$(1)_$$mode.sdc; \
  done

# $(call handoff_stamp,SOURCE,TARGET,COMMENT OPENING,COMMENT CLOSING)
handoff_stamp = { echo "$(3) Generated by make handoff from $(1)$(4)"; grep -v 'generated-by:' $(1); } > $(2)

handoff:
	@mkdir -p $(HANDOFF)/work
	python3 scripts/handoff_manifest.py inputs $(HANDOFF_INPUTS) $(HANDOFF_ORDER)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_FILES) MANIFEST.csv) $(HANDOFF)/work/*

# LAYOUTS
	cp $(HANDOFF_DIE_GDS) $(HANDOFF)/elbe_top.gds
	cp $(HANDOFF_PAIR_GDS) $(HANDOFF)/channel_pair.gds

# PARTITION ABSTRACTS
	$(call handoff_stamp,$(HANDOFF_PAIR_ABSTRACT)/channel_pair.lef,$(HANDOFF)/channel_pair.lef,#,)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_stamp,$(HANDOFF_PAIR_ABSTRACT)/channel_pair_$$corner.lib,$(HANDOFF)/channel_pair_$$corner.lib,/*, */); \
	done

# NETLISTS
	NETLIST_LEFS="$(PAIR_NETLIST_LEFS)" NETLIST_DEF=$(HANDOFF_PAIR_DEF) NETLIST_VERILOG=$(HANDOFF)/channel_pair.v \
	  $(PNR_EXE) -no_init -exit -no_splash scripts/write_netlist.tcl > $(HANDOFF)/work/channel_pair_netlist.log 2>&1
	NETLIST_LEFS="$(TOP_NETLIST_LEFS)" NETLIST_DEF=$(HANDOFF_TOP_DEF) NETLIST_VERILOG=$(HANDOFF)/elbe_top.v \
	  $(PNR_EXE) -no_init -exit -no_splash scripts/write_netlist.tcl > $(HANDOFF)/work/elbe_top_netlist.log 2>&1

# PARASITICS AND CONSTRAINTS
	@$(call handoff_spef,channel_pair,$(PAIR_NETLIST_LEFS),$(HANDOFF_PAIR_DEF))
	@$(call handoff_spef,elbe_top,$(TOP_NETLIST_LEFS),$(HANDOFF_TOP_DEF),HANDOFF_PAD_JOINS=flow/metal/pad_joins.tcl \
	  HANDOFF_EXTRACT=$(METAL_EXTRACT_HOOK) IO_BONDPAD_NAME=bondpad_70x70 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules)
	@$(call handoff_sdc,channel_pair,$(PAIR_NETLIST_LEFS),$(HANDOFF_PAIR_DEF),)
	@$(call handoff_sdc,elbe_top,$(TOP_NETLIST_LEFS),$(HANDOFF_TOP_DEF),$(HANDOFF_PAIR_ABSTRACT)/channel_pair)

# PAD LIST
	python3 scripts/handoff_manifest.py pads --def $(HANDOFF_TOP_DEF) --netlist $(HANDOFF)/elbe_top.v \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --bond-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef --func $(HANDOFF)/elbe_top_func.sdc --shift $(HANDOFF)/elbe_top_shift.sdc \
	  --out $(HANDOFF)/elbe_top_pads.csv

# MANIFEST
	python3 scripts/handoff_manifest.py manifest --out $(HANDOFF)/MANIFEST.csv $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@cut -d, -f1,2 $(HANDOFF)/MANIFEST.csv | column -s, -t
	@grep -h '^CLOCK' $(addprefix $(HANDOFF)/work/,$(addsuffix _func.log,$(HANDOFF_LEVELS)))

# RELEASED VIEWS
# Copied after each final layout and committed. Sign-off's rebuilt check compares them with the
# views that make handoff has just built.
release-views:
	python3 scripts/handoff_manifest.py inputs $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS))
	mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(RELEASED_VIEWS)) views/

# A missing Liberty corner, and a die GDS older than the top's last finishing run, must each stop
# the target before it writes a view, and for that reason alone. Both cases use small stand-in files.
HANDOFF_TEST := $(HANDOFF)/test
HANDOFF_TEST_RUN = $(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_TEST)/$(1) HANDOFF_PAIR_ABSTRACT=$(HANDOFF_TEST)/in \
  HANDOFF_PAIR_GDS=$(HANDOFF_TEST)/in/channel_pair.gds HANDOFF_PAIR_DEF=$(HANDOFF_TEST)/in/channel_pair.def \
  HANDOFF_TOP_DEF=$(HANDOFF_TEST)/in/elbe_top.def HANDOFF_TOP_FLOW_GDS=$(HANDOFF_TEST)/in/6_final.gds \
  HANDOFF_DIE_GDS=$(HANDOFF_TEST)/in/elbe_top.gds > $(HANDOFF_TEST)/$(1).log 2>&1

# The stand-ins replace the partition's views and both levels' layouts. The partition's abstract LEF,
# which the top's netlist reads, and the constraints are the real ones.
test-handoff: scripts/handoff_manifest.py $(abspath $(PAIR)/abstract/channel_pair.lef) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level)/$(mode).sdc) constraints/$(level)/$(level).sdc)
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/in
	cd $(HANDOFF_TEST)/in && for file in channel_pair.lef channel_pair_slow.lib channel_pair_typ.lib channel_pair_fast.lib \
	  channel_pair.gds channel_pair.def elbe_top.def 6_final.gds elbe_top.gds; do echo "stand-in" > $$file; done
	cd $(HANDOFF_TEST)/in && touch -d '2026-01-01 08:00' channel_pair* && touch -d '2026-01-01 09:00' elbe_top.def 6_final.gds \
	  && touch -d '2026-01-01 10:00' elbe_top.gds
	rm $(HANDOFF_TEST)/in/channel_pair_slow.lib
	! $(call HANDOFF_TEST_RUN,missing)
	grep -q "^HANDOFF FAIL missing input $(HANDOFF_TEST)/in/channel_pair_slow.lib$$" $(HANDOFF_TEST)/missing.log
	test $$(grep -c "^HANDOFF FAIL" $(HANDOFF_TEST)/missing.log) -eq 1
	test ! -e $(HANDOFF_TEST)/missing/channel_pair.lef
	@echo "missing Liberty corner caught"
	echo "stand-in" > $(HANDOFF_TEST)/in/channel_pair_slow.lib && touch -d '2026-01-01 08:00' $(HANDOFF_TEST)/in/channel_pair_slow.lib
	touch -d '2026-01-01 11:00' $(HANDOFF_TEST)/in/6_final.gds
	! $(call HANDOFF_TEST_RUN,stale)
	grep -q "^HANDOFF FAIL $(HANDOFF_TEST)/in/elbe_top.gds is older than $(HANDOFF_TEST)/in/6_final.gds$$" $(HANDOFF_TEST)/stale.log
	test $$(grep -c "^HANDOFF FAIL" $(HANDOFF_TEST)/stale.log) -eq 1
	test ! -e $(HANDOFF_TEST)/stale/elbe_top.gds
	@echo "stale die GDS caught"
