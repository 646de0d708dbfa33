# Timing repair on the routed database
source flow/settings.tcl
source flow/router.tcl
source flow/eco_route.tcl
set read_views 0
set corners $flow_corners
source flow/platform.tcl
source flow/clock_tree.tcl
source flow/clock_balance.tcl

# slew and capacitance margins of the repair, in percent of the cells' limits
set eco_slew_margin 15
set eco_cap_margin 10
set eco_slew_buffer BUFx4_ASAP7_75t_L

# The routed balance moves each port register that stands more than the limit less this guard from the register
# mean, in ps; 5 ps keeps the 1,100 MHz revision's limit (45.5 ps) with 3.6 ps to spare.
set port_skew_routed_guard 5.0

set report $flow_dir/reports/5_3_eco.txt
set handle [open $report w]

# time the routed layout from an extraction of its own
set routed_spef $flow_dir/5_3_eco_routed.spef
extract_apart $flow_dir/5_2_route.odb $routed_spef $flow_dir/logs/5_3_eco_extract_routed.log
open_stage 5_2_route.odb 1
read_corner_spef $routed_spef
report_slack "routed"

# Move each port register that the extracted routes leave more than the limit less port_skew_routed_guard from the
# register mean onto a nearby leaf net of the same clock gate that brings it within that goal, or failing that an
# inner net (rehang_register, as the global route's balance does). The global route's balance may end with a few
# registers out after its last round: in run R16 one stood +47.2 ps from the mean here, against the 46.9 ps limit.
# The pass below routes the moved clock pins again with the repair's changes.
proc rebalance_routed {handle} {
  set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
  set goal [expr {$::port_skew_pct / 100.0 * $period - $::port_skew_routed_guard}]
  set offsets [clock_offsets]
  set hangs [tap_nets leaf]
  set taps [tap_nets]
  set used [dict create]
  set moved [dict create]
  set out 0
  set changed 0
  foreach pin_name [port_register_clock_pins] {
    if {![dict exists $offsets $pin_name] || ![out_of_goal $offsets $pin_name $goal]} continue
    incr out
    incr changed [rehang_register $handle 1 $pin_name $offsets $hangs $taps $goal used moved]
  }
  set line [format "routed balance: %d port registers over %.1f ps from the mean, %d moved" $out $goal $changed]
  puts $line
  puts $handle $line
}
set before_balance [eco_snapshot]
rebalance_routed $handle

# Buffer the loads that still break the slew limit, less the margin, by the extracted parasitics. repair_design
# sizes its buffering from a Steiner estimate of each wire, so it passes nets whose routes detour around the
# macros (three times the estimate on some flop outputs), and it cannot resize the scan flops. Each buffer is
# placed beside the driver and takes the loads over the margin, or every load when only the driver is over.
proc buffer_slew_misses {margin buffer} {
  set over {}
  foreach corner $::corners {
    # The report holds only the worst pins, so it grows until its last pin is under the margin.
    for {set count 1000} {1} {set count [expr {$count * 2}]} {
      sta::redirect_string_begin
      report_check_types -max_slew -scenes $corner -max_count $count
      set rows [lmap line [split [sta::redirect_string_end] \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} [string trim $line] -> name limit slew]} continue
        list $name [expr {$limit * (1 - $margin / 100.0)}] $slew
      }]
      lassign [lindex $rows end] name limit slew
      if {[llength $rows] < $count || $slew <= $limit} break
    }
    foreach row $rows {
      lassign $row name limit slew
      if {$slew > $limit} {
        dict set over $name 1
      }
    }
  }

  # group the pins by net and leave clocks, supplies and port drivers alone
  set nets {}
  foreach name [dict keys $over] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend nets $net $pin
    }
  }
  set inserted 0
  dict for {net pins} $nets {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set loads [lmap pin $pins {
      if {[get_property $pin direction] ne "input"} continue
      set pin
    }]
    if {$loads eq {}} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name slew_eco
    incr inserted
  }
  puts "Inserted $inserted buffers on nets over the slew limit less $margin%"
  return $inserted
}

# Repair and route again, a second time when the rerouted wires leave a miss. The repair sees the new nets by
# their global routes, and in a trial on R1's database their detailed routes cost 30 ps of setup and 11 ps of hold.
set eco_passes 2
set total_rerouted 0
for {set pass 1} {1} {incr pass} {
  # repair slew and capacitance, then setup, then hold
  set before [expr {$pass == 1 ? $before_balance : [eco_snapshot]}]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set slew_buffers [buffer_slew_misses $eco_slew_margin $eco_slew_buffer]
  repair_setup $eco_setup_margin
  repair_hold $eco_hold_margin

  # legalize the changed cells and route their nets again over the untouched wiring
  set suffix [expr {$pass == 1 ? "" : "_pass$pass"}]
  set eco [route_eco_changes $before $flow_dir/reports/5_3_eco_rerouted$suffix.txt \
    $flow_dir/reports/5_3_eco_drc$suffix.rpt]
  set violations [dict get $eco markers]
  incr total_rerouted [dict get $eco rerouted]
  puts $handle "pass $pass: [dict get $eco changed] instances added, resized or moved ($slew_buffers slew buffers),\
    [dict get $eco swapped] swapped to another Vt, [dict get $eco rerouted] nets routed again\
    ([dict get $eco cut] for a cut wire on a pin), [dict get $eco disturbed] untouched nets changed by the router"
  set antenna_nets [check_antennas -report_file $flow_dir/reports/5_3_eco_antennas.txt]
  puts "Nets with antenna violations: $antenna_nets"
  puts $handle "pass $pass: router violations: $violations, nets with antenna violations: $antenna_nets"
  write_db $flow_dir/5_3_eco.odb

  # time the repaired layout from an extraction of its own
  set spef $flow_dir/5_3_eco.spef
  extract_apart $flow_dir/5_3_eco.odb $spef $flow_dir/logs/5_3_eco_extract$suffix.log
  read_corner_spef $spef
  report_slack "repaired and routed, pass $pass"
  set met 1
  foreach corner $corners {
    if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
      set met 0
    }
  }
  if {$met || $pass >= $eco_passes || $violations || $antenna_nets} break
}
puts $handle "$total_rerouted nets routed again in $pass passes"

# A database with router markers or antenna violations goes on, so that the sign-off run shows every miss.
if {$violations || $antenna_nets} {
  puts "WARNING: the repair's routing left $violations violations and $antenna_nets antenna nets"
}
close $handle
report_worst_paths $report
report_design_area
