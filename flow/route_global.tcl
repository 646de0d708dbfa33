# Global route
source flow/settings.tcl
set read_views 0
set corners $flow_corners
source flow/platform.tcl
source flow/clock_tree.tcl
source flow/clock_balance.tcl
open_stage 4_1_cts.odb 1
estimate_parasitics -placement

set report $flow_dir/reports/5_1_grt.txt
set handle [open $report w]

# Route. A global route that leaves overflow stops here with an error.
global_route -congestion_report_file $flow_dir/reports/5_1_grt_congestion.rpt \
  -congestion_iterations $grt_congestion_iterations -verbose
estimate_parasitics -global_routing
# read the SDC again, so that the port budgets count from the mean clock arrival by the routed estimates
read_sdc constraints/func.sdc
report_slack "after global route"

# report the tree with the routed parasitics
foreach clock {core_clk apb_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner $corners {
    set times [lmap {pin arrivals} $pins {sta::time_sta_ui [dict get $arrivals $corner]}]
    set line [format "%-8s %s  insertion mean %6.1f  min %6.1f  max %6.1f ps" $clock $corner \
      [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    puts $line
    puts $handle $line
  }
}
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 > $flow_dir/reports/5_1_grt_paths.txt
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> $flow_dir/reports/5_1_grt_paths.txt

# balance the port registers' branches by the routed estimates, then read the SDC again for the new mean
report_port_registers $handle
puts $handle "== clock balance of the port registers"
balance_port_registers $handle
read_sdc constraints/func.sdc
report_port_registers $handle

# repair slew and capacitance, then legalize and route the changed nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_grt_congestion_design.rpt

# repair setup with SLVT freed, then hold in LVT with the delay cells
estimate_parasitics -global_routing
repair_setup $setup_margin
repair_hold $hold_margin

# legalize, join new cells to the supplies and route the changed nets
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_grt_congestion_timing.rpt

# repair antennas
repair_antennas
check_antennas -report_file $flow_dir/reports/5_1_grt_antennas.txt

# report timing at both corners
estimate_parasitics -global_routing
report_slack "after repair"
close $handle
report_worst_paths $report
report_design_area

write_db $flow_dir/5_1_grt.odb
