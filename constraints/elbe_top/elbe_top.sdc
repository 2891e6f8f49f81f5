source /opt/signoff/sdc.tcl

if {![info exists mode]} {
  set mode func
}

# CORE CLOCK
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 8.0
}
create_clock -name core_clk -period $period [get_ports core_clk]

# SPI CLOCK
create_clock -name spi_clk -period 50.0 [get_ports spi_sclk]

# UPLOAD CLOCK
# The divider flop drives the upload_clk pad and clocks nothing inside, so the clock is defined
# where the board sees it.
create_generated_clock -name upload_clk -source [get_ports core_clk] -divide_by 2 [get_ports upload_clk]
if {$mode eq "flow"} {
  # The layout timer also takes the clock's own arrival at upload_clk for a path to an output, and
  # drops any output delay there. Sign-off leaves a clock's source pin out of that check. The layout
  # runs bound the arrival from core_clk at its pad to one upload period instead.
  set_max_delay 16.0 -to [get_ports upload_clk]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# EDGE RATES
# Data edges keep the Liberty limits. A design-wide data limit would also bind the output pads,
# whose 10 pF board load makes edges of 2.4 to 3.8 ns at the slow corner.
set_max_transition -clock_path 0.23 [all_clocks]

# MODE PINS
if {$mode eq "shift"} {
  # Scan shift and capture: the SPI flops run on core_clk through the test clock mux.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional, MBIST and the layout runs: the SPI flops run on spi_clk.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode in {func mbist}} {
  # scan_en is low outside scan; the layout runs leave it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# The MBIST enable registers select the staging SRAMs' BIST pins and the partitions' BIST inputs.
# Functional timing holds them low and MBIST timing high.
set bist_enables [get_pins -of_objects [get_cells {*bist_en*$_DFF*}] -filter "direction == output"]
if {$mode eq "func"} {
  # Functional mode: MBIST is off.
  set_case_analysis 0 $bist_enables
} elseif {$mode eq "mbist"} {
  # MBIST mode: the controller owns the SRAMs and the partition BIST ports.
  set_case_analysis 1 $bist_enables
}

# CROSSINGS
# SPI and core exchange a request toggle, held fields and status through synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# Status and read data go back to SPI through synchronizers and held registers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# SPI and core clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# SPI and core clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# BOARD
# Every chip input is a pad, so the board's edge at the pad is given instead of a driving cell. A
# buf_4 model would have to charge the bond pad's own metal (1.9 pF extracted) and, on the channel
# lines, the chip's 10 pF output load, which makes edges of 2 to 13 ns that no board source has.
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

if {$mode eq "shift"} {
  # SCAN SHIFT
  # The tester gives half of the 40 ns period on each side of every pad.
  set pins [get_ports {chan_io[*] spi_cs_n spi_mosi scan_en}]
  set_input_delay -clock core_clk -max 20.0 $pins
  set_input_delay -clock core_clk -min 0.0 $pins
  set pins [get_ports {chan_io[*] spi_miso trig_out upload_valid upload_data[*]}]
  set_output_delay -clock core_clk -max 20.0 $pins
  set_output_delay -clock core_clk -min 0.0 $pins
  set_input_delay -clock core_clk 0.0 [get_ports {rst_n trig_in}]
  # rst_n is asynchronous to core_clk; in shift it reaches every flop through the bypass. It is held
  # high while the chains shift, so it has this bound and no tester delay. trig_in only enters its
  # synchronizer, as in functional mode.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n trig_in}]
  # rst_n and trig_in are asynchronous to core_clk, so no hold relation exists.
  set_false_path -hold -from [get_ports {rst_n trig_in}]
  # A synchronizer's first stage takes the channel pads as asynchronous inputs, whose captured value
  # the patterns treat as unknown. Only the scan inputs on pads 4k keep their hold check.
  set_false_path -hold -from [get_ports {chan_io[*]}] -through [get_pins {g_pair*/pad_in[*]}]
  return
}

# CHANNEL PADS
# Emulator drive must be at the pad within 10 ns of core_clk at its pad, 10 pF on the board.
set_output_delay -clock core_clk -max -2.0 [get_ports {chan_io[*]}]
set_output_delay -clock core_clk -min -2.0 [get_ports {chan_io[*]}]
set_input_delay -clock core_clk -max 4.0 [get_ports {chan_io[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {chan_io[*]}]
# Channel pads are asynchronous, and each enters a two-flop synchronizer in its partition. The bound
# counts from the 4.0 ns input delay, which leaves 4.0 ns from the pad to the first stage: 3.0 ns to
# the partition pin and the partition's 1.0 ns after it. Against the partition's timing views the
# path ends at the pin, whose setup already contains the late first-stage clock, so only flat
# timing holds the sum exactly.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {chan_io[*]}]
if {$mode in {func mbist}} {
  # Pads 4k also feed the scan inputs, which only shift with scan_en high. With scan_en held low the
  # partitions never read them: sign-off's RTL check proves the netlist equal to an RTL that leaves
  # scan_in open.
  set_false_path -from [get_ports {chan_io[*]}] -through [get_pins {g_pair*/scan_in[*]}]
}
if {$mode eq "flow"} {
  # Channel pads are asynchronous, so no hold relation exists on the bus side. Pads 4k also feed
  # the scan inputs, whose shift-mode hold the layout runs must repair, so those stay timed.
  set_false_path -hold -from [get_ports {chan_io[*]}] -through [get_pins {g_pair*/pad_in[*]}]
  # The scan inputs' setup only counts in shift, where the tester leaves 20 ns of the 40 ns period.
  # The 8 ns bound of the bus side would fight the hold cells that shift needs there.
  set_false_path -setup -from [get_ports {chan_io[*]}] -through [get_pins {g_pair*/scan_in[*]}]
} else {
  # Channel pads are asynchronous, so no hold relation exists.
  set_false_path -hold -from [get_ports {chan_io[*]}]
}
if {$mode eq "flow"} {
  # Synthesis times the board's drive of a channel pad through its 10 pF back out of the same port,
  # 5 ns over the period, and then relaxes the whole clock. No chip path lies between the two sides
  # of one inout port, and sign-off's timer sees none.
  set_false_path -from [get_ports {chan_io[*]}] -to [get_ports {chan_io[*]}]
}

# TRIGGER, RESET AND TEST PADS
set_output_delay -clock core_clk -max -2.0 [get_ports trig_out]
set_output_delay -clock core_clk -min -2.0 [get_ports trig_out]
set_input_delay -clock core_clk -max 4.0 [get_ports {trig_in rst_n}]
set_input_delay -clock core_clk -min 0.0 [get_ports {trig_in rst_n}]
if {$mode eq "flow"} {
  # scan_en stays free here so that shift paths get hold repair. It only switches in shift mode,
  # where it has 20 ns of the 40 ns period, so the whole 8 ns core period is still the tighter bound.
  set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
}
# trig_in and rst_n are asynchronous to core_clk and enter synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {trig_in rst_n}]
# trig_in and rst_n are asynchronous to core_clk, so no hold relation exists.
set_false_path -hold -from [get_ports {trig_in rst_n}]

# SPI
# MOSI and CS are valid 20 ns before SCLK rises; MISO is valid within 25 ns of SCLK falling.
set_input_delay -clock spi_clk -max 30.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -clock_fall -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -clock_fall -min 0.0 [get_ports spi_miso]
# CS falls 20 ns before the first SCLK rise and enables MISO, which the host samples at that rise:
# one falling edge later than the default check.
set_multicycle_path 2 -setup -end -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# Hold stays on the launching edge.
set_multicycle_path 1 -hold -end -from [get_ports spi_cs_n] -to [get_ports spi_miso]
# CS low releases the MISO shift register, whose first falling SCLK edge comes 45 ns later, not 25 ns.
set_multicycle_path 2 -setup -end -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]
# Removal stays on the releasing edge.
set_multicycle_path 1 -hold -end -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]

# UPLOAD
# Data and valid change with the forwarded clock's falling edge, within 1.5 ns of it at the pins.
set pins [get_ports {upload_valid upload_data[*]}]
set_output_delay -clock upload_clk -clock_fall -max -1.5 $pins
set_output_delay -clock upload_clk -clock_fall -min 1.5 $pins
# Data is compared with the forwarded edge that the same core_clk edge launches, not with the next one.
set_multicycle_path 0 -setup -start -to $pins
# Hold is checked against that same edge.
set_multicycle_path -1 -hold -start -to $pins
