SHELL := /bin/bash
ROOT := $(CURDIR)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 4

include tools/tools.mk

.PHONY: base-top synth-pair synth-top place-pair place-top route-pair eco-pair route-top finish-top abstract-pair global-route-top equiv-pair equiv-top FORCE
FORCE:

# SOURCES
COMMON_RTL := rtl/common/elbe_pkg.sv $(filter-out rtl/common/elbe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PAIR_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/channel/*.sv)) $(sort $(wildcard rtl/pair/*.sv))
TOP_RTL := $(COMMON_RTL) rtl/pair/channel_pair.sv rtl/pair/bist_collar.sv $(sort $(wildcard rtl/top/*.sv))
SCRIPTS := $(sort $(wildcard flow/common/*.tcl))

# CONTENT HASHES
# A stage reruns when what it reads changes, not when a file is touched: each .hash file holds the
# sha256 sums of the stage's inputs and settings, and is rewritten only when they differ.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Layout database to DEF, and a picture of it.
define export_stage
	STAGE_DB=$(1) STAGE_DEF=$(2) $(PNR_EXE) -no_init -exit -no_splash flow/common/write_def.tcl > $(2).log 2>&1
	STAGE_DEF=$(2) STAGE_LEVEL=$(3) PAIR_LEF=$(ROOT)/$(PAIR)/abstract/channel_pair.lef QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit -no_splash \
	  flow/common/picture.tcl > $(2:.def=.png).log 2>&1 || echo "no picture of $(2)"
endef

# Slack of a saved stage by corner, in one mode and with the given parasitics.
# $(call stage_timing,FLOW CALL,STAGE,SDC,PARASITICS,REPORT)
define stage_timing
	$(1) run RUN_SCRIPT=$(ROOT)/flow/common/stage_timing.tcl RUN_LOG_NAME_STEM=$(2)_timing \
	  STAGE_NAME=$(2) STAGE_SDC=$(ROOT)/$(3) STAGE_PARASITICS=$(4) > $(5) 2>&1
endef

# CHANNEL PAIR
PAIR := build/channel_pair
PAIR_RESULTS := $(PAIR)/results/ihp-sg13g2/channel_pair/base
PAIR_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/channel_pair/config.mk \
  WORK_HOME=$(ROOT)/$(PAIR) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS)

$(PAIR)/synth.hash: FORCE
	$(call content_hash,$(PAIR_RTL) constraints/channel_pair/*.sdc tools/synth.tcl,)

$(PAIR)/synth.v: $(PAIR)/synth.hash
	$(call synthesize,channel_pair,$(PAIR),constraints/channel_pair/flow.sdc,$(PAIR_RTL))
	tclsh flow/common/cell_counts.tcl $@ > $(PAIR)/cells_by_unit.txt

synth-pair: $(PAIR)/synth.v

$(PAIR)/floorplan.hash: $(PAIR)/synth.v FORCE
	$(call content_hash,$(PAIR)/synth.v flow/channel_pair/* $(SCRIPTS) constraints/channel_pair/*.sdc)

$(PAIR)/floorplan.def: $(PAIR)/floorplan.hash
	mkdir -p $(PAIR_RESULTS)
	cp $(PAIR)/synth.v $(PAIR_RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/constraints/channel_pair/flow.sdc" > $(PAIR_RESULTS)/1_2_yosys.sdc
	$(PAIR_ORFS) do-1_synth do-floorplan
	$(call export_stage,$(PAIR_RESULTS)/2_floorplan.odb,$@,pair)

$(PAIR)/placed.def: $(PAIR)/floorplan.def
	$(PAIR_ORFS) do-place do-3_6_place_repair_timing
	$(call export_stage,$(PAIR_RESULTS)/3_6_place_repair_timing.odb,$@,pair)
	STAGE_DB=$(PAIR_RESULTS)/3_6_place_repair_timing.odb STAGE_SDC=constraints/channel_pair/func.sdc \
	  $(PNR_EXE) -no_init -exit -no_splash flow/common/report_timing.tcl > $(PAIR)/placed_timing.rpt 2>&1

place-pair: $(PAIR)/placed.def

$(PAIR)/cts.def: $(PAIR)/placed.def
	cp $(PAIR_RESULTS)/3_6_place_repair_timing.odb $(PAIR_RESULTS)/3_place.odb
	$(PAIR_ORFS) do-cts
	$(call export_stage,$(PAIR_RESULTS)/4_cts.odb,$@,pair)

$(PAIR)/routed.def: $(PAIR)/cts.def
	$(PAIR_ORFS) do-route
	$(call export_stage,$(PAIR_RESULTS)/5_route.odb,$@,pair)

route-pair: $(PAIR)/routed.def

# Timing closes on extracted wires: the routed database is repaired where it misses and routed again
# around the changes. Its output feeds the abstracts, so the top sees the repaired partition.
$(PAIR)/eco.def: $(PAIR)/routed.def flow/common/eco.tcl
	rm -f $(PAIR_RESULTS)/5_4_eco.odb
	$(PAIR_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(PAIR_RESULTS)/5_4_eco.odb
	$(call export_stage,$(PAIR_RESULTS)/5_4_eco.odb,$@,pair)
	$(call stage_timing,$(PAIR_ORFS),5_4_eco,constraints/channel_pair/func.sdc,extracted,$(PAIR)/eco_timing.rpt)

eco-pair: $(PAIR)/eco.def

# The top's tree is built against a copy of each view whose clock tree path ends at the middle of the
# partition's flip-flops. The views' own path ends at the pad synchronizers' first stages, which run
# about 1.2 ns late on purpose, and a top balanced to them clocks its registers that much late.
# $(call cts_view,CORNER)
cts_view = INSERTION_CORNER=$(1) INSERTION_DB=$(PAIR_RESULTS)/6_final.odb INSERTION_SDC=$(PAIR_RESULTS)/6_final.sdc \
  INSERTION_SPEF=$(PAIR_RESULTS)/6_final.spef $(PNR_EXE) -threads $(THREADS) -no_init -exit -no_splash \
  scripts/clock_insertion.tcl > $(PAIR)/abstract/cts/insertion_$(1).log 2>&1 && \
  python3 scripts/cts_view.py --lib $(PAIR)/abstract/channel_pair_$(1).lib --corner $(1) \
  --insertion $(PAIR)/abstract/cts/insertion_$(1).log --out $(PAIR)/abstract/cts/channel_pair_$(1).lib

# One session a corner: with several loaded, the fast view takes the slow clock-to-output. The views
# are timed without the driving cells, which name the slow library and would enter every arc, and
# with test_mode low: the layout runs leave it free to time the test-mode reset path, whose arcs
# would otherwise stand in the views of every mode.
$(PAIR)/abstract.stamp: $(PAIR)/eco.def
	cp $(PAIR_RESULTS)/5_4_eco.odb $(PAIR_RESULTS)/5_route.odb
	cp $(PAIR_RESULTS)/5_4_eco.sdc $(PAIR_RESULTS)/5_route.sdc
	$(PAIR_ORFS) do-finish do-gds
	sed -i '/^set_driving_cell/d' $(PAIR_RESULTS)/6_final.sdc
	printf '%s\n' '# The views serve every mode of the top: test_mode is held low, as in functional use.' \
	  'set_case_analysis 0 [get_ports test_mode]' >> $(PAIR_RESULTS)/6_final.sdc
	mkdir -p $(PAIR)/abstract/cts $(PAIR)/final
	for corner in fast typ slow; do \
	  $(PAIR_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	  cp $(PAIR_RESULTS)/channel_pair_$$corner.lib $(PAIR)/abstract/; \
	  $(call cts_view,$$corner) || exit 1; \
	done
	cp $(PAIR_RESULTS)/channel_pair.lef $(PAIR)/abstract/
	cp $(PAIR_RESULTS)/6_final.gds $(PAIR)/final/channel_pair.gds
	cp $(PAIR_RESULTS)/6_final.def $(PAIR)/final/channel_pair.def
	touch $@

abstract-pair: $(PAIR)/abstract.stamp

# ELBE TOP
# The stock stages run in the flow variant base. The pad frame stage (mk/metal.mk) takes the base's
# filled database, moves the bond pads out from the I/O cells, joins them and the north supply ring,
# and writes the final layout in the variant metal, which every later check reads.
TOP := build/elbe_top
TOP_BASE_RESULTS := $(TOP)/results/ihp-sg13g2/elbe_top/base
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/elbe_top/metal
METAL := $(TOP)/metal
TOP_FINAL := $(METAL)/final
# The die with seal ring and fill.
DIE_GDS := $(TOP_FINAL)/elbe_top.gds
TOP_ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/elbe_top/config.mk \
  WORK_HOME=$(ROOT)/$(TOP) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) PAIR_VIEWS=$(ROOT)/$(PAIR)/abstract PAIR_GDS=$(ROOT)/$(PAIR)/final/channel_pair.gds

$(TOP)/synth.hash: FORCE
	$(call content_hash,$(TOP_RTL) constraints/elbe_top/*.sdc tools/synth.tcl,)

$(TOP)/synth.v: $(TOP)/synth.hash
	$(call synthesize,elbe_top,$(TOP),constraints/elbe_top/flow.sdc,$(TOP_RTL) blackbox=channel_pair)
	tclsh flow/common/cell_counts.tcl $@ > $(TOP)/cells_by_unit.txt

synth-top: $(TOP)/synth.v

$(TOP)/floorplan.hash: $(TOP)/synth.v FORCE
	$(call content_hash,$(TOP)/synth.v flow/elbe_top/* $(SCRIPTS) constraints/elbe_top/*.sdc $(wildcard $(PAIR)/abstract/channel_pair.lef $(PAIR)/abstract/channel_pair_*.lib $(PAIR)/abstract/cts/channel_pair_*.lib))

$(TOP)/floorplan.def: $(TOP)/floorplan.hash
	mkdir -p $(TOP_BASE_RESULTS)
	cp $(TOP)/synth.v $(TOP_BASE_RESULTS)/1_2_yosys.v
	echo "source $(ROOT)/constraints/elbe_top/flow.sdc" > $(TOP_BASE_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call export_stage,$(TOP_BASE_RESULTS)/2_floorplan.odb,$@,top)

$(TOP)/placed.def: $(TOP)/floorplan.def
	$(TOP_ORFS) do-place do-3_6_place_repair_timing
	$(call export_stage,$(TOP_BASE_RESULTS)/3_6_place_repair_timing.odb,$@,top)
	STAGE_DB=$(TOP_BASE_RESULTS)/3_6_place_repair_timing.odb STAGE_SDC=constraints/elbe_top/func.sdc PAIR_LIB=$(PAIR)/abstract/channel_pair_slow.lib \
	  $(PNR_EXE) -no_init -exit -no_splash flow/common/report_timing.tcl > $(TOP)/placed_timing.rpt 2>&1

place-top: $(TOP)/placed.def

# Shift-mode hold is repaired on the tree's database, which the routing stages then read.
$(TOP)/cts.def: $(TOP)/placed.def
	cp $(TOP_BASE_RESULTS)/3_6_place_repair_timing.odb $(TOP_BASE_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts
	rm -f $(TOP_BASE_RESULTS)/4_2_shift_hold.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/elbe_top/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $(TOP_BASE_RESULTS)/4_2_shift_hold.odb
	cp $(TOP_BASE_RESULTS)/4_2_shift_hold.odb $(TOP_BASE_RESULTS)/4_cts.odb
	$(call export_stage,$(TOP_BASE_RESULTS)/4_cts.odb,$@,top)

$(TOP)/global_route.def: $(TOP)/cts.def
	$(TOP_ORFS) do-5_1_grt
	$(call export_stage,$(TOP_BASE_RESULTS)/5_1_grt.odb,$@,top)
	$(call stage_timing,$(TOP_ORFS),5_1_grt,constraints/elbe_top/func.sdc,global_routing,$(TOP)/global_route_timing.rpt)

global-route-top: $(TOP)/global_route.def

$(TOP)/routed.def: $(TOP)/cts.def
	$(TOP_ORFS) do-route
	$(call export_stage,$(TOP_BASE_RESULTS)/5_route.odb,$@,top)
	$(call stage_timing,$(TOP_ORFS),5_route,constraints/elbe_top/func.sdc,extracted,$(TOP)/routed_timing.rpt)

route-top: $(TOP)/routed.def

# The base's fill, last stage and GDS. The pad frame stage starts from its fill; its DEF and GDS, with
# the bond pads still against the I/O cells, are the bad input of the pad rule tests.
$(TOP)/base.stamp: $(TOP)/routed.def
	$(TOP_ORFS) do-finish do-gds
	mkdir -p $(TOP)/base
	cp $(TOP_BASE_RESULTS)/6_final.def $(TOP)/base/elbe_top.def
	touch $@

base-top: $(TOP)/base.stamp

# EQUIVALENCE
# The last netlist of each level against its RTL: the routed one once it exists, else the synthesized.
# The top's are those of the pad frame stage.
# Scan ports are held off, and the partition's scan outputs, which the RTL ties low, are left out.
PAIR_NETLIST = $(firstword $(wildcard $(PAIR_RESULTS)/6_final.v) $(PAIR)/synth.v)
TOP_NETLIST = $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(TOP)/synth.v)

equiv-pair:
	$(call prove_equal,build/equiv/channel_pair,channel_pair,$(PAIR_NETLIST),$(PAIR)/stages,clk,scan_out,,$(PAIR_RTL))

equiv-top:
	$(call prove_equal,build/equiv/elbe_top,elbe_top,$(TOP_NETLIST),$(TOP)/stages,core_clk spi_sclk,,channel_pair,$(TOP_RTL))

# INTEGRATION
# bench, signoff and ci are defined in the files under mk/.
-include $(sort $(wildcard mk/*.mk))
