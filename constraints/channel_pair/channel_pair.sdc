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
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# EDGE RATES
set_max_transition -clock_path 0.23 [all_clocks]
set_max_transition -data_path 1.2 [all_clocks]

# MODE PINS
if {$mode eq "shift"} {
  # Scan shift and capture: resets come straight from rst_n and the SRAMs are idle.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode in {func mbist}} {
  # Functional and MBIST: test_mode is low outside scan.
  set_case_analysis 0 [get_ports test_mode]
}
# The layout runs leave test_mode free, so that the test-mode reset path from rst_n through the
# bypass muxes is timed and repaired to its shift budget. test_mode has no input delay, so no path
# starts at it; it is static for a whole test session.
if {$mode in {func mbist}} {
  # scan_en is low outside scan; the layout runs leave it free so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# The registered MBIST enable selects the SRAMs' BIST pins. Functional timing holds it low and MBIST
# timing high, so that neither mode is timed through the other's SRAM pins.
set bist_enables [get_pins -of_objects [get_cells {*bist_en*$_DFF*}] -filter "direction == output"]
if {$mode eq "func"} {
  # Functional mode: MBIST is off.
  set_case_analysis 0 $bist_enables
} elseif {$mode eq "mbist"} {
  # MBIST mode: the collars own the SRAMs.
  set_case_analysis 1 $bist_enables
}

# DRIVERS AND LOADS
# The abstract recipe strips these lines before it writes the timing views, which would otherwise
# count the clock driver into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk rst_n chan_reset pad_in[*] reg_req reg_write reg_addr[*] reg_wdata[*] time_count[*] rec_pop[*] trig_mark
  bist_enable bist_clear bist_addr[*] bist_write bist_read bist_background[*] scan_en scan_in[*]}]
set_load 0.02 [all_outputs]

# BAND INTERFACE
# Both sides register these ports. The top takes 5 ns of the period for its wire across the band,
# so the partition has the remaining 3 ns less uncertainty from its pin to its pin register.
set share [expr {5.0 / 8.0}]
set band_inputs [get_ports {chan_reset reg_req reg_write reg_addr[*] reg_wdata[*] time_count[*] rec_pop[*]
  trig_mark bist_enable bist_clear bist_addr[*] bist_write bist_read bist_background[*]}]
set band_outputs [get_ports {reg_ack reg_rdata[*] rec_avail[*] rec_valid rec_chan rec_data[*] trig_hit[*]
  bist_fail[*] bist_done}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$share * $period}] $band_inputs
set_input_delay {*}$outside -min 0.3 $band_inputs
set_output_delay {*}$outside -max [expr {$share * $period}] $band_outputs
set_output_delay {*}$outside -min -0.3 $band_outputs

# PAD INTERFACE
# Emulator drive goes from the pin register straight to the pad. Of the 10 ns from core_clk at its
# pad to the channel pad, the pad clock input, insertion, output pad, derate and top wire leave
# 1.75 ns after the mean clock arrival at the partition.
set_output_delay {*}$outside -max [expr {$period - 2.0}] [get_ports {pad_out[*] pad_oe[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pad_out[*] pad_oe[*]}]

# Channel pads are asynchronous and enter the sampler's two-flop synchronizers.
set_input_delay -clock core_clk 0.0 [get_ports {pad_in[*]}]
# The partition has 1.0 ns from the pin to the first stage, setup included, and the top 3.0 ns
# from the pad to the pin. The short bound also keeps a channel's four pads together, whose spread
# make pad-skew checks flat.
set_max_delay 1.0 -ignore_clock_latency -from [get_ports {pad_in[*]}]
# pad_in is asynchronous to core_clk, so no hold relation exists.
set_false_path -hold -from [get_ports {pad_in[*]}]

# RESET
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
# rst_n is the pad reset, asynchronous to core_clk. In functional and MBIST mode it reaches only the
# reset synchronizers; in shift, and in the layout runs, it reaches every flop through the bypass,
# with the partition's 4.6 ns of the 8 ns pad-to-flop bound (the top takes 3.4 ns to the pin).
set_max_delay [expr {$mode in {func mbist} ? 3.0 : 4.6}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to core_clk, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n]

# SCAN
# scan_en and scan_in come from pads. At 25 MHz the tester gives 20 ns, and the pad and top take up to 5 ns.
set scan_share [expr {$mode eq "shift" ? 25.0 / 40.0 : $share}]
set scan_inputs [get_ports {scan_in[*]}]
if {$mode ni {func mbist}} {
  lappend scan_inputs scan_en
}
set_input_delay {*}$outside -max [expr {$scan_share * $period}] [get_ports $scan_inputs]
set_input_delay {*}$outside -min 0.3 [get_ports $scan_inputs]

# The chains leave through lockup latches, which pass data on the falling edge. In shift the top
# takes 15 ns of the 40 ns period to its first segment flop, so the partition keeps 25 ns.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [expr {$mode eq "shift" ? 15.0 : 1.0}] $scan_outputs
set_output_delay {*}$outside -min -0.3 $scan_outputs
if {$mode in {func mbist}} {
  # scan_out is read only in test mode, where the top's upload multiplexer selects it.
  set_false_path -to $scan_outputs
}
