# PAD FRAME STAGE
# On the routed and filled top, flow/metal/clock_slew.tcl first resizes the clock tree drivers whose
# nets reach a transition above CLOCK_SLEW_TARGET on extracted wires, and flow/metal/shift_hold.tcl
# repairs shift-mode hold on extracted wires; both route only the nets they change.
# flow/metal/elbe_top.tcl then moves every bond pad out to the pad opening's recommended 11.2 um from
# the I/O cells' Activ, joins it to its I/O cell, and adds the north supply joins
# (flow/metal/supply_joins.tcl), in metal only.
.PHONY: metal-top finish-top

METAL_ORFS := $(TOP_ORFS) FLOW_VARIANT=metal

# The opening of the kit's bond pad lies 2.135 um inside its outline, and the I/O cells' Activ comes
# 6.0 um from their bond edge, so 3.1 um would keep the 11.2 um of Pad.d1R. A signal pad is joined in
# TopMetal1 only, though, and the bond pad's TopMetal2 is a wide line facing the I/O cell's TopMetal2
# pin strip over 70 um: TM2.bR wants 5 um there. The pads move 5.0 um (13.14 um to Activ).
METAL_SETTINGS := METAL_PAD_SHIFT=5.0
# The constraints hold clock pins to 0.23 ns; the target leaves room for sign-off's own extraction.
CLOCK_SLEW_SETTINGS := CLOCK_SLEW_TARGET=0.20
# Sign-off's extraction read shift-mode hold up to 0.05 ns below the flow's on these paths.
SHIFT_HOLD_SETTINGS := SHIFT_HOLD_MARGIN=0.1

$(METAL)/stage.hash: $(TOP)/base.stamp FORCE
	$(call content_hash,flow/metal/* $(TOP_BASE_RESULTS)/6_1_fill.odb $(TOP_BASE_RESULTS)/6_1_fill.sdc,$(METAL_SETTINGS) $(CLOCK_SLEW_SETTINGS) $(SHIFT_HOLD_SETTINGS))

$(METAL)/routed.def: $(METAL)/stage.hash
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BASE_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_0_routed.odb
	cp $(TOP_BASE_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_0_routed.sdc
	cp $(TOP_BASE_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/6_0_base.sdc
	rm -f $(TOP_RESULTS)/6_0_clock.odb $(TOP_RESULTS)/6_0_base.odb $(TOP_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/flow/metal/clock_slew.tcl RUN_LOG_NAME_STEM=6_0_clock $(CLOCK_SLEW_SETTINGS)
	test -f $(TOP_RESULTS)/6_0_clock.odb
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/flow/metal/shift_hold.tcl RUN_LOG_NAME_STEM=6_0_shift $(SHIFT_HOLD_SETTINGS)
	test -f $(TOP_RESULTS)/6_0_base.odb
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/flow/metal/elbe_top.tcl RUN_LOG_NAME_STEM=6_1_metal \
	  METAL_RECORD=$(ROOT)/$(METAL)/record.txt METAL_SUPPLY_JOINS=$(ROOT)/flow/metal/supply_joins.tcl $(METAL_SETTINGS)
	test -f $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_BASE_RESULTS)/5_route.sdc $(TOP_BASE_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/
	$(call export_stage,$(TOP_RESULTS)/6_1_fill.odb,$@,top)

metal-top: $(METAL)/routed.def

# FINISH
# The stage's own final step takes the place of the flow's report: it proves every pad net closed
# before the parasitics are kept (flow/metal/pad_joins.tcl).
$(METAL)/finish.stamp: $(METAL)/routed.def flow/metal/final.tcl flow/metal/pad_joins.tcl
	rm -f $(TOP_RESULTS)/6_final.spef
	$(METAL_ORFS) do-6_final.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(ROOT)/flow/metal/final.tcl RUN_LOG_NAME_STEM=6_report \
	  METAL_PAD_JOINS=$(ROOT)/flow/metal/pad_joins.tcl METAL_EXTRACT=$(METAL_EXTRACT_HOOK)
	test -s $(TOP_RESULTS)/6_final.spef
	$(METAL_ORFS) do-gds
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/elbe_top.def
	touch $@

finish-top: $(METAL)/finish.stamp
