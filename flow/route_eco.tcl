# Timing repair on the routed database
# The routed layout is extracted and timed at both corners; slew, setup and hold are repaired with those
# parasitics, only new and resized cells are legalized, the global route follows the changed nets, and the block
# is routed again in detail from the updated guides.
source flow/settings.tcl
source flow/router.tcl
set read_views 0
set corners $flow_corners
source flow/platform.tcl
open_stage 5_2_route.odb 1

# slew and capacitance margins of the repair, in percent of the cells' limits
set eco_slew_margin 15
set eco_cap_margin 10
set block [ord::get_db_block]

set report $flow_dir/reports/5_3_eco.txt
set handle [open $report w]

# Extract the routed layout and read its parasitics for each corner.
proc extract {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
define_process_corner -ext_model_index 0 X
set spef $flow_dir/5_3_eco_routed.spef
extract $spef
report_slack "routed"

# note each instance's master, place and status, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slew and capacitance first: with the extracted wires and the 5% derate, some long nets pass the cells'
# 320 ps slew limit that the global route's estimate met. Then setup, then hold.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_setup $eco_setup_margin
repair_hold $eco_hold_margin

# Legalize new and resized cells only: every other placed cell is locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# count the instances that the repair added, resized or moved, and the nets on their pins
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
proc drop_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$changed instances added or changed, [dict size $touched] nets touched"
puts $handle "$changed instances added or changed, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_3_eco_congestion.rpt

# The detailed router routes every net that has a guide again, over its old wires as well: with only the touched
# nets' wires dropped, a trial on run D2's database stood at 1,054,562 markers at 30% of the first pass. So every
# signal and clock net loses its wires, and the router draws the whole block again from the updated guides.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    drop_wire $net
  }
}

# Route. The router can stop on a pin without an access point (DRT-1231); that net loses its wires too, and the
# router starts again, three times at most.
set drc_report $flow_dir/reports/5_3_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {route_in_detail $drc_report} result]} {
    set violations $result
    break
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $result -> pin]} {
    error "the repair's detailed route stopped: $result"
  }
  set slash [string last / $pin]
  set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
  puts "DRT-1231 at $pin: its net [[$iterm getNet] getName] is routed again"
  drop_wire [$iterm getNet]
}
set antenna_nets [check_antennas -report_file $flow_dir/reports/5_3_eco_antennas.txt]
puts "Nets with antenna violations: $antenna_nets"

# A database with router markers or antenna violations goes on, so that the sign-off run shows every miss.
if {$violations || $antenna_nets} {
  puts "WARNING: the repair's routing left $violations violations and $antenna_nets antenna nets"
}
write_db $flow_dir/5_3_eco.odb

# time the repaired layout
extract $spef
report_slack "repaired and routed"
close $handle
report_worst_paths $report
report_design_area
