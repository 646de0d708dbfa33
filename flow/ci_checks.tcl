# Constraint, macro and supply checks
source flow/settings.tcl
set read_views 0
source flow/platform.tcl
set mode $::env(MODE)
read_db $::env(CHECK_DB)
set failures {}
puts "Checking $::env(CHECK_DB) in mode $mode"

# Read the constraints while the log is captured, so that every timer warning they raise (an object or a
# clock that matches nothing) is caught.
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set messages [utl::teeStringEnd]
set warnings 0
foreach line [split $messages "\n"] {
  if {[regexp {(WARNING|ERROR) STA} $line]} {
    lappend failures "constraints: [string trim $line]"
    incr warnings
  }
}
puts "  constraints/$mode.sdc read with $warnings timer warnings"

# The flow leaves the scan enable free in shift. An ICG held open by it passes no rising edge in the timer, which
# would leave every gated register unclocked here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $scan_enable_port]
}

# check every endpoint constrained
set report $flow_dir/reports/ci_check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set handle [open $report]
set lines [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] {}]
close $handle
foreach line $lines {
  lappend failures "check_setup: [string trim $line]"
}
puts "  check_setup: [llength $lines] lines, see $report"

# check macros placed, fixed, on the grid, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "  macros: [expr {[llength $boxes] / 2}] checked"

# check every supply pin on its net and both grids in one piece
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  lappend failures "$open_supply supply pins on no net or on a net of the wrong kind"
}
# The database is not legalized yet, so the grid is checked alone, and cell supplies by the loop above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $flow_dir/reports/ci_power_grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}
puts "  supplies: $open_supply supply pins unconnected"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "  ci checks of mode $mode passed"
