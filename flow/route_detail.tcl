# Detailed route
source flow/settings.tcl
source flow/router.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $thread_count
read_db $flow_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
set violations [route_in_detail $flow_dir/reports/5_2_route_drc.rpt]

# check antennas
set antenna_report $flow_dir/reports/5_2_route_antennas.txt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "Nets with antenna violations: $antenna_nets"
report_design_area

# A database with router markers or antenna violations still goes on to GDS, so that the whole sign-off run shows
# every miss; the counts stand in the log and in the sign-off's routing check.
if {$violations || $antenna_nets} {
  puts "WARNING: detailed route left $violations violations and $antenna_nets antenna nets"
}
write_db $flow_dir/5_2_route.odb
