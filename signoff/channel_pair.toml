include = "signoff/channel_pair.limits.toml"
design = "designs/channel_pair.json"

[files]
synth = "build/channel_pair/synth/channel_pair.v"
def = "build/channel_pair/final/channel_pair.def"
gds = "build/channel_pair/final/channel_pair.gds"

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
