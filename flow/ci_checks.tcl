# Constraint, macro and supply checks
source flow/settings.tcl
set read_views 0
source flow/platform.tcl
set mode $::env(MODE)
read_db $flow_dir/5_place_global.odb
set_vt_plan
set failures {}

# Read the constraints between two markers, so that any timer warning they raise can be found in the log.
utl::info FLW 1 "constraints of mode $mode begin"
read_sdc constraints/$mode.sdc
utl::info FLW 2 "constraints of mode $mode end"

# Every endpoint constrained. Scan inputs are open until the chains are stitched after this stage.
set report $flow_dir/reports/ci_check_setup_$mode.txt
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks > $report
check_setup -verbose -unconstrained_endpoints > $report.unconstrained
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend failures "check_setup reports problems, see $report"
}
set handle [open $report.unconstrained]
set open_scan 0
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match Warning:* $line]} continue
  if {[string match */SI $line]} {
    incr open_scan
  } else {
    lappend failures "unconstrained endpoint $line"
  }
}
close $handle
puts "check_setup: $open_scan scan inputs still open, [llength $failures] problems"

# macros placed, fixed, on the grid, inside the core and apart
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
puts "macros: [expr {[llength $boxes] / 2}] checked"

# every supply pin on its net, and both grids in one piece
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
if {$open_supply} {
  lappend failures "$open_supply supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $flow_dir/reports/ci_power_grid_$net.txt} message]} {
    lappend failures "power grid $net: $message"
  }
}
puts "supplies: $open_supply supply pins unconnected"

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci checks of mode $mode passed"
