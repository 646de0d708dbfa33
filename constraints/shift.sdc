# Adrastea-SRE scan shift mode
# Times in ps, capacitance in fF.

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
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
# Shift is selected, and test_mode gives the tester the resets in place of the synchronized ones.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# port budgets from the mean clock arrival at the registers, half the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# core ports, core scan chains and the test pins
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_chains $chain
}
set core_inputs [get_ports -filter "direction == input" {lk0_* lk1_* mc0_* mc1_* pt_in_* scan_en test_mode}]
set core_inputs [concat $core_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set core_outputs [get_ports -filter "direction == output" {lk0_* lk1_* mc0_* mc1_* pt_out_*}]
set core_outputs [concat $core_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]]
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 5000 $core_inputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 5000 $core_outputs

# APB, interrupt and the APB scan chain
set apb_inputs [get_ports -filter "direction == input" {apb_p* scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[16]}]
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max 5000 $apb_inputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 5000 $apb_outputs

# resets
# The tester holds both resets released while it shifts. With test_mode high they would otherwise reach every
# register and, through the synchronous resets, the ready outputs, as paths that shift never uses.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}] ;# resets held released

# clock-domain crossings
# Every crossing between the two clocks is a two-flop synchronizer or data held under one, and no scan chain
# mixes the clocks, so each path is bounded by one core period and hold between the unrelated clocks is dropped.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# core to APB bound
set_max_delay 900 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# APB to core bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk] ;# unrelated clocks, no hold
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk] ;# unrelated clocks, no hold
