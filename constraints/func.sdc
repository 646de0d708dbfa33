# Adrastea-SRE functional mode
# Times in ps, capacitance in fF.

# core clock
# CORE_PERIOD selects the clock of a revision: 938 ps for the base, 909 ps for the ECO.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 938
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period / 10.0 - 1e-6) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test pins
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, which stands for every corner with 10% either way.
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# memory controller, 35% of the period
set mc_budget [expr {ceil(35.0 * $core_period / 10.0 - 1e-6) / 10.0}]
set mc_inputs [get_ports -filter "direction == input" {mc0_* mc1_*}]
set mc_outputs [get_ports -filter "direction == output" {mc0_* mc1_*}]
set_input_delay {*}$core -min 0 $mc_inputs
set_input_delay {*}$core -max $mc_budget $mc_inputs
set_output_delay {*}$core -min 0 $mc_outputs
set_output_delay {*}$core -max $mc_budget $mc_outputs

# lookup pipeline, 45% of the period
set lk_budget [expr {ceil(45.0 * $core_period / 10.0 - 1e-6) / 10.0}]
set lk_inputs [get_ports -filter "direction == input" {lk0_* lk1_*}]
set lk_outputs [get_ports -filter "direction == output" {lk0_* lk1_*}]
set_input_delay {*}$core -min 0 $lk_inputs
set_input_delay {*}$core -max $lk_budget $lk_inputs
set_output_delay {*}$core -min 0 $lk_outputs
set_output_delay {*}$core -max $lk_budget $lk_outputs

# pass-through bus, 50% of the period
set pt_budget [expr {ceil(50.0 * $core_period / 10.0 - 1e-6) / 10.0}]
set_input_delay {*}$core -min 0 [get_ports {pt_in_valid pt_in_data*}]
set_input_delay {*}$core -max $pt_budget [get_ports {pt_in_valid pt_in_data*}]
set_output_delay {*}$core -min 0 [get_ports {pt_out_valid pt_out_data*}]
set_output_delay {*}$core -max $pt_budget [get_ports {pt_out_valid pt_out_data*}]

# core scan chains
# Scan is off in this mode, but the chain ends stay timed at half the period of their clock, as in shift.
set scan_budget [expr {ceil(50.0 * $core_period / 10.0 - 1e-6) / 10.0}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$core -max $scan_budget $core_scan_out

# APB scan chain, half the APB period
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[16]}]

# APB and interrupt, 4 ns
set apb_inputs [get_ports -filter "direction == input" {apb_p*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 4000 $apb_outputs

# asynchronous inputs
# Both resets assert asynchronously and are released through their own synchronizers, so only a bound of one
# core period to the first stage is kept, and hold has no meaning. The zero input delays only give the ports a
# clock for the timer, and the bound governs.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# clock-domain crossings
# Every crossing between the two clocks is a two-flop synchronizer or data held under one, so each path is bounded
# by one core period instead of being timed, and hold between the unrelated clocks is dropped.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
