# Elbe-BAE chip level: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0                 # crossings and asynchronous inputs: one core period

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# upload clock, core_clk divided by 2 and forwarded
[[timing.clock]]
name = ["upload_clk"]
modes = ["func", "mbist"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["upload_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

# SPI clock, up to 20 MHz
[[timing.clock]]
name = ["spi_clk"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# core clock at 125 MHz
[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# SPI: MOSI and CS valid 20 ns before SCLK rises
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 30.0]
driver = "sg13g2_buf_4"

# SPI: MISO valid within 25 ns of SCLK falling, counted from the falling edge
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 25.0]
load_ff = 10000.0

# upload: within 1.5 ns of the forwarded clock's falling edge
[[timing.port]]
name = ["upload_*"]
modes = ["func", "mbist"]
output_ns = [1.5, -1.5]
against = "pin"
load_ff = 10000.0

# other pads: outputs valid within 10 ns of core_clk at its pad
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, -2.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# scan shift: half of the 40 ns period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# throughput: one record every four core cycles while a record waits
[[goal]]
figure = "bench_upload_cycles_per_record"
max = 4.0

# MBIST: a full run under 40,000 cycles
[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# die set at RTL freeze: core from 66% utilization, pad frame from the kit: 3,000 x 3,452 um
[[goal]]
figure = "die_area_um2"
max = 10356000
