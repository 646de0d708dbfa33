# Extracted timing of a routed database
if {[info exists ::env(ECO_CORNERS)]} {
  set corners $::env(ECO_CORNERS)
}
source eco/setup.tcl
open_eco $::env(ECO_DB) $::env(ECO_SPEF)
puts "Timing [file tail $::env(ECO_DB)] in mode $eco_mode at $eco_period ps, corners $corners"

set figures [eco_figures]
write_figures $figures $::env(ECO_FIGURES)
dict for {name value} $figures {
  puts "  $name $value"
}

# The unit of a path's start or end: a port's interface, or the first two unit instances of a cell's name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regexp {^([a-z]+[0-9]*)} $name -> interface
    return "port $interface"
  }
  set instance [lindex [split [regsub {\$.*} [string range $name 0 [string last / $name]-1] {}] /] 0]
  set units [lsearch -all -inline -regexp [lrange [split $instance .] 0 end-1] {^u_}]
  if {[llength $units] == 0} {
    return top
  }
  join [lrange $units 0 1] .
}

# Sort the failing endpoints of a corner into classes by start and end unit.
proc path_classes {corner side handle} {
  set classes [dict create]
  foreach end [failing_ends $corner $side] {
    set slack [get_property $end slack]
    set class "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 0.0 0.0]
    }
    lassign [dict get $classes $class] count total worst
    dict set classes $class [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
  }
  puts $handle [format "%-64s %6s %9s %8s" "start unit -> end unit" ends "TNS ps" "WNS ps"]
  foreach {class entry} [lsort -stride 2 -index {1 1} -real $classes] {
    lassign $entry count total worst
    puts $handle [format "%-64s %6d %9.1f %8.1f" $class $count $total $worst]
  }
}

set report $::env(ECO_REPORT)
set handle [open $report w]
puts $handle "Timing of $::env(ECO_DB) in mode $eco_mode at $eco_period ps with $::env(ECO_SPEF)"
dict for {name value} $figures {
  puts $handle "  $name $value"
}
set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
puts $handle "\n== failing setup endpoints at $setup_corner by class"
path_classes $setup_corner max $handle
puts $handle "\n== failing hold endpoints at $hold_corner by class"
path_classes $hold_corner min $handle
close $handle

# worst paths
report_checks -path_delay max -scenes $setup_corner -group_path_count 30 -endpoint_path_count 1 -format end \
  -sort_by_slack >> $report
report_checks -path_delay min -scenes $hold_corner -group_path_count 30 -endpoint_path_count 1 -format end \
  -sort_by_slack >> $report
report_checks -path_delay max -scenes $setup_corner -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 -sort_by_slack >> $report
report_checks -path_delay min -scenes $hold_corner -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 -sort_by_slack >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Report in $report"
