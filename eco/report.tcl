# Round report: timing before and after, changed cells, SLVT share and rerouted nets
set flow_dir $::env(FLOW_DIR)
set before $::env(ECO_BEFORE)
set after $::env(ECO_AFTER)
set rounds $::env(ECO_ROUNDS)
set touched_limit_pct 5.0
set slvt_limit_pct 25.0

# Read a figures file of eco/timing.tcl, one name and value a line
proc read_figures {file} {
  set handle [open $file]
  set figures [dict create]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $handle
  return $figures
}

# read the figures of every mode and corner
set views {func SS func FF shift SS shift FF}
foreach stage [list $before $after] {
  foreach {mode corner} $views {
    dict set figures $stage $mode $corner [read_figures $flow_dir/reports/${stage}_${mode}_$corner.fig]
  }
}

# read the changes of this round and of every round so far
proc read_changes {file} {
  # a round that changed no cell has no cell lines
  set changes [dict create names [dict create]]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set changes [lindex $line 0] [lindex $line 1]
    } elseif {[lindex $line 0] eq "cell"} {
      dict set changes names [lindex $line 2] [lindex $line 1]
    }
  }
  close $handle
  return $changes
}
set changes [read_changes $flow_dir/reports/${after}_changes.txt]
set union [dict create]
foreach round $rounds {
  dict for {name kind} [dict get [read_changes $flow_dir/reports/${round}_changes.txt] names] {
    dict set union $name $kind
  }
}
set base [read_figures $flow_dir/reports/0_base_func_SS.fig]
set base_instances [expr {[dict get $base cells] + [dict get $base macros]}]

# write the report
set report $flow_dir/reports/$after.txt
set handle [open $report w]
set period [dict get $figures $after func SS period_ps]
puts $handle "ECO round $after from $before, core clock at $period ps\n"
puts $handle [format "%-34s %12s %12s" "" $before $after]
foreach {mode corner} $views {
  foreach {name label} {setup_wns "setup WNS ps" setup_tns "setup TNS ps" setup_failing "setup failing endpoints"
      hold_wns "hold WNS ps" hold_tns "hold TNS ps" hold_failing "hold failing endpoints"} {
    if {$mode eq "shift" && [string match setup* $name]} continue
    puts $handle [format "%-34s %12s %12s" "$mode $corner $label" \
      [dict get $figures $before $mode $corner ${name}_$corner] [dict get $figures $after $mode $corner ${name}_$corner]]
  }
}
puts $handle [format "%-34s %12s %12s" "cells" [dict get $figures $before func SS cells] \
  [dict get $figures $after func SS cells]]
puts $handle [format "%-34s %12s %12s" "SLVT share %" [dict get $figures $before func SS slvt_share_pct] \
  [dict get $figures $after func SS slvt_share_pct]]

set count 0
puts $handle "\nCells changed by this round:"
foreach kind {added removed resized vt_swapped moved} {
  puts $handle [format "  %-12s %6d" $kind [dict get $changes $kind]]
  incr count [dict get $changes $kind]
}
puts $handle [format "  %-12s %6d" total $count]
set share [expr {100.0 * [dict size $union] / $base_instances}]
puts $handle [format "Cells changed by rounds %s together: %d, %.2f%% of the base's %d instances (limit %.0f%%)" \
  [join $rounds ", "] [dict size $union] $share $base_instances $touched_limit_pct]
puts $handle "Nets rerouted: [dict get $changes rerouted], router markers: [dict get $changes router_markers]"
puts $handle "Nets with antenna violations: [dict get $changes antenna_nets]"

# note what misses the revision's limits
set misses {}
foreach {mode corner} $views {
  foreach side {setup hold} {
    if {$mode eq "shift" && $side eq "setup"} continue
    set wns [dict get $figures $after $mode $corner ${side}_wns_$corner]
    if {$wns < 0} {
      lappend misses "$side $wns ps in $mode at $corner"
    }
  }
}
set slvt [dict get $figures $after func SS slvt_share_pct]
if {$slvt > $slvt_limit_pct} {
  lappend misses "SLVT share $slvt%"
}
if {[dict get $changes router_markers] || [dict get $changes antenna_nets]} {
  lappend misses "[dict get $changes router_markers] router markers, [dict get $changes antenna_nets] antenna nets"
}
if {$share > $touched_limit_pct} {
  lappend misses [format "%.2f%% of the base's instances changed" $share]
}
puts $handle "\n[expr {[llength $misses] ? "Open: [join $misses {; }]" : "No miss of the revision's limits"}]"
close $handle

set source [open $report]
puts [read $source]
close $source
