# LIBRARIES
set kit $::env(PLATFORM_DIR)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pads/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(PAIR_LIB)

# DESIGN
read_db $::env(LATENCY_DB)
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# PAD TIMING
# The functional constraints bound the asynchronous inputs with a plain delay that ignores the
# clock tree. Here they are timed against core_clk at its pad, with no board delay, so that the
# period less the slack is how long before a core_clk edge at its pad a pad change must arrive to
# be captured by that edge (negative when it may come after it). It includes the setup
# uncertainty. The input and output halves of the reply loop are timed apart, so the clock path
# that they share keeps both its early and its late derate.
set channel_pads [get_ports {chan_io[*]}]
set trigger_in [get_ports trig_in]
unset_path_exceptions -from $channel_pads
unset_path_exceptions -from $trigger_in
set_input_delay -clock core_clk 0.0 $channel_pads
set_input_delay -clock core_clk 0.0 $trigger_in
set period [get_property [get_clocks core_clk] period]
puts [format "PAD period_ns %.3f" $period]

# Setup of a channel pad into its synchronizer, seen from the pads
set through [get_pins {g_pair*/pad_in[*]}]
report_checks -from $channel_pads -through $through -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
set path [find_timing_paths -from $channel_pads -through $through -path_delay max]
puts [format "PAD chan_io_input_ns %.3f" [expr {$period - [get_property $path slack]}]]
set clock_path [$path target_clk_path]
puts [format "PAD core_clk_insertion_pair_ns %.3f" [get_property $clock_path arrival]]

# Setup of trig_in into its synchronizer
report_checks -from $trigger_in -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
set path [find_timing_paths -from $trigger_in -path_delay max]
puts [format "PAD trig_in_input_ns %.3f" [expr {$period - [get_property $path slack]}]]

# Channel pad drive with the board load, from core_clk at its pad
report_checks -to $channel_pads -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
set path [find_timing_paths -to $channel_pads -path_delay max]
puts [format "PAD chan_io_output_ns %.3f" [get_property [lindex [get_property $path points] end] arrival]]

# Trigger output with the board load
set trigger_out [get_ports trig_out]
report_checks -to $trigger_out -path_delay max -format full_clock_expanded -fields {slew cap} -digits 3
set path [find_timing_paths -to $trigger_out -path_delay max]
puts [format "PAD trig_out_output_ns %.3f" [get_property [lindex [get_property $path points] end] arrival]]
puts [format "PAD load_pf %.1f" [expr {[sta::port_ext_pin_cap $trigger_out max] * 1e12}]]

# Clock at the trig_out register, seen as the capture clock of its own input
set register [get_cells -of_objects [get_property $path startpoint]]
set path [find_timing_paths -to [get_pins -of_objects $register -filter "name == D"] -path_delay max]
set clock_path [$path target_clk_path]
puts [format "PAD core_clk_insertion_trig_out_ns %.3f" [get_property $clock_path arrival]]
