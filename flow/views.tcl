# Hand-off views of one corner
source flow/settings.tcl
set read_views 0
set view_corner $::env(VIEW_CORNER)
set corners [list $view_corner]
source flow/platform.tcl
read_db $flow_dir/6_final.odb
set views_dir $flow_dir/views
file mkdir $views_dir

# Read the constraints without the ports' driving cells, which write_timing_model would count into every arc.
set source [open constraints/func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set model_sdc $flow_dir/6_views_model.sdc
set target [open $model_sdc w]
puts $target [join $lines \n]
close $target

# extract parasitics
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${top}_$view_corner.spef
read_spef $views_dir/${top}_$view_corner.spef

# Read the constraints after the parasitics, since the port budgets count from the register at the mean clock
# arrival when the SDC is read.
set ::clock_tree_built 1
read_sdc $model_sdc

# write the timing model
# The model's clock latency is the tree's alone.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner -library_name ${top}_$view_corner $views_dir/${top}_$view_corner.lib
puts "Timing model $views_dir/${top}_$view_corner.lib"

# The corner-free views are written with the typical corner.
if {$view_corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  file copy -force $flow_dir/6_final.v $views_dir/$top.v
  file copy -force constraints/func.sdc $views_dir/$top.sdc
  puts "Abstract, netlist and constraints in $views_dir"
}
