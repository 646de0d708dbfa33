# Timing ECO round

# Settings of every round. A round file sets round_input and round_output, and any of the values below that it
# needs otherwise, before it sources this file.

# Pull the cells of the paths under round_pull_slack ps onto their loads where a hop is longer than
# round_pull_hop um. On R3's database the mux between the spare and the pick of controller 0 stands about 100 um
# west of its output registers, so the controller ready crosses the block twice. Paths that still pass are left
# alone. A first trial that pulled every path under 25 ps moved 381 cells, including the mux of controller 1, and
# read -230 ps once routed, where the repair session's estimate had read +6 ps.
if {![info exists round_pull_slack]} {set round_pull_slack 0.0}
if {![info exists round_pull_hop]} {set round_pull_hop 15}

# slew and capacitance margins in percent of the cells' limits, as in the base's routed repair
if {![info exists round_slew_margin]} {set round_slew_margin 15}
if {![info exists round_cap_margin]} {set round_cap_margin 10}

# Setup moves run in this order, one repair_timing call for each entry. Buffer removal is left out: it merges the
# global routes of the two nets at the buffer's pin, and the routes of a pulled buffer no longer reach it
# (GRT-0703).
if {![info exists round_setup_moves]} {set round_setup_moves {vt_swap,sizeup,swap,buffer}}
if {![info exists round_setup_margin]} {set round_setup_margin 5.0}
if {![info exists round_hold_margin]} {set round_hold_margin 3.0}

# the mode whose constraints the round repairs
if {![info exists round_mode]} {set round_mode func}
set ::env(ECO_MODE) $round_mode

source eco/setup.tcl
source flow/router.tcl
source flow/eco_route.tcl
source eco/changes.tcl
set block [ord::get_db_block]
file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/${round_output}_repair.txt w]
puts "Round $round_output from $round_input at $eco_period ps"
open_eco $flow_dir/$round_input.odb $flow_dir/$round_input.spef 1
report_slack "before the round, $round_input"

# note every cell but the fill
proc cell_states {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  return $cells
}

# A pin's place in database units
proc pin_place {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list $x $y
}

# Place a cell's centre on a point. The legalizer puts it on a free site afterwards. A move alone does not mark
# the cell's nets for a new parasitic estimate, so each of its signal nets is estimated again here.
proc place_centre {inst pin x y} {
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin]]] {
    if {![[sta::sta_to_db_net $net] isSpecial]} {
      est::estimate_parasitic_net $net
    }
  }
}

# A cell that a move may take: placed combinational logic, no clock, tie or port cell
proc movable {inst} {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  if {[regexp {^(TIE|ICG)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# The cells that a load pin leads into, one load after another, and the load pin where that chain ends
proc load_chain {pin} {
  set chain {}
  while {[llength $chain] < 8} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![movable $inst]} break
    set out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    if {[llength $out] != 1} break
    set loads [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"]
    if {[llength $loads] != 1} break
    lappend chain [list $inst $out]
    set pin [lindex $loads 0]
  }
  list $chain $pin
}

# Pull the cells of the critical paths onto their loads. Each path with less slack than the given figure is walked
# back from its endpoint, and a combinational cell with a single load farther than min_hop um goes next to that
# load. The wire that the cell drove then lies on its inputs, and by the triangle inequality no path through the
# cell gets longer. A walk stops at a driver of several loads. Each such driver's other loads follow along their
# own chains of single loads, so that its net stays one group, and the driver then goes to the median of its loads
# and its own inputs' drivers. In a trial on R3's database, pulling only the critical bits of a mux left their
# select buffer (78 loads) with loads on both sides of the block, and its routed net took 270 ps.
proc pull_critical_paths {corner slack min_hop} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hop [expr {$min_hop * $dbu}]
  set moved [dict create]
  set hubs [dict create]
  set ends [sta::find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack]
  foreach end $ends {
    set load ""
    foreach pin [[$end path] pins] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} break
      if {[$db_pin isInputSignal]} {
        set load $pin
        continue
      }
      if {$load eq ""} break
      set inst [$db_pin getInst]
      if {![movable $inst]} break
      set net [$db_pin getNet]
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $loads] > 1} {
        dict set hubs [$inst getName] [list $inst $pin]
        break
      }
      lassign [pin_place $load] x y
      lassign [pin_place $pin] x0 y0
      if {![dict exists $moved [$inst getName]] && abs($x - $x0) + abs($y - $y0) > $hop} {
        place_centre $inst $pin $x $y
        dict set moved [$inst getName] 1
      }
    }
  }

  # pull the other loads of each driver of several loads along their chains
  set followers 0
  dict for {name hub} $hubs {
    lassign $hub inst pin
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lassign [load_chain $load] chain end
      if {![llength $chain]} continue
      lassign [lindex $chain 0] first first_pin
      if {[dict exists $moved [$first getName]]} continue
      lassign [pin_place $end] x y
      lassign [pin_place $first_pin] x0 y0
      if {abs($x - $x0) + abs($y - $y0) <= $hop} continue
      foreach link $chain {
        lassign $link cell cell_pin
        lassign [pin_place $cell_pin] x1 y1
        if {![dict exists $moved [$cell getName]] && abs($x - $x1) + abs($y - $y1) > $hop} {
          place_centre $cell $cell_pin $x $y
          dict set moved [$cell getName] 1
          incr followers
        }
      }
    }
  }

  # move each driver of several loads to the median of its pins' partners
  set medians 0
  dict for {name hub} $hubs {
    lassign $hub inst pin
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] < 2} continue
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set box [$inst getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $x0) + abs($y - $y0) > $hop} {
      place_centre $inst $pin $x $y
      incr medians
    }
  }
  sta::delays_invalid
  puts "Pulled [dict size $moved] cells onto their loads ($followers following their drivers' other loads) and\
    moved $medians drivers of several loads to their median"
  expr {[dict size $moved] + $medians}
}

# note the cells and nets and start the incremental global route
set before_cells [cell_states]
set before [eco_snapshot]
global_route -start_incremental

# move the cells of the critical paths
if {$round_pull_hop ne ""} {
  set pulled [pull_critical_paths SS $round_pull_slack $round_pull_hop]
  puts $handle "cells moved on the critical paths: $pulled"
  report_slack "critical paths pulled together"
}

# repair slew and capacitance
if {$round_slew_margin ne ""} {
  repair_design -slew_margin $round_slew_margin -cap_margin $round_cap_margin
  report_slack "slew repaired"
}

# Repair setup by Vt swap and resizing, then by buffers. SLVT is freed for these moves alone, and the cells that
# every stage bars stay barred.
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
foreach cell $dont_use_cells {
  set_dont_use [get_lib_cells */$cell]
}
foreach moves $round_setup_moves {
  puts "Setup repair with $moves"
  repair_timing -setup -setup_margin $round_setup_margin -sequence $moves -repair_tns 100 -verbose
  report_slack "setup repaired with $moves"
}

# repair hold
repair_hold $round_hold_margin
report_slack "hold repaired"

# legalize the changed cells and route their nets again over the untouched wiring
set eco [route_eco_changes $before $flow_dir/reports/${round_output}_rerouted.txt \
  $flow_dir/reports/${round_output}_drc.rpt]
set antenna_nets [check_antennas -report_file $flow_dir/reports/${round_output}_antennas.txt]
puts "Nets with antenna violations: $antenna_nets"
write_db $flow_dir/$round_output.odb

# list the changed cells, with the counts of rerouted nets and markers
set changes [cell_changes $before_cells [cell_states]]
set out [open $flow_dir/reports/${round_output}_changes.txt w]
dict for {kind names} $changes {
  puts $out "$kind [llength $names]"
  puts $handle "$kind [llength $names]"
}
foreach {name key} {rerouted rerouted cut_wire_nets cut disturbed_nets disturbed router_markers markers} {
  puts $out "$name [dict get $eco $key]"
  puts $handle "$name [dict get $eco $key]"
}
puts $out "antenna_nets $antenna_nets"
puts $handle "antenna_nets $antenna_nets"
dict for {kind names} $changes {
  foreach name [lsort $names] {
    puts $out "cell $kind $name"
  }
}
close $out
close $handle
puts "Round $round_output written: [dict get $eco rerouted] nets rerouted, [dict get $eco markers] router markers"
