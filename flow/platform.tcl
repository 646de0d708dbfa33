# Kit views, corners and parasitics
set flow_dir $::env(FLOW_DIR)
set lib_dir $::env(LIB_DIR)
set_thread_count $thread_count

# read technology and cell views, only for a netlist
if {![info exists read_views] || $read_views} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# read corners, standard cells first so that the SDC is read in ps and fF
# The kit's RVT views differ in a few arcs between corners (STA-1111). RVT serves only as the port driver.
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
if {![info exists corners]} {
  set corners $place_corners
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vt_available {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
      read_liberty -corner $corner $lib
    }
  }
  # The macros have a typical view only, which the SDC derates at every corner. Each corner reads its own
  # renamed copy, since OpenSTA keeps one library of a name.
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/${macro}_$corner.lib
  }
}

# Vt plan: LVT by default, SLVT only for setup repair, RVT only as the port driver
proc set_vt_plan {{allow_slvt 0}} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_R]
  if {!$allow_slvt} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}

# layer parasitics
# The kit gives M8 and M9 no resistance, and a clock wire is estimated on M5 rather than at the platform's
# 51 ohm/um average.
proc set_flow_rc {} {
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::pad_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
  set_wire_rc -clock -layer M5
}

# Open a stage's database with the Vt plan, the layer parasitics, the routing layers and the constraints. Once the
# tree is built, the constraints propagate the clocks and count port delays from the tree.
proc open_stage {db {tree_built 0}} {
  read_db $::flow_dir/$db
  set_vt_plan
  set_flow_rc
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc constraints/func.sdc
}

# One line a corner with the setup and hold WNS and TNS in ps
proc corner_slack {} {
  lmap corner $::corners {
    format "%s  setup WNS %7.1f  TNS %9.1f  hold WNS %7.1f  TNS %9.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]
  }
}

# Print the slack lines under a title, to the log and to the stage's open report (handle)
proc report_slack {title} {
  puts $::handle "== $title"
  foreach line [corner_slack] {
    puts $line
    puts $::handle $line
  }
}

# Append the worst setup paths at SS and hold paths at FF, the worst setup path in full and the electrical
# violators to a report.
proc report_worst_paths {report} {
  report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 -format end >> $report
  report_checks -path_delay max -scenes SS -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes FF -fields {slew capacitance fanout} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Repair setup with SLVT freed. set_vt_plan only adds to the barred cells, so SLVT is freed here and the cells
# that every stage bars are barred again.
proc repair_setup {margin} {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
}

# Repair hold in LVT with the kit's delay cells (HB*), which every stage otherwise bars as slow. The delay cells
# are barred again afterwards: left free, a later repair_design in the same session used HB1xp67 as a repeater on a
# 77 um net (run R5, 403 ps of slew at SS).
proc repair_hold {margin} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
  repair_timing -hold -hold_margin $margin -verbose
  foreach cell $::dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}

# The instance that drives a net, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The core area's corners in um: x0 y0 x1 y1
proc core_bounds {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}
}

