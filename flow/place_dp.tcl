# Detailed placement
source flow/settings.tcl
set read_views 0
source flow/platform.tcl
open_stage 3_4_scan_stitch.odb
estimate_parasitics -placement

# Drop the density limits in the pin channels, which served the global placer only. The legalizer would take
# them as full blockages.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Put the gates behind the controllers' late ready inputs beside their output registers (flow/port_cones.tcl)
source flow/port_cones.tcl
pull_port_cones {mc0_req_ready mc1_req_ready} 2
foreach port {mc0_req_ready mc1_req_ready} {
  buffer_port_cone $port 16 BUFx6f_ASAP7_75t_L
}

# repair slew, capacitance and fanout, then legalize
repair_design
detailed_placement

# repair setup in LVT, so that the placed timing shows what the RTL leaves
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# join new buffers to the supplies
global_connect

# timing at the slow corner with derates
estimate_parasitics -placement
set report $flow_dir/reports/3_5_place_dp_timing.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# cell and Vt count
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Placed cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $flow_dir/3_5_place_dp.odb
