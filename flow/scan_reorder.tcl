# Scan chain reordering on the built clock tree
# Each chain keeps its flops, ports and length. Within it, flops that share a clock leaf net follow each other, so
# that a scan hop between two tree branches, which needs hold buffers for the skew between them, becomes rare.

set block [ord::get_db_block]

proc reorder_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Buffers and the delay cells that hold repair adds
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

# Return the scan input pins and scan output ports that a net reaches through buffers.
proc scan_reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} {
      lappend found $iterm
    } elseif {$pin eq "A" && [is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_reach [$output getNet]]
      }
    }
  }
  return $found
}

# Follow one chain from its scan input port to its scan output port.
proc trace_chain {index} {
  set net [[$::block findBTerm "$::scan_in_port\[$index\]"] getNet]
  set chain {}
  while 1 {
    set reach [scan_reach $net]
    if {[llength $reach] != 1} {
      error "chain $index: [llength $reach] scan loads after [llength $chain] flops"
    }
    set next [lindex $reach 0]
    if {[string match *dbBTerm* $next]} {
      if {[$next getName] ne "$::scan_out_port\[$index\]"} {
        error "chain $index ends at [$next getName]"
      }
      return $chain
    }
    set inst [$next getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Order a chain's flops by clock leaf net, nearest group and nearest flop first, from its first flop.
proc leaf_order {chain} {
  set groups [dict create]
  foreach inst $chain {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set position [reorder_location [lindex $chain 0]]
  set order {}
  while {[dict size $groups]} {
    set best ""
    set best_distance inf
    dict for {leaf members} $groups {
      foreach inst $members {
        set distance [reorder_distance $position [reorder_location $inst]]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $leaf
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set pick 0
      set pick_distance inf
      for {set index 0} {$index < [llength $members]} {incr index} {
        set distance [reorder_distance $position [reorder_location [lindex $members $index]]]
        if {$distance < $pick_distance} {
          set pick_distance $distance
          set pick $index
        }
      }
      set inst [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order $inst
      set position [reorder_location $inst]
    }
  }
  return $order
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# Remove buffers left driving nothing, back along their inputs.
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![is_buffer $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Connect a chain in a new order between its ports.
proc restitch {index old new} {
  set head_net [[[lindex $old 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $new {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous $head_net
  foreach inst $new {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # move the scan output's port buffer to the new last flop
  set port_net [[$::block findBTerm "$::scan_out_port\[$index\]"] getNet]
  set port_buffer [net_driver $port_net]
  if {$port_buffer eq "" || ![is_buffer $port_buffer]} {
    error "chain $index: no port buffer at its scan output"
  }
  set input [$port_buffer findITerm A]
  set old_tail [$input getNet]
  $input disconnect
  $input connect $previous
  lappend old_nets $old_tail
  foreach net [lsort -unique $old_nets] {
    if {$net ne $head_net} {
      remove_dead_buffers $net
    }
  }
}

# Registers at the block's functional ports, the scan ports aside
proc functional_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name in {core_rst_n apb_rst_n} || [string match "$::scan_in_port\\\[*" $name]} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match "$::scan_out_port\\\[*" [get_name $port]]} {
      lappend outputs $port
    }
  }
  set found [dict create]
  foreach cell [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [sta::get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  return $found
}

# The timing engine's name of an instance, which has no escapes before brackets
proc sta_name {inst} {
  string map {\\ ""} [$inst getName]
}

# The chain's last flop: the stitched one if it is a port register, else the port register of the chain nearest
# to it. The scan output then adds no register to the port registers' clock balance, which cannot move one behind a
# clock gate. A synchronizer's first stage never ends a chain.
proc chain_tail {chain} {
  set old_tail [lindex $chain end]
  if {[dict exists $::port_registers [sta_name $old_tail]]} {
    return $old_tail
  }
  set tail $old_tail
  set tail_distance inf
  set position [reorder_location $old_tail]
  foreach inst [lrange $chain 1 end] {
    set name [$inst getName]
    if {![dict exists $::port_registers [sta_name $inst]] || [string match $::scan_first_stage_pattern $name]} continue
    set distance [reorder_distance $position [reorder_location $inst]]
    if {$distance < $tail_distance} {
      set tail_distance $distance
      set tail $inst
    }
  }
  return $tail
}

set port_registers [functional_port_registers]
set reorder_before 0
set reorder_after 0
for {set index 0} {$index < $scan_chains_core + $scan_chains_apb} {incr index} {
  set old [trace_chain $index]
  set tail [chain_tail $old]
  set new [concat [leaf_order [lsearch -all -inline -not -exact $old $tail]] [list $tail]]

  restitch $index $old $new
  set check [trace_chain $index]
  if {[llength $check] != [llength $old]} {
    error "chain $index: [llength $check] flops after reordering, [llength $old] before"
  }
  set before [leaf_changes $old]
  set after [leaf_changes $check]
  incr reorder_before $before
  incr reorder_after $after
  puts [format "chain %2d  %4d flops  clock leaf changes %4d -> %4d, last %s" $index [llength $check] $before $after \
    [[lindex $check end] getName]]
}
puts "scan hops between clock leaf nets: $reorder_before before reordering, $reorder_after after"
