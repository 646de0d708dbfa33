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

# The routed balance moves the leaves above port registers that stand more than the limit less this guard from the
# register mean, in ps; 5 ps keeps the 1,100 MHz revision's limit (45.5 ps) with 3.6 ps to spare.
set port_skew_routed_guard 5.0

set report $flow_dir/reports/5_3_eco.txt
set handle [open $report w]

# time the routed layout from an extraction of its own
set routed_spef $flow_dir/5_3_eco_routed.spef
extract_apart $flow_dir/5_2_route.odb $routed_spef $flow_dir/logs/5_3_eco_extract_routed.log
open_stage 5_2_route.odb 1
read_corner_spef $routed_spef
report_slack "routed"

# Feed each leaf buffer above a port register that the extracted routes leave more than the limit less
# port_skew_routed_guard from the register mean from another net of the same clock gate within tap_reach, the one
# whose arrival brings every port register below the leaf nearest the mean and within that goal (pick_tap, as the
# global route's balance does). The global route's balance may end with a few registers out after its last round:
# in run R16 one stood +47.2 ps from the mean here, against the 46.9 ps limit. Registers move with their leaf and
# keep its wiring: moved one by one onto other leaf nets, as that balance may do, 19 of them broke the clock-pin slew
# limit at TT (up to 87 ps, at most 60). The pass below routes the moved leaf inputs again with the repair's changes.
proc rebalance_routed {handle} {
  set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
  set goal [expr {$::port_skew_pct / 100.0 * $period - $::port_skew_routed_guard}]
  set offsets [clock_offsets]
  set block [ord::get_db_block]
  # the port registers below each leaf buffer, and the leaves above one out of the goal
  set below [dict create]
  set leaves [dict create]
  set out 0
  foreach pin_name [port_register_clock_pins] {
    if {![dict exists $offsets $pin_name]} continue
    set leaf [leaf_buffer [sta::sta_to_db_pin [sta::find_pin $pin_name]]]
    if {$leaf ne ""} {
      dict lappend below [$leaf getName] $pin_name
    }
    if {![out_of_goal $offsets $pin_name $goal]} continue
    incr out
    if {$leaf eq ""} {
      set line "routed balance: $pin_name is out, and no leaf buffer drives clock pins alone above it"
      puts $line
      puts $handle $line
    } else {
      dict set leaves [$leaf getName] 1
    }
  }
  set taps [tap_nets]
  set used [dict create]
  set moved 0
  foreach name [dict keys $leaves] {
    set inst [$block findInst $name]
    set pin_names [dict get $below $name]
    set pick [pick_tap $inst $offsets $pin_names $taps $goal $used]
    if {$pick eq ""} {
      set line [format "routed balance: retap %s above %d port registers: nothing fits" $name [llength $pin_names]]
    } else {
      lassign $pick target shifts worst
      dict set used [$target getName] 1
      set line [format "routed balance: retap %s above %d port registers: shift %s to %.1f ps at worst from %s" \
        $name [llength $pin_names] [join [lmap {corner shift} $shifts {format "%s %+.1f" $corner $shift}] ", "] \
        $worst [$target getName]]
      global_route -start_incremental
      set input [$inst findITerm A]
      $input disconnect
      $input connect $target
      global_route -end_incremental
      incr moved
    }
    puts $line
    puts $handle $line
  }
  set line [format "routed balance: %d port registers over %.1f ps from the mean below %d leaves, %d leaves moved" \
    $out $goal [dict size $leaves] $moved]
  puts $line
  puts $handle $line
}
# Split each leaf net of the tree builder's buffers whose clock pins the extracted routes leave over
# leaf_slew_limit: the loads farther from the buffer than the median get a copy of it at their centroid, fed from
# the same net. The global route's balance hangs single registers on nearby leaf nets, which widens them: in run R16
# five clock pins of such leaves read 60.3 to 63.0 ps at TT (sign-off's limit is 60 ps there, and 75.1 ps at SS
# went with 63.0 at TT). The stage times SS and FF only, so the limit stands at SS.
set leaf_slew_limit 60.0
proc split_slow_leaves {handle} {
  set block [ord::get_db_block]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set leaf 1
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      lappend loads $iterm
      set worst [expr {max($worst, [get_property [timing_pin $iterm] slew_max])}]
    }
    if {!$leaf || [llength $loads] < 2 || $worst <= $::leaf_slew_limit} continue
    lassign [lrange [$output getAvgXY] 1 2] x y
    set order [lsort -integer -index 1 [lmap iterm $loads {
      lassign [lrange [$iterm getAvgXY] 1 2] px py
      list $iterm [expr {abs($px - $x) + abs($py - $y)}]
    }]]
    set far [lmap pair [lrange $order [expr {[llength $order] / 2}] end] {lindex $pair 0}]
    set points [lmap iterm $far {lrange [$iterm getAvgXY] 1 2}]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$inst getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_slew_$split"]
    set leaf_net [odb::dbNet_create $block "clknet_slew_$split"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $buffer setLocation [expr {int($cx - [$master getWidth] / 2)}] [expr {int($cy - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    set line [format "leaf split: %s, %.1f ps at worst, %d of %d loads onto clkbuf_slew_%d at (%.1f, %.1f)" \
      [$inst getName] $worst [llength $far] [llength $loads] $split [expr {$cx / [$block getDbUnitsPerMicron]}] \
      [expr {$cy / [$block getDbUnitsPerMicron]}]]
    puts $line
    puts $handle $line
    incr split
  }
  set line "leaf split: $split leaf nets over $::leaf_slew_limit ps at SS"
  puts $line
  puts $handle $line
}

set before_balance [eco_snapshot]
rebalance_routed $handle
global_route -start_incremental
split_slow_leaves $handle
global_route -end_incremental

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
