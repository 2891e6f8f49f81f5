# Elbe-BAE two-channel partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                      # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs: one core period

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# functional and MBIST at 125 MHz
[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# outline set at RTL freeze from 66% utilization: 1,100 x 1,230 um
[[goal]]
figure = "die_area_um2"
max = 1353000
