export DESIGN_NAME = elbe_top
export DESIGN_NICKNAME = elbe_top
export PLATFORM = ihp-sg13g2
HERE := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON := $(abspath $(HERE)../common)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_COMMON = $(COMMON)
PAIR_VIEWS ?= $(abspath $(HERE)../../build/channel_pair/abstract)
PAIR_GDS ?= $(abspath $(HERE)../../build/channel_pair/final/channel_pair.gds)
export PAIR_LEF = $(PAIR_VIEWS)/channel_pair.lef

# INPUTS
export SDC_FILE = $(abspath $(HERE)../../constraints/elbe_top/flow.sdc)
export ELBE_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PAIR_LEF)
export ADDITIONAL_GDS = $(SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds $(PAIR_GDS)
# The partition's views with the clock tree path at its flip-flops, which the tree is balanced to.
# Their arcs are the views' own.
PAIR_CTS_VIEWS = $(PAIR_VIEWS)/cts
export ADDITIONAL_SLOW_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(PAIR_CTS_VIEWS)/channel_pair_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(PAIR_CTS_VIEWS)/channel_pair_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib $(PAIR_CTS_VIEWS)/channel_pair_typ.lib
export CORNERS = slow fast

# FLOORPLAN
# Pad frame: rows 140 um inside the die edge and 180 um deep, then 60 um to the partitions. The rows
# reach 2 to 3.7 um past the partitions, which leaves the core ring 56.3 to 58.9 um.
# Core: two partitions and the north channel across, two partitions and the band up. Only the band
# holds rows for the top's own cells, less the 6 um partition halos on both sides. At 232 um it holds
# the placed cells and staging SRAMs at 65.4% and those after the clock tree at 66.5%.
# The channels hold wiring and repair buffers only.
export PARTITION_WIDTH ?= 1100
export PARTITION_HEIGHT ?= 1230
export CHANNEL_WIDTH ?= 40
export BAND_HEIGHT ?= 232
CORE_X0 := 380
CORE_X1 := $(shell echo "$(CORE_X0) + 2 * $(PARTITION_WIDTH) + $(CHANNEL_WIDTH)" | bc)
CORE_Y1 := $(shell echo "$(CORE_X0) + 2 * $(PARTITION_HEIGHT) + $(BAND_HEIGHT)" | bc)
export DIE_AREA = 0 0 $(shell echo "$(CORE_X1) + $(CORE_X0)" | bc) $(shell echo "$(CORE_Y1) + $(CORE_X0)" | bc)
# The core reaches 2 um past the partitions, which place_macro moves by less than 0.5 um. The north
# and east edges are set 4 um out because the rows cut them back to the site grid. Every micron of
# this rim adds about 10,000 um2 to the top's own area.
export PARTITION_ORIGIN = $(CORE_X0)
export CORE_AREA = $(shell echo "$(CORE_X0) - 2" | bc) $(shell echo "$(CORE_X0) - 2" | bc) \
  $(shell echo "$(CORE_X1) + 4" | bc) $(shell echo "$(CORE_Y1) + 4" | bc)
export MAKE_TRACKS = $(COMMON)/tracks.tcl
export FOOTPRINT_TCL = $(HERE)pads.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HERE)macros.tcl
export MACRO_PLACE_HALO = 6 6
export PDN_TCL = $(HERE)pdn.tcl
export POST_PDN_TCL = $(HERE)pad_straps.tcl
export SCAN_LOCKUP = 0
# Chain 2p+c continues from partition p's scan_out[c], whose lockup latch is inside the partition,
# and ends on the test multiplexer of upload_data[2p+c].
export SCAN_CHAINS = \
  {g_pair[0].u_pair/scan_out[0] readers} {g_pair[0].u_pair/scan_out[1] readers} \
  {g_pair[1].u_pair/scan_out[0] readers} {g_pair[1].u_pair/scan_out[1] readers} \
  {g_pair[2].u_pair/scan_out[0] readers} {g_pair[2].u_pair/scan_out[1] readers} \
  {g_pair[3].u_pair/scan_out[0] readers} {g_pair[3].u_pair/scan_out[1] readers}

# PLACEMENT
# The upload registers and pad drivers are placed by hand before the first global placement.
export PLACE_DENSITY = 0.70
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HERE)upload.tcl
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(COMMON)/scan_stitch.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
export SRAM_CLOCK_ADVANCE = 0.5
# Shift-mode hold is repaired after the tree against the shift constraints (shift_hold.tcl).
export SHIFT_SDC_FILE = $(abspath $(HERE)../../constraints/elbe_top/shift.sdc)

# REPAIR
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HERE)boundary_antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
