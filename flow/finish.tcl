# Fill and final database
source flow/settings.tcl
set read_views 0
set corners $flow_corners
source flow/platform.tcl
source flow/clock_tree.tcl
read_db $flow_dir/5_3_eco.odb

# fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $flow_dir/6_1_fill.odb

# Write the final database, its DEF and a netlist without taps and fill. The database and the DEF are written
# before extraction, which drops the router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

# extract and time each corner with its own parasitics
set_vt_plan
set_flow_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}
# The SDC follows the parasitics, since its port budgets count from the register at the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set report $flow_dir/reports/6_final.txt
set handle [open $report w]
foreach line [corner_slack] {
  puts $line
  puts $handle $line
}
report_port_registers $handle
close $handle
report_worst_paths $report
report_clock_skew -setup >> $report
report_design_area
