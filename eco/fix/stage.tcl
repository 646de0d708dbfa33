# Cell states and change lists of the fix revision's stages

# Every cell but the fill, with its master, place and orientation
proc cell_states {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# Write a stage's changed cells with the counts of rerouted nets, router markers and antenna nets, to the changes
# file and the stage's open report
proc write_stage_changes {before_cells eco antenna_nets file report} {
  set changes [cell_changes $before_cells [cell_states]]
  set out [open $file w]
  dict for {kind names} $changes {
    puts $out "$kind [llength $names]"
    puts $report "$kind [llength $names]"
  }
  foreach {name key} {rerouted rerouted cut_wire_nets cut disturbed_nets disturbed router_markers markers} {
    puts $out "$name [dict get $eco $key]"
    puts $report "$name [dict get $eco $key]"
  }
  puts $out "antenna_nets $antenna_nets"
  puts $report "antenna_nets $antenna_nets"
  dict for {kind names} $changes {
    foreach name [lsort $names] {
      puts $out "cell $kind $name"
    }
  }
  close $out
}
