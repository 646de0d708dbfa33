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
