# ECO changes against the base

# The timing ECO may change at most 5% of the base's instances over all its rounds, and no macro, pin or scan
# connection. The functional ECO holds its own changes to a tighter share of the database it starts from.
set touched_limit_pct [expr {[info exists ::env(TOUCHED_LIMIT_PCT)] ? $::env(TOUCHED_LIMIT_PCT) : 5.0}]
set check_name [expr {[info exists ::env(TOUCHED_NAME)] ? $::env(TOUCHED_NAME) : "eco_touched"}]
set base_label [expr {[info exists ::env(TOUCHED_BASE_LABEL)] ? $::env(TOUCHED_BASE_LABEL) : "the base"}]

# Spare cells (named spare_*) count as changes, or apart from them when TOUCHED_SPARES is "apart": the
# functional ECO's share covers its function change alone.
set spare_prefix spare_
set spares_apart [expr {[info exists ::env(TOUCHED_SPARES)] && $::env(TOUCHED_SPARES) eq "apart"}]

source scripts/own_check.tcl

# read the base into the session and the ECO's database beside it
set base_file $::env(TOUCHED_BASE)
set final_file $::env(TOUCHED_FINAL)
puts "== $base_label, $base_file"
read_db $base_file
set base [ord::get_db_block]
puts "== ECO database $final_file"
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $final_file
set block [[$final_db getChip] getBlock]

# apply a bad input to the ECO's database in memory
set case [expr {[info exists ::env(TOUCHED_CASE)] ? $::env(TOUCHED_CASE) : ""}]
if {$case ne ""} {
  puts "== editing the ECO's database with $case"
  source $case
  eval $design_edit
}

source eco/changes.tcl

# Cells that count: every instance but taps and fill, as name, master, place and orientation
proc counted_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# count the changed instances
puts "== changed instances"
set before [counted_cells $base]
set after [counted_cells $block]
set changes [cell_changes $before $after]
set spares [lmap name [dict get $changes added] {
  if {![string match $spare_prefix* $name]} continue
  set name
}]
figure spare_cells_added [llength $spares]
if {$spares_apart} {
  dict set changes added [lmap name [dict get $changes added] {
    if {$name in $spares} continue
    set name
  }]
}
set touched 0
dict for {kind names} $changes {
  figure cells_$kind [llength $names]
  incr touched [llength $names]
}
set base_count [dict size $before]
set share [expr {100.0 * $touched / $base_count}]
figure base_instances $base_count
figure touched_instances $touched
figure touched_pct [format %.2f $share]
set summary [format "%d of %d instances of %s changed (%.2f%%)" $touched $base_count $base_label $share]
if {$spares_apart} {
  append summary ", [llength $spares] spare cells apart"
} elseif {[llength $spares]} {
  append summary ", [llength $spares] spare cells among them"
}
if {$share > $touched_limit_pct} {
  fail [format "%s, above %.1f%%" $summary $touched_limit_pct]
} else {
  pass [format "%s, within %.1f%%" $summary $touched_limit_pct]
}

# Names whose states differ between two dicts, each as "name (old to new)", with "none" for a missing name
proc changed_states {before after} {
  set changed {}
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : "none"}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : "none"}]
    if {$old ne $new} {
      lappend changed "$name ($old to $new)"
    }
  }
  return $changed
}

# macros keep their masters, places, orientations and status
puts "== macros"
proc macro_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  return $states
}
set base_macros [macro_states $base]
set wrong [changed_states $base_macros [macro_states $block]]
if {[llength $wrong]} {
  fail "macro changed: [join [lrange $wrong 0 4] {, }]"
} else {
  pass "[dict size $base_macros] macros unchanged"
}

# pins keep their shapes, layers and status
puts "== pins"
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend boxes [$bpin getPlacementStatus]
    }
    dict set shapes [$bterm getName] [lsort $boxes]
  }
  return $shapes
}
set base_pins [pin_shapes $base]
set final_pins [pin_shapes $block]
set wrong {}
foreach name [lsort -unique [concat [dict keys $base_pins] [dict keys $final_pins]]] {
  if {![dict exists $base_pins $name] || ![dict exists $final_pins $name] ||
      [dict get $base_pins $name] ne [dict get $final_pins $name]} {
    lappend wrong $name
  }
}
if {[llength $wrong]} {
  fail "pin changed: [join [lrange $wrong 0 9] {, }]"
} else {
  pass "[dict size $base_pins] pins unchanged"
}

# Follow a net back through buffers, delay cells and inverters to the pin or port that drives it. Returns the
# source and the number of inversions on the way.
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return "undriven"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return "too deep"
}

# Note each scan flop's scan input and enable sources, and each scan output's source
proc scan_connections {block} {
  set connections [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    foreach pin {SI SE} {
      dict set connections "[$inst getName]/$pin" [scan_source [[$inst findITerm $pin] getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      set net [$bterm getNet]
      set source undriven
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [scan_source [[[$iterm getInst] findITerm A] getNet]]
          }
        }
      }
      dict set connections [$bterm getName] $source
    }
  }
  return $connections
}
# A flop that the ECO added (a spare) is in no chain as long as every scan pin and output of the base keeps its
# source, so the comparison covers the base's pins.
puts "== scan connections"
set base_scan [scan_connections $base]
set final_scan [scan_connections $block]
set new_scan_pins [lmap pin [dict keys $final_scan] {
  if {[dict exists $base_scan $pin]} continue
  set pin
}]
set wrong [changed_states $base_scan [dict filter $final_scan script {pin source} {dict exists $base_scan $pin}]]
figure scan_connections [dict size $base_scan]
figure new_scan_pins [llength $new_scan_pins]
if {[dict size $base_scan] == 0} {
  fail "no scan flop found in the base"
} elseif {[llength $wrong]} {
  fail "scan connection changed at [llength $wrong] pins: [join [lrange $wrong 0 4] {, }]"
} else {
  pass "[dict size $base_scan] scan inputs, enables and outputs keep their sources"
}

# record the figures
if {[info exists ::env(TOUCHED_OUT)]} {
  set handle [open $::env(TOUCHED_OUT) w]
  puts $handle "$base_label $base_file, ECO $final_file[expr {$case ne "" ? ", edited by $case" : ""}]"
  puts $handle [join $figures \n]
  dict for {kind names} $changes {
    foreach name [lsort $names] {
      puts $handle "$kind $name"
    }
  }
  close $handle
}
if {[llength $misses]} {
  puts "FAIL $check_name: [join $misses {; }]"
  exit 1
}
puts [format "PASS %s: %d instances changed (%.2f%% of %s)%s, macros, pins and scan connections unchanged" \
  $check_name $touched $share $base_label [expr {[llength $spares] ? ", [llength $spares] spare cells\
  [expr {$spares_apart ? "apart" : "included"}]" : ""}]]
exit 0
