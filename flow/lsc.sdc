# Chemainus-LSC timing constraints

# Pick the mode
set mode func
if {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "lsc.sdc: unknown mode $mode"
}
set test_free [expr {[info exists ::env(SDC_TEST_FREE)] && $::env(SDC_TEST_FREE) == 1}]

# Clocks
if {$mode eq "func"} {
  set core_period 7.30
} else {
  set core_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode pins
if {!$test_free} {
  # Hold the test pins at their mode's values: 0 in func, 1 in shift
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Transition limits
# Data pins are held to a tenth of the clk_core period and every pin of both
# clock trees to 0.30 ns, well inside the Liberty's 2.5 ns, so that repair
# leaves no weak driver on a long path and the tree keeps its edges sharp
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.30 [all_clocks]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# Core 0 and core 1 retirement
set retirement [get_ports {c0_ret_* c1_ret_*}]
set_input_delay {*}$core_clock -max 2.92 $retirement
set_input_delay {*}$core_clock -min 0.0 $retirement

# Feed-through
set_input_delay {*}$core_clock -max 3.65 [get_ports ft_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports ft_in*]
set_output_delay {*}$core_clock -max 3.29 [get_ports ft_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports ft_out*]

# Trace port and fault
set_input_delay {*}$core_clock -max 2.92 [get_ports trc_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports trc_ready]
set_output_delay {*}$core_clock -max 2.92 [get_ports {trc_data* trc_valid fault}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {trc_data* trc_valid fault}]

# APB on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan chains 0 to 6 on clk_core, chain 7 on pclk, half the period
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {$core_period / 2}]
set_input_delay {*}$core_clock -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# Test pins, timed on clk_core only where the flow leaves them free. Their
# paths into pclk registers are then crossings, bounded like the others.
if {$test_free} {
  set test_pins [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -max 2.92 $test_pins
  set_input_delay {*}$core_clock -min 0.0 $test_pins
}

# Asynchronous resets, each launched from its own domain's clock
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_clock 0.0 [get_ports presetn]
set resets [get_ports {rst_core_n presetn}]
# Reset assertion is asynchronous and release is synchronized, so bound it to one core period
set_max_delay 7.30 -ignore_clock_latency -from $resets
# A reset edge has no clock to hold against
set_false_path -hold -from $resets

# Crossings between pclk and clk_core
# Every crossing ends in a synchronizer or a handshake holding register, so bound the skew between bits to one core period
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Every crossing ends in a synchronizer or a handshake holding register, so bound the skew between bits to one core period
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
