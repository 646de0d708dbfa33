# Clock tree
source flow/settings.tcl
set read_views 0
set corners $flow_corners
source flow/platform.tcl
source flow/clock_tree.tcl
open_stage 3_5_place_dp.odb
estimate_parasitics -placement

# Buffer the scan enable, which case analysis hides from repair_design: the placed netlist still has one port
# buffer driving every scan flop.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $flow_dir/reports/4_1_cts.txt
set handle [open $report w]
proc note {text} {
  puts $text
  puts $::handle $text
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# find the macros' clock pins
# Each macro counts as a register on one of its clock pins only, so the others are found by their net.
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set clock_nets [[$iterm getNet] getName] 1
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [dict exists $clock_nets [$net getName]]} {
      dict lappend macro_clock_pins [$inst getName] $iterm
    }
  }
}
puts "[llength [concat {*}[dict values $macro_clock_pins]]] macro clock pins on [dict size $macro_clock_pins] macros"

# Take the macros' clock pins off the tree, since the tree builder would otherwise give them a tree of their own
# that is balanced against nothing.
dict for {name iterms} $macro_clock_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}

# Build the trees without the default double-spacing rule on their root nets. The global router charges such a
# net about 200 tracks in every gcell that it crosses, which left 1,600 of 4,900 overflows on this floorplan.
set before [lmap inst [$block getInsts] {$inst getName}]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none
set tree_buffers {}
set known [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
puts "[llength $tree_buffers] clock buffers"

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc net_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Split loads at a macro between them, or else in halves across their longer side, until each group spans at most
# the limit and holds at most a tree cluster's count.
proc cluster_loads {loads limit} {
  set points [lmap iterm $loads {pin_location $iterm}]
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  foreach box [macro_outlines] {
    lassign $box left bottom right top
    set west {}
    set east {}
    foreach iterm $loads point $points {
      if {[lindex $point 0] < ($left + $right) / 2} {
        lappend west $iterm $point
      } else {
        lappend east $iterm $point
      }
    }
    foreach {iterm point} $west {
      foreach {other other_point} $east {
        if {[macro_between $point $other_point]} {
          return [concat [cluster_loads [dict keys $west] $limit] [cluster_loads [dict keys $east] $limit]]
        }
      }
    }
  }
  if {[net_span $points] <= $limit && [llength $loads] <= $::cts_cluster_size} {
    return [list $loads]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -indices [lmap point $points {lindex $point $axis}]]
  set sorted [lmap index $order {lindex $loads $index}]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] [cluster_loads [lrange $sorted $half end] $limit]
}

proc centroid {iterms} {
  set points [lmap iterm $iterms {pin_location $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  list $x $y
}

proc place_at_centroid {inst loads} {
  lassign [centroid $loads] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Split the wide leaf nets
# The global router routes a net that reaches a clock pin as a signal net, mostly on M2 and M3. Leaf nets wider
# than 35 um then reached up to six times their estimated clock-pin slew (230 ps), while narrower ones stayed
# within 1.45 times. Every leaf net that spans more than leaf_span, or crosses a macro, gets a copy of its driver
# at the centroid of each cluster of its loads, fed from the same parent net, so the tree keeps its depth.
# The tree builder may leave a buffer over a macro, where macro_between does not count that macro; legalisation then
# moved it to the macro's far side from its loads (runs R14 and R15, 139 and 69 ps of clock-pin slew). So the check
# runs on legal locations, and again after each legalisation until no leaf net is split.
set leaf_span 30.0
set split_buffers 0
proc split_leaves {} {
  set block $::block
  set dbu $::dbu
  set split_nets 0
  foreach inst $::tree_buffers {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set loads {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set leaf 1
        }
      }
    }
    if {!$leaf} continue
    set groups [cluster_loads $loads [expr {$::leaf_span * $dbu}]]
    set location [pin_location $output]
    set crossing 0
    foreach iterm $loads {
      set crossing [expr {$crossing || [macro_between $location [pin_location $iterm]]}]
    }
    if {[llength $groups] == 1 && !$crossing &&
        [net_span [lmap iterm [concat $loads [list $output]] {pin_location $iterm}]] <= $::leaf_span * $dbu} continue
    set feed [[$inst findITerm A] getNet]
    place_at_centroid $inst [lindex $groups 0]
    foreach group [lrange $groups 1 end] {
      set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$::split_buffers"]
      set leaf_net [odb::dbNet_create $block "clknet_split_$::split_buffers"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $leaf_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      place_at_centroid $buffer $group
      lappend ::tree_buffers $buffer
      incr ::split_buffers
    }
    incr split_nets
  }
  return $split_nets
}
for {set pass 1} {$pass <= 4} {incr pass} {
  detailed_placement
  set passes $pass
  set split_nets [split_leaves]
  puts "Leaf split pass $pass: $split_nets nets over $leaf_span um or across a macro, $split_buffers driver copies in all"
  if {!$split_nets} break
}
if {$split_nets} {
  error "leaf split: $split_nets leaf nets still span over $leaf_span um or cross a macro after $passes passes"
}
estimate_parasitics -placement

# Delay each gated branch that arrives early against the free-running registers, one buffer ahead of its clock
# gate a round. The tree builder leaves them 5 to 30 ps early, which costs thousands of hold buffers.
set delay_master [[ord::get_db] findMaster $gate_delay_buffer]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set groups {}
  dict for {pin arrivals} $pins {
    dict lappend groups [clock_gate [sta::sta_to_db_pin $pin]] [sta::time_sta_ui [dict get $arrivals $macro_clock_corner]]
  }
  set free [expr {[tcl::mathop::+ {*}[dict get $groups ""]] / [llength [dict get $groups ""]]}]
  set delayed 0
  dict for {gate times} $groups {
    if {$gate eq ""} continue
    set offset [expr {$free - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$offset < $gate_delay_step / 2} continue
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "gate_delay_$added"]
    set net [odb::dbNet_create $block "gate_delay_clk_$added"]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $clock_pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    lappend tree_buffers $buffer
    incr added
    incr delayed
  }
  puts [format "Gate balance round %d: free-running mean %.1f ps at %s, %d gates delayed" $round $free \
    $macro_clock_corner $delayed]
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
}

# List the tap points: the nets that the core_clk tree reaches from its port through tree buffers alone. Nets
# behind a clock gate are left out, since the macros' clocks run free.
set tree [dict create {*}[concat {*}[lmap inst $tree_buffers {list [$inst getName] 1}]]]
set taps {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $tree [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} continue
    lappend taps [list [$output getNet] $output]
    lappend pending [$output getNet]
  }
}

# Return each tap with its arrival at the macro corner and its pin locations.
proc measure_taps {} {
  set measured {}
  foreach tap $::taps {
    lassign $tap net output
    set arrival [clock_arrival [timing_pin $output] core_clk $::macro_clock_corner]
    set points [lmap iterm [$net getITerms] {pin_location $iterm}]
    lappend measured [list $net $arrival $points]
  }
  return $measured
}

# Pick the tap whose arrival plus the macro branch's delay comes nearest the target, among the taps within reach
# on the macro's own side.
proc pick_tap {measured location delay target} {
  lassign $location x y
  set reach [expr {$::macro_clock_reach * $::dbu}]
  set best ""
  foreach near {1 0} {
    foreach tap $measured {
      lassign $tap net arrival points
      set distance inf
      foreach point $points {
        if {[macro_between $point $location]} continue
        set distance [expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      if {$near && $distance > $reach} continue
      set cost [expr {abs($arrival + $delay - $target) + 0.05 * $distance / $::dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net]
      }
    }
    if {$best ne ""} break
  }
  lindex $best 1
}

# Hang each macro on a tap through a buffer of its own, placed at the macro's clock pins so that the branch's
# delay hardly depends on the tap chosen.
set corner $macro_clock_corner
set target [expr {[mean_clock_arrival core_clk $corner] - $macro_clock_lead}]
set measured [measure_taps]
puts [format "%d tap nets, macro clock target %.1f ps at %s" [llength $taps] $target $corner]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
set index 0
dict for {name iterms} $macro_clock_pins {
  set location [pin_location [lindex $iterms 0]]
  set tap [pick_tap $measured $location 15.0 $target]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clkbuf_$index"]
  set net [odb::dbNet_create $block "macro_clk_$index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {[lindex $location 0] - [$buffer_master getWidth]}] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set macro_buffers $name $buffer
  incr index
}
global_connect

# Measure the arrivals and move a buffer to an untried tap where it misses the target, taking its branch's delay
# from the tap as measured. Each macro ends on the best tap that it tried.
set tried {}
for {set round 1} {$round <= 6} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival core_clk $corner] - $macro_clock_lead}]
  set measured [measure_taps]
  set tap_arrivals [dict create {*}[concat {*}[lmap tap $measured {list [[lindex $tap 0] getName] [lindex $tap 1]}]]]
  set moved 0
  set worst 0.0
  dict for {name buffer} $macro_buffers {
    set iterm [lindex [dict get $macro_clock_pins $name] 0]
    set input [$buffer findITerm A]
    set tap [$input getNet]
    set miss [expr {[clock_arrival [timing_pin $iterm] core_clk $corner] - $target}]
    dict set tried $name [$tap getName] $miss
    set worst [expr {max($worst, abs($miss))}]
    if {abs($miss) <= $macro_clock_tolerance} continue
    set delay [expr {$miss + $target - [dict get $tap_arrivals [$tap getName]]}]
    set untried [lmap tap $measured {
      if {[dict exists $tried $name [[lindex $tap 0] getName]]} continue
      set tap
    }]
    set new_tap [pick_tap $untried [pin_location $iterm] $delay $target]
    if {$new_tap eq ""} continue
    $input disconnect
    $input connect $new_tap
    incr moved
  }
  puts [format "Round %d: worst miss %.1f ps, %d macro clock buffers moved" $round $worst $moved]
  if {!$moved} break
}
dict for {name buffer} $macro_buffers {
  set best [lindex [lsort -real -index 1 [lmap {tap miss} [dict get $tried $name] {list $tap [expr {abs($miss)}]}]] 0 0]
  set input [$buffer findITerm A]
  if {[[$input getNet] getName] ne $best} {
    $input disconnect
    $input connect [$block findNet $best]
  }
}
detailed_placement
estimate_parasitics -placement

# reorder the scan chains along the clock leaves
source flow/scan_reorder.tcl
estimate_parasitics -placement

# read the constraints again, so that port delays count from the built tree
read_sdc constraints/func.sdc

# report the trees before repair
proc report_tree {title} {
  note "== $title"
  foreach clock {core_clk apb_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner $::corners {
      set times {}
      dict for {pin arrivals} $pins {
        lappend times [sta::time_sta_ui [dict get $arrivals $corner]]
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      note [format "%-8s %s  insertion mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps  (%d registers)" \
        $clock $corner [sta::time_sta_ui [dict get $means $corner]] $low $high [expr {$high - $low}] [llength $times]]
    }
  }
  foreach corner $::corners {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
  dict for {name iterms} $::macro_clock_pins {
    set line [format "%-48s" $name]
    foreach corner $::corners {
      set arrival [clock_arrival [timing_pin [lindex $iterms 0]] core_clk $corner]
      set mean [dict get $means $corner]
      append line [format "  %s %6.1f (%+5.1f)" $corner $arrival [expr {$arrival - $mean}]]
    }
    note $line
  }
}
report_tree "clock trees after synthesis (macro arrival against the register mean)"
report_clock_skew -setup > $flow_dir/reports/4_1_cts_skew.txt

# repair setup with SLVT allowed, then hold in LVT, and note which buffers the hold repair adds
repair_setup $setup_margin
set before [dict create {*}[concat {*}[lmap inst [$block getInsts] {list [$inst getName] 1}]]]
repair_hold $hold_margin
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    dict set hold_buffers [$inst getName] $inst
  }
}

# count the hold buffers that stand in front of a macro input
set at_macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "" || ![dict exists $hold_buffers [$driver getName]]} break
      dict set at_macros [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
set counts $flow_dir/reports/4_1_cts_hold_buffers.txt
set count_handle [open $counts w]
puts $count_handle "macro_input_hold_buffers [dict size $at_macros]"
puts $count_handle "hold_buffers [dict size $hold_buffers]"
close $count_handle
note "Hold buffers: [dict size $hold_buffers], of which [dict size $at_macros] at macro inputs"

# legalize and join new cells to the supplies
detailed_placement
check_placement -verbose
global_connect

# report timing at both corners
estimate_parasitics -placement
report_tree "clock trees after repair"
report_port_registers $handle
note "== timing after repair"
foreach line [corner_slack] {
  note $line
}
close $handle
report_worst_paths $report
report_clock_skew -setup >> $flow_dir/reports/4_1_cts_skew.txt
report_clock_skew -hold >> $flow_dir/reports/4_1_cts_skew.txt
report_design_area

write_db $flow_dir/4_1_cts.odb
