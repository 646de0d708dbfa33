# Clock tree measurements shared by the clock tree, global route and finishing stages, and a report of the clock
# arrivals of the registers on port paths against the core_clk register mean. The report finds which branches of
# the tree leave port registers early or late. It judges nothing; the sign-off's clocks check does.
#
# Standalone: STAGE_DB=<db in the flow folder> PARASITICS=placement|global|<spef file> [REPORT=file]
#   openroad -exit flow/clock_tree.tcl

# The timing pin of a database pin
proc timing_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the clock arrival at a pin in ps at one corner, midway between early and late.
proc clock_arrival {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Return the clock gate that a register's clock passes, or nothing for a free-running register.
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The macros' outlines with their halos, in database units, read once
proc macro_outlines {} {
  if {![info exists ::macro_boxes]} {
    set block [ord::get_db_block]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  return $::macro_boxes
}

# Return 1 when both L-shaped routes between two points (database units) run across a macro in x. The macros block
# M1 to M4, and the global router sent clock nets that cross the macro column around it, one of them up to the top
# of the core. A macro that holds one of the points, as a macro clock pin does, is not counted.
proc macro_between {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach y [list $y0 $y1] {
    set clear 1
    foreach box [macro_outlines] {
      lassign $box left bottom right top
      if {($x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top) ||
          ($x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top)} continue
      if {$y > $bottom && $y < $top && max($x0, $x1) > $left && min($x0, $x1) < $right} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return 0
    }
  }
  return 1
}

# Registers whose data pin an input reaches or whose output reaches an output, clocks and the reset aside
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] in {core_rst_n apb_rst_n}} continue
    lappend inputs $port
  }
  set found [dict create]
  foreach cell [sta::get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  foreach cell [sta::get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set found [get_full_name $cell] 1
  }
  set pins {}
  foreach name [dict keys $found] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin]} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return $pins
}

# The clock net's driver of a register clock pin, and that driver's clock input net
proc leaf_of {pin_name} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    return [list [$net getName] "" ""]
  }
  set input [$driver findITerm A]
  set feed [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [[$input getNet] getName]}]
  list [$net getName] [$driver getName] $feed
}

proc report_port_registers {handle {limit_pct 5.0} {worst 12}} {
  set limit [expr {$limit_pct / 100.0 * [sta::time_sta_ui [[sta::find_clock core_clk] period]]}]
  lassign [::clock_arrival::measure core_clk] name pins means
  set port_pins [port_register_clock_pins]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set line [format "== port registers against the core_clk register mean (%d of %d registers, limit %.1f ps)" \
    [llength $port_pins] [dict size $pins] $limit]
  puts $line
  puts $handle $line
  foreach corner $::corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set offsets {}
    set leaves [dict create]
    foreach pin_name $port_pins {
      set pin [sta::find_pin $pin_name]
      if {![dict exists $pins $pin]} continue
      set offset [expr {[sta::time_sta_ui [dict get $pins $pin $corner]] - $mean}]
      lappend offsets [list $pin_name $offset]
      if {abs($offset) > $limit} {
        lassign [leaf_of $pin_name] net driver feed
        dict lappend leaves "$driver ($net) from $feed" $offset
      }
    }
    set early 0
    set late 0
    foreach item $offsets {
      if {[lindex $item 1] > $limit} { incr late }
      if {[lindex $item 1] < -$limit} { incr early }
    }
    set low [tcl::mathfunc::min {*}[lmap item $offsets {lindex $item 1}]]
    set high [tcl::mathfunc::max {*}[lmap item $offsets {lindex $item 1}]]
    set line [format "%s  mean %6.1f  port registers from %+6.1f to %+6.1f ps, %d late and %d early over %.1f ps" \
      $corner $mean $low $high $late $early $limit]
    puts $line
    puts $handle $line
    foreach item [lrange [lsort -real -decreasing -index 1 [lmap item $offsets {list [lindex $item 0] \
        [expr {abs([lindex $item 1])}] [lindex $item 1]}]] 0 [expr {$worst - 1}]] {
      lassign $item pin_name magnitude offset
      set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
      lassign [$iterm getAvgXY] found x y
      lassign [leaf_of $pin_name] net driver feed
      set line [format "    %+6.1f  %-48s at (%6.1f, %6.1f)  leaf %s" $offset $pin_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $driver]
      puts $line
      puts $handle $line
    }
    if {[dict size $leaves]} {
      puts $handle "    leaves with registers over the limit (driver, net, feed: count, mean offset)"
      dict for {key values} $leaves {
        set line [format "      %-70s %3d  %+6.1f" $key [llength $values] \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        puts $handle $line
      }
    }
  }
}

if {[info exists ::env(STAGE_DB)] && ![info exists ::clock_tree_sourced]} {
  set ::clock_tree_sourced 1
  source flow/settings.tcl
  set read_views 0
  set corners $flow_corners
  source flow/platform.tcl
  open_stage $::env(STAGE_DB) 1
  set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global"} {
    global_route -congestion_iterations $grt_congestion_iterations
    estimate_parasitics -global_routing
  } else {
    foreach corner $corners {
      read_spef -corner $corner $parasitics
    }
  }
  read_sdc constraints/func.sdc
  set out [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/stdout"}]
  set handle [open $out w]
  report_port_registers $handle
  close $handle
}
