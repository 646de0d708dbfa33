# Spare cells of the fix revision
source flow/settings.tcl

# targets: the content of each group, by master pattern, the reach of the grid and the share of the instances
set spare_prefix spare_
set group_content {
  nand2 {^NAND2x[0-9]+_ASAP7_75t_L$} 2
  nor2  {^NOR2x[0-9]+_ASAP7_75t_L$}  2
  inv   {^INVx[0-9]+_ASAP7_75t_L$}   2
  aoi22 {^AOI22x[0-9]+_ASAP7_75t_L$} 1
  oai22 {^OAI22x[0-9]+_ASAP7_75t_L$} 1
  xor2  {^XOR2x[0-9]+_ASAP7_75t_L$}  1
  buf   {^BUFx[0-9]+_ASAP7_75t_L$}   1
  flop  {^SDFHx[0-9]+_ASAP7_75t_L$}  2
}
set tie_pattern {^TIE(LO|HI)x[0-9]+_ASAP7_75t_L$}
set reach_limit_um 25.0
set share_range_pct {0.5 1.5}

source scripts/own_check.tcl

set database $::env(SPARE_DB)
puts "== spare cells of $database"
read_db $database
set block [ord::get_db_block]
set case [expr {[info exists ::env(SPARE_CASE)] ? $::env(SPARE_CASE) : ""}]
if {$case ne ""} {
  puts "== editing the database with $case"
  source $case
  eval $design_edit
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Kind of a master: a group kind, tie, or nothing
proc master_kind {name} {
  foreach {kind pattern count} $::group_content {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[regexp $::tie_pattern $name]} {
    return tie
  }
  return ""
}

# An instance's centre in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# sort the instances into spares, by group, and the other standard cells
puts "== groups"
set members [dict create]
set others {}
set instances 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr instances
  set name [$inst getName]
  if {![string match $spare_prefix* $name]} {
    if {![$master isBlock]} {
      lappend others $inst
    }
    continue
  }
  if {![regexp "^${spare_prefix}(\[^_\]+)_" $name -> group]} {
    lappend unknown $name
    continue
  }
  dict lappend members $group $inst
}
set spares [llength [concat {*}[dict values $members]]]
figure spare_groups [dict size $members]
figure spare_cells $spares
if {[llength $unknown]} {
  fail "[llength $unknown] spare cells named outside a group: [join [lrange $unknown 0 4] {, }]"
}
if {[dict size $members] == 0} {
  fail "no spare cell named $spare_prefix* in the database"
}

# each group holds the content and one tie cell or more
set totals [dict create]
set wrong {}
dict for {group insts} $members {
  set counts [dict create]
  foreach inst $insts {
    set kind [master_kind [[$inst getMaster] getName]]
    if {$kind eq ""} {
      set kind "other ([[$inst getMaster] getName])"
    }
    dict incr counts $kind
    dict incr totals $kind
  }
  foreach {kind pattern count} $group_content {
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      lappend wrong "$group has $found $kind, not $count"
    }
  }
  if {![dict exists $counts tie]} {
    lappend wrong "$group has no tie cell"
  }
  dict for {kind found} $counts {
    if {[string match other* $kind]} {
      lappend wrong "$group has $found $kind"
    }
  }
}
dict for {kind found} $totals {
  figure "spare_$kind" $found
}
if {[llength $wrong]} {
  fail "[llength $wrong] groups differ from their content: [join [lrange $wrong 0 4] {; }]"
} else {
  pass "[dict size $members] groups, each with 2 NAND2, 2 NOR2, 2 INV, AOI22, OAI22, XOR2, BUF, 2 scan flops and a tie cell"
}
set share [expr {100.0 * $spares / max($instances, 1)}]
figure spare_share_pct [format %.2f $share]
lassign $share_range_pct share_low share_high
if {$share < $share_low || $share > $share_high} {
  fail [format "spare cells are %.2f%% of %d instances, outside %.1f%% to %.1f%%" $share $instances $share_low \
    $share_high]
} else {
  pass [format "spare cells are %.2f%% of %d instances" $share $instances]
}

# Every standard cell lies within reach of a group's centre. The distance is Manhattan, from cell centre to the
# mean of the group's cell centres.
puts "== reach"
set points {}
dict for {group insts} $members {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  lappend points [list $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set farthest 0.0
set farthest_cell ""
set beyond 0
foreach inst $others {
  lassign [centre $inst] x y
  set nearest ""
  foreach point $points {
    lassign $point group px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} continue
  if {$nearest > $reach_limit_um} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
figure largest_distance_um [format %.2f $farthest]
if {![llength $points]} {
  fail "no group to measure the reach from"
} elseif {$beyond} {
  fail [format "%d standard cells lie over %.0f um from their nearest group, the farthest %s at %.2f um" $beyond \
    $reach_limit_um $farthest_cell $farthest]
} else {
  pass [format "every one of %d standard cells within %.2f um of a group (limit %.0f um), the farthest %s" \
    [llength $others] $farthest $reach_limit_um $farthest_cell]
}

# Inputs tied by the group's own tie cells, outputs open, supplies joined, and the gates dont_touch
puts "== connections"
set untied {}
set connected {}
set unpowered {}
set loose {}
foreach inst [concat {*}[dict values $members]] {
  set kind [master_kind [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    set pin "[$inst getName]/[$mterm getName]"
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend unpowered $pin
      }
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      set tied 0
      if {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set drivers [lmap other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          set other
        }]
        set loads_outside [lmap other [$net getITerms] {
          if {[$other isOutputSignal] || [string match $spare_prefix* [[$other getInst] getName]]} continue
          set other
        }]
        if {[llength $drivers] == 1 && ![llength $loads_outside]} {
          set driver [[lindex $drivers 0] getInst]
          set tied [expr {[master_kind [[$driver getMaster] getName]] eq "tie" &&
            [string match $spare_prefix* [$driver getName]]}]
        }
      }
      if {!$tied} {
        lappend untied $pin
      }
    } elseif {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend connected $pin
    }
  }
  if {$kind ni {flop tie ""} && ![$inst isDoNotTouch]} {
    lappend loose [$inst getName]
  }
}
if {[llength $untied]} {
  fail "[llength $untied] spare inputs not tied by a spare tie cell: [join [lrange $untied 0 4] {, }]"
} else {
  pass "every spare input tied by its group's tie cell, clock pins of the flops too"
}
if {[llength $connected]} {
  fail "[llength $connected] spare outputs connected: [join [lrange $connected 0 4] {, }]"
} else {
  pass "no spare output connected"
}
if {[llength $unpowered]} {
  fail "[llength $unpowered] spare supply pins not on a supply net: [join [lrange $unpowered 0 4] {, }]"
} else {
  pass "every spare supply pin on its supply net"
}
if {[llength $loose]} {
  fail "[llength $loose] spare gates not dont_touch: [join [lrange $loose 0 4] {, }]"
} else {
  pass "every spare gate dont_touch"
}

# record the figures
if {[info exists ::env(SPARE_OUT)]} {
  set handle [open $::env(SPARE_OUT) w]
  puts $handle "spare cells of $database[expr {$case ne "" ? ", edited by $case" : ""}]"
  puts $handle [join $figures \n]
  close $handle
}
if {[llength $misses]} {
  puts "FAIL spare_cells: [join $misses {; }]"
  exit 1
}
puts [format "PASS spare_cells: %d groups of 13 cells (%.2f%% of the instances), every cell within %.2f um of a group,\
  inputs tied, outputs open" [dict size $members] $share $farthest]
exit 0
