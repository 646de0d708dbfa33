# Global placement
source flow/settings.tcl
set read_views 0
source flow/platform.tcl
open_stage 3_1_scan_swap.odb

# Buffer every port before placement, so that the placer spreads the buffers at the crowded edges. buffer_ports
# skips inputs under case analysis, so the test pins are freed for it.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# place timing- and routability-driven
global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# join new buffers to the supplies
global_connect

# report
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $flow_dir/3_3_place_gp.odb
