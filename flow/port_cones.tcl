# Gates behind late port selects

# A register or a macro ends the cone. The kit's sequential cells are the flip-flops, scan flip-flops, latches and
# clock gates.
proc cone_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# The registers (instance names) loaded by the cone from inst, at most limit + 1 of them
proc cone_registers {inst limit} {
  upvar #0 ::cone_memo memo
  set name [$inst getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  dict set memo $name {}
  set found [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[cone_stop $next]} {
        dict set found [$next getName] $next
      } else {
        foreach {reg obj} [cone_registers $next $limit] {
          dict set found $reg $obj
        }
      }
      if {[dict size $found] > $limit} break
    }
    if {[dict size $found] > $limit} break
  }
  dict set memo $name $found
  return $found
}

# The gates of a port's fan-out cone, breadth first from the port: {name inst}
proc cone_gates {bterm} {
  set cone [dict create]
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $cone [$inst getName]] || [cone_stop $inst]} continue
      dict set cone [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend front [$iterm getNet]
        }
      }
    }
  }
  return $cone
}

# Buffer each net of a port's cone that has more than fanout loads by a planned tree: the loads are sorted along the
# longer side of their bounding box and cut into runs of at most fanout, each run gets a buffer at its mean place,
# and the driver's net is cut again until it has fanout loads or fewer. Returns the number of buffers inserted.
proc buffer_port_cone {port fanout buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set nets [dict create]
  dict set nets [[$bterm getNet] getName] [$bterm getNet]
  dict for {name inst} [cone_gates $bterm] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  set inserted 0
  dict for {name net} $nets {
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list [$iterm getInst] [$iterm getMTerm] $x $y]
      }
      if {[llength $loads] <= $fanout} break
      set xs [lmap load $loads {lindex $load 2}]
      set ys [lmap load $loads {lindex $load 3}]
      set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= \
        [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 3 : 2}]
      set loads [lsort -integer -index $along $loads]
      set runs [expr {([llength $loads] + $fanout - 1) / $fanout}]
      set size [expr {([llength $loads] + $runs - 1) / $runs}]
      for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set run [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {double([::tcl::mathop::+ {*}[lmap load $run {lindex $load 2}]]) / [llength $run] / $dbu}]
        set y [expr {double([::tcl::mathop::+ {*}[lmap load $run {lindex $load 3}]]) / [llength $run] / $dbu}]
        set pins [lmap load $run {get_pins "[[lindex $load 0] getName]/[[lindex $load 1] getName]"}]
        insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] -buffer_name ${port}_tree
        incr inserted
      }
    }
  }
  puts "buffer_port_cone: $port, $inserted buffers"
  return $inserted
}

# mc0_req_ready and mc1_req_ready arrive 35% of the period late and reach the enables of the 325 output registers of
# their channel. Synthesis merges each enable into the register's data mux (an OA211 and an AOI21 for each bit), and
# the global placer puts those gates near their data sources, up to 100 um west of the output registers on the east
# edge. The select then runs west to the gates, and each gate's output runs back east: in run R3 that cost
# 148 ps in one OA211 and 72 ps in a wire buffer on the worst path, and setup missed by 38.5 ps.
#
# pull_port_cones moves each gate of a port's fan-out cone that loads at most max_registers registers to the mean
# place of those registers, before legalization, and removes the buffers of the cone but the port's own, which the
# placer's repair had put among the gates' old places. buffer_port_cone then gives the select a planned tree along
# the registers, so that the early data crosses the block instead of the late select.
proc pull_port_cones {ports max_registers} {
  set block [ord::get_db_block]
  set ::cone_memo [dict create]
  set moved 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "pull_port_cones: no port $port"
    }
    set cone [cone_gates $bterm]
    set port_moved 0
    set buffers {}
    dict for {name inst} $cone {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # keep the port's own buffer: without it, the port met logic directly in run R7
        if {[[[$inst findITerm A] getNet] getName] ne [[$bterm getNet] getName]} {
          lappend buffers $name
        }
        continue
      }
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set registers [cone_registers $inst $max_registers]
      set count [dict size $registers]
      if {$count == 0 || $count > $max_registers} continue
      set x 0
      set y 0
      dict for {reg obj} $registers {
        lassign [$obj getLocation] rx ry
        incr x $rx
        incr y $ry
      }
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      incr port_moved
    }
    # remove_buffers without a name would take every buffer of the design
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    puts "pull_port_cones: $port has [dict size $cone] gates in its cone, $port_moved moved to their registers,\
      [llength $buffers] buffers removed"
    incr moved $port_moved
  }
  return $moved
}
