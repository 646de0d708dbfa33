# Balance the port registers' clock branches by the global route's estimates
#
# The tree builder and the clock tree stage's gate balance judge arrivals by placement estimates, which price every
# clock wire at M5's resistance along its Steiner tree. The global route prices the tree's long upper nets higher:
# in run R6 the branch from clkbuf_1_0__f_core_clk to clkbuf_split_3 went from 54 to 103 ps at SS, and the 288
# read-data registers of channel 0 behind the u_c0_gate clock gate, whose branch the tree stage had delayed by two
# buffers (delaybuf_12_core_clk and gate_delay_4), read 58 ps late against the register mean. Routed, the same
# registers read 74 ps late at sign-off (run R5), against the clocks check's 5% of the period (46.9 ps).
#
# After the global route, this step takes each port register that arrives more than the goal from the mean at
# some corner and moves its branch, in one of two ways, measuring again after each round:
#
# * Above a late register, the nearest delay buffer that the tree stage or the tree builder inserted (gate_delay_*,
#   delaybuf_*) is removed.
# * Where there is none, or its removal would leave other port registers out, or the register is early, its leaf
#   buffer is fed from another net of the same tree, behind the same clock gate and within tap_reach um, whose
#   arrival brings the leaf's registers nearest the mean. Where no such net fits, each register out of the goal may
#   move on its own to another leaf net within half that reach, or failing that to an inner net of the same clock
#   gate. A register whose net no leaf buffer drives alone (a clock gate's output, or a net that also feeds
#   buffers) is moved alone in the same way.
#
# A removal is made only when no port register below it would then arrive more than the goal ahead of the mean
# at any corner, and a leaf moves only onto a net that brings every port register below it within the goal. One
# leaf a round moves onto any net, so that no net gains much load before it is measured again. The goal leaves
# port_skew_guard ps inside the limit for the detailed route, since R5's worst port register read 15.8 ps later
# routed than by the global route's estimates. Registers that stay out are reported.

# The delay buffers that a register's clock passes, nearest first
proc delay_buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$driver findITerm A]
      if {[regexp {^(gate_delay_|delaybuf_)} [$driver getName]]} {
        lappend found $driver
      }
    } else {
      break
    }
    set net [$input getNet]
  }
  return $found
}

# Remove a buffer by the resizer, which keeps the routes and parasitics of the merged net in step. The name is
# looked up first, since remove_buffers strips every buffer when it matches nothing.
proc remove_clock_buffer {inst} {
  set name [$inst getName]
  if {[[ord::get_db_block] findInst $name] eq "NULL" || [llength [get_cells $name]] != 1} {
    error "remove_clock_buffer: no single instance $name"
  }
  remove_buffers [get_cells $name]
}

# Offsets from the mean in ps of each register clock pin: {pin_name {corner offset}}
proc clock_offsets {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set offsets {}
  dict for {pin arrivals} $pins {
    set row {}
    foreach corner $::corners {
      dict set row $corner [expr {[sta::time_sta_ui [dict get $arrivals $corner]] - \
        [sta::time_sta_ui [dict get $means $corner]]}]
    }
    dict set offsets [get_full_name $pin] $row
  }
  return $offsets
}

# The buffer that drives a register's clock pin when it drives register clock pins alone, or nothing
proc leaf_buffer {iterm} {
  set leaf [net_driver [$iterm getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    return ""
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal] && [[$load getMTerm] getName] ne "CLK"} {
      return ""
    }
  }
  return $leaf
}

# The clock delay in ps at each corner from one pin to another on the same clock path
proc clock_delays {from to} {
  set delays {}
  foreach corner $::corners {
    dict set delays $corner [expr {[clock_arrival [timing_pin $to] core_clk $corner] - \
      [clock_arrival [timing_pin $from] core_clk $corner]}]
  }
  return $delays
}

# Every net inside a tree (kind inner) or every leaf net (kind leaf) that one of the tree builder's buffers drives,
# with its clock gate, its arrival at each corner and its pin locations. Leaves move onto inner nets alone, so that
# no leaf hangs below another. Nets of delay
# buffers and of the macros' clock buffers are left out too, since a leaf there would slow a clock gate's or a
# macro's branch.
proc tap_nets {{kind inner}} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf_net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set leaf_net 1
      }
    }
    if {$leaf_net != ($kind eq "leaf")} continue
    set arrivals {}
    foreach corner $::corners {
      dict set arrivals $corner [clock_arrival [timing_pin $output] core_clk $corner]
    }
    if {[dict get $arrivals [lindex $::corners 0]] eq ""} continue
    set points [lmap iterm [$net getITerms] {
      list {*}[lrange [$iterm getAvgXY] 1 2] [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    lappend taps [list $net [clock_gate [$inst findITerm A]] $arrivals $points]
  }
  return $taps
}

# The distance in database units from a point to a tap net's nearest pin, and that pin's arrival at each corner.
# A load joined to the net near that pin sees about that arrival, wire included. A pin across a macro from the point
# is not counted: in runs R14 and R15 registers moved so onto leaf nets spanning 79 and 106 um.
proc nearest_pin {points x y} {
  set best ""
  foreach point $points {
    lassign $point px py name pin
    if {[macro_between [list $px $py] [list $x $y]]} continue
    # a removal earlier in the round may have taken the pin's cell
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  if {$best eq ""} {
    return [list inf {}]
  }
  lassign $best distance iterm
  set arrivals {}
  foreach corner $::corners {
    dict set arrivals $corner [clock_arrival [timing_pin $iterm] core_clk $corner]
  }
  list $distance $arrivals
}

# The net that brings the port registers below a clock pin nearest the mean when the pin moves onto it, among
# nets behind the same clock gate within reach um: {net shifts worst} or nothing when none fits
proc pick_net {iterm pin_names offsets nets reach goal used} {
  set current [[$iterm getNet] getName]
  set gate [clock_gate $iterm]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set arrivals {}
  foreach corner $::corners {
    dict set arrivals $corner [clock_arrival [timing_pin $iterm] core_clk $corner]
  }
  set best ""
  foreach candidate $nets {
    lassign $candidate net net_gate net_arrivals points
    if {[$net getName] eq $current || $net_gate ne $gate || [dict exists $used [$net getName]]} continue
    lassign [nearest_pin $points $x $y] distance pin_arrivals
    if {$distance > $reach * $units} continue
    set shifts {}
    foreach corner $::corners {
      dict set shifts $corner [expr {[dict get $pin_arrivals $corner] - [dict get $arrivals $corner]}]
    }
    set worst 0.0
    foreach pin_name $pin_names {
      foreach corner $::corners {
        set worst [expr {max($worst, abs([dict get $offsets $pin_name $corner] + [dict get $shifts $corner]))}]
      }
    }
    if {$worst > $goal} continue
    set cost [expr {$worst + 0.2 * $distance / $units}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $shifts $worst]
    }
  }
  lrange $best 1 end
}

# The tap that brings a leaf's port registers nearest the mean: {net shifts worst} or nothing when none fits
proc pick_tap {leaf offsets pin_names taps goal used} {
  pick_net [$leaf findITerm A] $pin_names $offsets $taps $::tap_reach $goal $used
}

# The net among nets that brings one port register nearest the mean, within half the tap reach: {net shifts worst} or
# nothing when none fits
proc pick_leaf {pin_name offsets leaves goal used} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  pick_net $iterm [list $pin_name] $offsets $leaves [expr {$::tap_reach / 2.0}] $goal $used
}

# Whether a register's clock pin is more than the goal from the mean at some corner
proc out_of_goal {offsets pin_name goal} {
  foreach corner $::corners {
    if {abs([dict get $offsets $pin_name $corner]) > $goal} {
      return 1
    }
  }
  return 0
}

# Move one register's clock pin onto the leaf net, or failing that the inner net, that brings it nearest the mean;
# returns the number of changes
proc rehang_register {handle round pin_name offsets leaves taps goal used_name moved_name} {
  upvar 1 $used_name used $moved_name moved
  set pick [pick_leaf $pin_name $offsets $leaves $goal $used]
  if {$pick eq ""} {
    # where every leaf net within reach is as late as the register's own, as below a late clock gate, an inner net
    # of the same gate; an overshoot is mended in the next round, when the register hangs on a net with buffers
    set pick [pick_leaf $pin_name $offsets $taps $goal $used]
  }
  if {$pick eq ""} {
    set line [format "round %d: rehang %s: nothing fits" $round $pin_name]
    puts $line
    puts $handle $line
    return 0
  }
  lassign $pick target shifts worst
  dict set used [$target getName] 1
  dict set moved $pin_name 1
  set line [format "round %d: rehang %s: shift %s to %.1f ps at worst from %s" $round $pin_name \
    [join [lmap {corner shift} $shifts {format "%s %+.1f" $corner $shift}] ", "] $worst [$target getName]]
  puts $line
  puts $handle $line
  global_route -start_incremental
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  $iterm disconnect
  $iterm connect $target
  global_route -end_incremental
  return 1
}

proc balance_port_registers {handle} {
  set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]
  set limit [expr {$::port_skew_pct / 100.0 * $period}]
  set goal [expr {$limit - $::port_skew_guard}]
  set port_pins [port_register_clock_pins]
  set block [ord::get_db_block]
  set changes 0
  for {set round 1} {$round <= $::port_balance_rounds} {incr round} {
    set offsets [clock_offsets]
    # the port registers below each delay buffer and each leaf, and the actions that the late ones ask for
    set below [dict create]
    set chosen [dict create]
    foreach pin_name $port_pins {
      if {![dict exists $offsets $pin_name]} continue
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
      set buffers [delay_buffers_above $iterm]
      foreach buffer $buffers {
        dict lappend below [list remove [$buffer getName]] $pin_name
      }
      set leaf [leaf_buffer $iterm]
      if {$leaf ne ""} {
        dict lappend below [list retap [$leaf getName]] $pin_name
      }
      set late 0
      set early 0
      foreach corner $::corners {
        set late [expr {$late || [dict get $offsets $pin_name $corner] > $goal}]
        set early [expr {$early || [dict get $offsets $pin_name $corner] < -$goal}]
      }
      if {!$late && !$early} continue
      if {$late && [llength $buffers]} {
        dict set chosen [list remove [[lindex $buffers 0] getName]] 1
      }
      if {$leaf ne ""} {
        dict set chosen [list retap [$leaf getName]] 1
      } elseif {!$late || ![llength $buffers]} {
        # a register on a clock gate's output or on a net that also feeds buffers moves alone
        dict set chosen [list rehang $pin_name] 1
        dict set below [list rehang $pin_name] [list $pin_name]
      }
    }
    if {![dict size $chosen]} break
    set taps [tap_nets]
    # registers move onto leaf nets first, whose nearest register pin predicts their arrival; on an inner net the
    # nearest pin is a buffer's input, and registers moved there in trial T10 came out up to 57 ps early
    set hangs [tap_nets leaf]
    set changed 0
    set moved [dict create]
    set used [dict create]
    # removals first, so that a leaf moves only where no delay buffer above it can go
    set actions [concat [lsearch -all -inline -index 0 [dict keys $chosen] remove] \
      [lsearch -all -inline -index 0 [dict keys $chosen] retap] \
      [lsearch -all -inline -index 0 [dict keys $chosen] rehang]]
    foreach action $actions {
      lassign $action kind name
      # an action nested with one taken this round waits for the next measurement
      set nested 0
      foreach pin_name [dict get $below $action] {
        set nested [expr {$nested || [dict exists $moved $pin_name]}]
      }
      if {$nested} continue
      if {$kind eq "rehang"} {
        incr changed [rehang_register $handle $round $name $offsets $hangs $taps $goal used moved]
        continue
      }
      set inst [$block findInst $name]
      set pin_names [dict get $below $action]
      if {$kind eq "remove"} {
        set shifts [dict map {corner delay} [clock_delays [$inst findITerm A] [$inst findITerm Y]] {expr {-$delay}}]
        set worst 0.0
        set earliest inf
        foreach pin_name $pin_names {
          foreach corner $::corners {
            set offset [expr {[dict get $offsets $pin_name $corner] + [dict get $shifts $corner]}]
            set worst [expr {max($worst, abs($offset))}]
            set earliest [expr {min($earliest, $offset)}]
          }
        }
        set fits [expr {$earliest >= -$goal}]
        set target ""
      } else {
        set pick [pick_tap $inst $offsets $pin_names $taps $goal $used]
        set fits [expr {$pick ne ""}]
        if {$fits} {
          lassign $pick target shifts worst
          dict set used [$target getName] 1
        }
      }
      set line [format "round %d: %s %s (%s) above %d port registers: %s" $round $kind $name \
        [[$inst getMaster] getName] [llength $pin_names] [expr {!$fits ? "nothing fits" : [format \
        "shift %s to %.1f ps at worst%s" [join [lmap {corner shift} $shifts {format "%s %+.1f" $corner $shift}] ", "] \
        $worst [expr {$target eq "" ? "" : " from [$target getName]"}]]}]]
      puts $line
      puts $handle $line
      if {!$fits && $kind eq "retap"} {
        # a leaf that cannot move keeps its registers, but each one out of the goal may move to a nearby leaf net
        foreach pin_name $pin_names {
          if {[dict exists $moved $pin_name] || ![out_of_goal $offsets $pin_name $goal]} continue
          incr changed [rehang_register $handle $round $pin_name $offsets $hangs $taps $goal used moved]
        }
      }
      if {!$fits} continue
      foreach pin_name $pin_names {
        dict set moved $pin_name 1
      }
      if {$kind eq "remove"} {
        remove_clock_buffer $inst
      } else {
        global_route -start_incremental
        set input [$inst findITerm A]
        $input disconnect
        $input connect $target
        global_route -end_incremental
      }
      incr changed
    }
    incr changes $changed
    # estimate from the placement first, which clears the estimator's record of the edited nets (EST-0104)
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    set line [format "round %d: %d changes" $round $changed]
    puts $line
    puts $handle $line
    if {!$changed} break
  }
  return $changes
}
