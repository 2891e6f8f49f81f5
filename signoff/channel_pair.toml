include = "signoff/channel_pair.limits.toml"
design = "designs/channel_pair.json"

[files]
synth = "build/channel_pair/synth.v"
def = "build/channel_pair/final/channel_pair.def"
gds = "build/channel_pair/final/channel_pair.gds"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

# The testbench runs the partition inside the chip, pads included.
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORT BUDGETS
# Band-side ports leave 5 ns of the 8 ns period to the top's register and the wire across
# the band, and 3 ns to the partition's pin register. Channel pad outputs get 6 ns outside,
# from the 10 ns pad-to-pad budget (pad cell and board).
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.3, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["pad_out", "pad_oe"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.3, 25.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_ack", "reg_rdata", "rec_*", "trig_hit", "bist_fail", "bist_done"]
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["pad_out", "pad_oe"]
modes = ["shift"]
output_ns = [0.0, 38.0]

# Own SRAM models: the kit's behaviour plus the datasheet rule on A_BIST_EN, checked at every macro.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/channel_pair/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/channel_pair/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_pair/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["pad_in"]
reason = "bus pads are sampled asynchronously to core_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops, lockup latches and chain wiring are added by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is released through a two-flop reset synchronizer; each SRAM collar samples the synchronized reset in two more flops, whose first gates the memory enables and whose second clears A_BIST_EN two edges later"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every asynchronous reset comes straight from rst_n, which is held high while the chains shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves the partition, added by the layout flow"

[[retimed]]
registers = ["g_channel[*].u_channel.u_bus.u_tracker.*", "g_channel[*].u_channel.u_bus.u_hdr_ternary.*"]
reason = "synthesis restructures the tracker's allocation stages and the ternary decoder's payload registers, which the RTL check cannot pair; the equivalence checker proves the routed partition equal to the RTL"

# Useful skew for the reply loop.
[[timing.offset]]
name = ["*u_sampler*u_sync.stage1*"]
reason = "the first stage of each channel pad synchronizer is clocked about 1.2 ns late, so that the reply loop from a pad edge to the driven bit fits its 7 cycles; its input is asynchronous and the second stage keeps a full cycle"

# Released views in views/, which must equal those that make handoff built from this layout.
[[rebuilt]]
committed = "views/channel_pair.lef"
built = "build/handoff/channel_pair.lef"

[[rebuilt]]
committed = "views/channel_pair_*.lib"
built = "build/handoff/channel_pair_*.lib"

[[rebuilt]]
committed = "views/channel_pair_*.sdc"
built = "build/handoff/channel_pair_*.sdc"
