export DESIGN_NAME = channel_pair
export DESIGN_NICKNAME = channel_pair
export PLATFORM = ihp-sg13g2
HERE := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON := $(abspath $(HERE)../common)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# INPUTS
export SDC_FILE = $(abspath $(HERE)../../constraints/channel_pair/flow.sdc)
export ELBE_SDC_FILE = $(SDC_FILE)
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
# Two SRAM rows set the width. The height brings the routed cells and macros (0.875 mm2) to 66%.
export PARTITION_WIDTH ?= 1100
export PARTITION_HEIGHT ?= 1230
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 2.4 3.78 $(shell echo "$(PARTITION_WIDTH) - 2.4" | bc) $(shell echo "$(PARTITION_HEIGHT) - 3.78" | bc)
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FOOTPRINT_TCL = $(HERE)pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HERE)macros.tcl
export SRAM_NORTH_MARGIN = 10
# Rows between the two SRAM rows, for the north row's capture and BIST registers (48 um) and its wiring.
export SRAM_ROW_GAP = 70
export MACRO_PLACE_HALO = 6 6
export PDN_TCL = $(HERE)pdn.tcl
export SCAN_CHAINS = {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}

# PLACEMENT
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export REMOVE_ABC_BUFFERS = 1

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
export SRAM_CLOCK_ADVANCE = 0.5
# The reply loop runs from a channel pad edge through the synchronizer to the pad output. Clocking
# the synchronizers' first stage about 1.2 ns late (slow corner) moves the sampling point with it.
export LATE_CLOCK_REGISTERS = *u_sampler*u_sync.stage1*
export LATE_CLOCK_CELLS = 2

# REPAIR
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(COMMON)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HERE)pad_antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
export FLOW_COMMON = $(COMMON)
export SCAN_LOCKUP = 1
