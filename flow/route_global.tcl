# Global route
source flow/settings.tcl
set read_views 0
set corners $flow_corners
source flow/platform.tcl
read_db $flow_dir/4_1_cts.odb
set_vt_plan
set_flow_rc
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set report $flow_dir/reports/5_1_grt.txt
set handle [open $report w]
proc report_slack {title} {
  puts $::handle "== $title"
  foreach corner $::corners {
    set line [format "%s  setup WNS %7.1f  TNS %9.1f  hold WNS %7.1f  TNS %9.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    puts $line
    puts $::handle $line
  }
}

# Route. A global route that leaves overflow stops here with an error.
global_route -congestion_report_file $flow_dir/reports/5_1_grt_congestion.rpt \
  -congestion_iterations $grt_congestion_iterations -verbose
estimate_parasitics -global_routing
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

# repair slew and capacitance, then legalize and route the changed nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_grt_congestion_design.rpt

# repair setup with SLVT freed
# set_vt_plan only adds to the barred cells, so SLVT is freed here and the cells that every stage bars are
# barred again.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# repair hold in LVT and with the delay cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -verbose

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
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes SS -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_db $flow_dir/5_1_grt.odb
