include = ["signoff/elbe_top.limits.toml"]
design = "design.json"
# The die is 10 mm2 with fill in its top cell: every tool gets three times its usual time.
patience = 3

# The layout is the pad frame stage's, on the routed top.
[files]
synth = "build/elbe_top/synth.v"
def = "build/elbe_top/metal/final/elbe_top.def"
gds = "build/elbe_top/metal/final/elbe_top.gds"

# Over 10,000 cells the release leaves out the kit's extra rules; runs do the same.
[decks]
extra_rules = false

# The pad ring's cells and bond pads are part of the layout.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The board's 10 pF lies beyond the output pads' Liberty limits (0.7 to 10 pF, 1.2 ns), though
# their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "the specification's 10 pF board load on every output pad lies beyond the pad cells' own capacitance and slew limits"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "channel_pair"
lef = "build/channel_pair/abstract/channel_pair.lef"
gds = "build/channel_pair/final/channel_pair.gds"
lib = { slow = "build/channel_pair/abstract/channel_pair_slow.lib", typical = "build/channel_pair/abstract/channel_pair_typ.lib", fast = "build/channel_pair/abstract/channel_pair_fast.lib" }

# Own SRAM models: the kit's behaviour plus the datasheet rule on A_BIST_EN, checked at every macro.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/elbe_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/elbe_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elbe_top/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["trig_in"]
reason = "the trigger input is asynchronous to core_clk"

[[crossing]]
scheme = "other"
from = ["chan_io"]
reason = "the bus pads are asynchronous to core_clk and enter the partitions, whose own crossing check proves a two-flop synchronizer behind every pad input; pads 4k also feed the partitions' scan inputs, read only in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.core_in_reset_flag", "u_reg_master.answer_toggle", "u_spi_port.request_toggle"]
reason = "the SPI port and the register master exchange a request toggle, an answer toggle and the core reset flag through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.answer_data", "u_reg_master.answer_failed"]
to = ["u_spi_port.transmit_shift"]
reason = "read data and the failed flag are held from before the answer toggle changes until the next request, and the MISO register loads them only after the synchronized toggle shows the answer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_port.request_write", "u_spi_port.request_data", "u_spi_port.request_address"]
to = ["u_reg_master.write_q", "u_reg_master.data_q", "u_reg_master.address_q"]
reason = "the request fields are held from before the request toggle changes until the answer, and the register master loads them only after the synchronized toggle shows a new request"

# The chip's scan ports are channel and upload pads that the RTL already has, so no port is added.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops, lockup latches and chain wiring are added by the layout flow"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_pair*", "u_spi_port.*"]
modes = ["func", "mbist"]
reason = "each partition takes the pad reset and releases it through its own two-flop reset synchronizer, which the partition's crossing check proves; the SPI flops are reset by rst_n directly and released while SCLK is still, because SCLK runs only inside a frame"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is released through a two-flop reset synchronizer; each SRAM collar samples the synchronized reset in two more flops, whose first gates the memory enables and whose second clears A_BIST_EN two edges later, and the MBIST controller samples the core reset in two flops that clear bist_enable at the third edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset comes straight from rst_n, which is held high while the chains shift"

# Released constraints in views/, which must equal those that make handoff built from this layout.
[[rebuilt]]
committed = "views/elbe_top_*.sdc"
built = "build/handoff/elbe_top_*.sdc"

