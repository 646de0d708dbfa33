# Spare cell groups in the routed database
set ::env(ECO_MODE) func
source eco/setup.tcl
source flow/router.tcl
source flow/eco_route.tcl
source eco/changes.tcl
source eco/fix/stage.tcl

set spare_input $::env(FIX_INPUT)
set spare_output $::env(FIX_OUTPUT)
file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/${spare_output}_spares.txt w]
puts "Spare cells $spare_output from $spare_input at $eco_period ps"
open_eco $flow_dir/$spare_input.odb $flow_dir/$spare_input.spef 1
report_slack "before the spare cells, $spare_input"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The group's kinds: name, master pattern and count. Each kind takes the LVT master of that function that the
# design uses most, so that a later change finds the drive it was timed with.
set spare_prefix spare_
set group_kinds {
  flop  {^SDFHx[0-9]+_ASAP7_75t_L$}  2
  aoi22 {^AOI22x[0-9]+_ASAP7_75t_L$} 1
  oai22 {^OAI22x[0-9]+_ASAP7_75t_L$} 1
  xor2  {^XOR2x[0-9]+_ASAP7_75t_L$}  1
  nand2 {^NAND2x[0-9]+_ASAP7_75t_L$} 2
  nor2  {^NOR2x[0-9]+_ASAP7_75t_L$}  2
  buf   {^BUFx[0-9]+_ASAP7_75t_L$}   1
  inv   {^INVx[0-9]+_ASAP7_75t_L$}   2
}
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

# count the masters in use
set uses [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    error "[$inst getName] exists already: $spare_input holds spare cells"
  }
  dict incr uses [[$inst getMaster] getName]
}

# take the most used master of each kind
set kind_master [dict create]
foreach {kind pattern count} $group_kinds {
  set best ""
  dict for {name used} $uses {
    if {[regexp $pattern $name] && ($best eq "" || $used > [dict get $uses $best])} {
      set best $name
    }
  }
  if {$best eq ""} {
    error "no master of the design matches $pattern for the spare $kind"
  }
  dict set kind_master $kind [[ord::get_db] findMaster $best]
  puts "Spare $kind: $count x $best ([dict get $uses $best] in the design)"
  puts $handle "kind $kind $count $best"
}

# Row segments by row bottom, each with its ends and orientation, and the spans that cells take in each row
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_bottoms [lsort -integer [dict keys $segments]]
set first_bottom [lindex $row_bottoms 0]
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set line [expr {max(0, ([$box yMin] - $first_bottom) / $row_height)}]
  for {set bottom [expr {$first_bottom + $line * $row_height}]} {$bottom < [$box yMax]} {incr bottom $row_height} {
    if {$bottom >= [$box yMin] && [dict exists $segments $bottom]} {
      dict lappend taken $bottom [list [$box xMin] [$box xMax]]
    }
  }
}

# Free spans of one row: its segments less the spans that cells take
proc free_spans {bottom} {
  set spans [lsort -integer -index 0 [expr {[dict exists $::taken $bottom] ? [dict get $::taken $bottom] : {}}]]
  set free {}
  foreach segment [dict get $::segments $bottom] {
    lassign $segment start end orient
    set x $start
    foreach span $spans {
      lassign $span left right
      if {$right <= $x || $left >= $end} continue
      if {$left > $x} {
        lappend free [list $x $left $orient]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $end} {
      lappend free [list $x $end $orient]
    }
  }
  return $free
}

# Find the free place nearest to a point for a cell of the given width: returns x, row bottom and orientation
proc nearest_free_place {x y width} {
  set best ""
  set best_distance 0
  set rows [lsort -real -index 1 [lmap bottom $::row_bottoms {
    list $bottom [expr {abs($bottom + $::row_height / 2.0 - $y)}]
  }]]
  foreach row $rows {
    lassign $row bottom row_distance
    if {$best ne "" && $row_distance >= $best_distance} break
    foreach span [free_spans $bottom] {
      lassign $span left right orient
      if {$right - $left < $width} continue
      set wanted [expr {$x - $width / 2.0}]
      set sites [expr {round(($wanted - $left) / double($::site_width))}]
      set place [expr {$left + $::site_width * min(max($sites, 0), ($right - $left - $width) / $::site_width)}]
      set distance [expr {abs($place + $width / 2.0 - $x) + $row_distance}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $place $bottom $orient]
        set best_distance $distance
      }
    }
  }
  return $best
}

# The grid: the core split into cells about spare_pitch on each side, a group at the middle of each. A point that
# falls on a macro or its halo takes the nearest free sites beside it, since the cell channels along the macros
# need a group as much as the open rows do.
set spare_pitch 20.0
lassign [core_bounds] core_x0 core_y0 core_x1 core_y1
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $lines}]
puts [format "Spare grid: %d columns of %.3f um, %d rows of %.3f um" $columns $step_x $lines $step_y]
puts $handle [format "grid %d %.3f %d %.3f" $columns $step_x $lines $step_y]

# note the cells and nets and start the incremental global route
set before_cells [cell_states]
set before [eco_snapshot]
global_route -start_incremental

# place each group's cells on the free sites nearest its point, the flops first, and tie their inputs low
set groups 0
set added {}
set gates {}
set ties {}
set tie_nets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round(($core_x0 + $step_x * ($column + 0.5)) * $dbu)}]
    set y [expr {round(($core_y0 + $step_y * ($line + 0.5)) * $dbu)}]
    set group [format "%sr%02dc%02d" $spare_prefix $line $column]
    incr groups
    set tie [odb::dbNet_create $block ${group}_low]
    lappend tie_nets $tie
    set members [list [list tie_lo tie_lo $tie_master]]
    foreach {kind pattern count} $group_kinds {
      for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind$index $kind [dict get $kind_master $kind]]
      }
    }
    set xs {}
    set ys {}
    foreach member $members {
      lassign $member suffix kind master
      set width [$master getWidth]
      set place [nearest_free_place $x $y $width]
      if {$place eq ""} {
        error "no free site for ${group}_$suffix"
      }
      lassign $place left bottom orient
      set inst [odb::dbInst_create $block $master ${group}_$suffix]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      dict lappend taken $bottom [list $left [expr {$left + $width}]]
      lappend added $inst
      lappend xs [expr {$left + $width / 2.0}]
      lappend ys [expr {$bottom + $row_height / 2.0}]
      if {$kind eq "tie_lo"} {
        [$inst findITerm $tie_pin] connect $tie
        lappend ties $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $tie
        }
      }
      if {$kind ne "flop"} {
        lappend gates $inst
      }
    }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
    set offset [expr {abs($centre_x - $x / double($dbu)) + abs($centre_y - $y / double($dbu))}]
    puts $handle [format "point %s %.3f %.3f group %.3f %.3f offset %.3f" $group [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $centre_x $centre_y $offset]
  }
}
puts "Spare groups: $groups placed, [llength $added] cells"

# legalize, route the tie nets over the untouched wiring, and check antennas
set eco [route_eco_changes $before $flow_dir/reports/${spare_output}_rerouted.txt \
  $flow_dir/reports/${spare_output}_drc.rpt]
set antenna_nets [check_antennas -report_file $flow_dir/reports/${spare_output}_antennas.txt]
puts "Nets with antenna violations: $antenna_nets"
report_slack "with the spare cells, tie nets estimated from the placement"

# Keep later repairs off the gates, the tie cells and their nets. This follows the route, whose global_connect
# skips dont_touch cells and would leave their supply pins open. The flops stay free, because a dont_touch flop
# stops the clock tree builder.
foreach inst [concat $gates $ties] {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
write_db $flow_dir/$spare_output.odb

# list the changed cells, with the counts of rerouted nets and markers
write_stage_changes $before_cells $eco $antenna_nets $flow_dir/reports/${spare_output}_changes.txt $handle
close $handle
puts "Spare cells $spare_output written: [dict get $eco rerouted] nets rerouted, [dict get $eco markers] router markers"
