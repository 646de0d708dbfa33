# Placed design figures
source flow/settings.tcl

# targets of the requirements
set slvt_share_limit 0.25
set cell_estimate 47000
set estimate_margin 0.20
set pin_edges {
  lookup       {lk[01]_*}                      west
  controller   {mc[01]_*}                      east
  pass_in      pt_in_*                         south
  pass_out     pt_out_*                        north
  apb          {apb_* irq}                     north
  scan         {scan_* test_mode}              north
  core_clock   core_clk                        east
}

source scripts/own_check.tcl

# Read the ceiling on cells from the locked limits
set handle [open signoff/adrastea_sre.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {\ncells *= *(\d+)} $limits -> cell_ceiling]} {
  puts "FAIL placed_figures: no cells entry in signoff/adrastea_sre.limits.toml"
  exit 1
}

set database $::env(PLACED_DB)
puts "Figures of $database"
read_db $database
set block [ord::get_db_block]
set case [expr {[info exists ::env(PLACED_CASE)] ? $::env(PLACED_CASE) : ""}]
if {$case ne ""} {
  puts "Editing the database with $case"
  source $case
  eval $design_edit
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort instances into macros, standard cells and cells without signal pins (taps, fill, decaps)
proc physical_only {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
    set macro_area [expr {$macro_area + $area}]
  } elseif {![physical_only $master]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
if {$cells == 0} {
  puts "FAIL placed_figures: no standard cells in $database"
  exit 1
}

# SLVT share
puts "Threshold voltage"
set share [expr {double($slvt) / $cells}]
figure slvt_cells $slvt
figure slvt_share_pct [format %.2f [expr {100.0 * $share}]]
figure slvt_area_share_pct [format %.2f [expr {100.0 * $slvt_area / $cell_area}]]
if {$share > $slvt_share_limit} {
  fail [format "SLVT %.1f%% of %d cells, above %.0f%%" [expr {100.0 * $share}] $cells [expr {100.0 * $slvt_share_limit}]]
} elseif {$share > $slvt_share_max} {
  pass [format "SLVT %.1f%% of %d cells, within %.0f%% but above the planned %.0f%%" [expr {100.0 * $share}] \
    $cells [expr {100.0 * $slvt_share_limit}] [expr {100.0 * $slvt_share_max}]]
} else {
  pass [format "SLVT %.1f%% of %d cells, within the planned %.0f%%" [expr {100.0 * $share}] $cells \
    [expr {100.0 * $slvt_share_max}]]
}

# Utilization against the outline
puts "Utilization"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
figure outline_um [format "%.2f x %.2f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure outline_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]
pass [format "cells and macros fill %.1f%% of the core (started at %.0f%%)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $core_utilization}]]

# Placed cells against the estimate
puts "Cell count"
set ratio [expr {double($cells) / $cell_estimate}]
figure placed_cells $cells
figure placed_cells_ratio [format %.3f $ratio]
figure macros [tcl::mathop::+ {*}[dict values $macros]]
if {$cells > $cell_ceiling} {
  fail [format "%d placed cells, above the ceiling of %d" $cells $cell_ceiling]
} elseif {$ratio > 1.0 + $estimate_margin} {
  pass [format "%d placed cells, %.2f times the estimate of %d (more than %.0f%% over it, below the ceiling of %d)" \
    $cells $ratio $cell_estimate [expr {100.0 * $estimate_margin}] $cell_ceiling]
} else {
  pass [format "%d placed cells, %.2f times the estimate of %d" $cells $ratio $cell_estimate]
}

# Pin edges by interface
puts "Pin edges"
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]
proc edge_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1 dbu
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [llength [[lindex $pins 0] getBoxes]] == 0} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] \
    north [expr {$die_y1 - $y}]]
  lindex [lsort -real -stride 2 -index 1 $distances] 0
}
set counted [dict create]
foreach {interface patterns side} $pin_edges {
  set total 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    dict set counted $name 1
    incr total
    set edge [edge_of $bterm]
    if {$edge ne $side} {
      lappend wrong "$name ($edge)"
    }
  }
  figure pins_$interface "$total $side"
  if {$total == 0} {
    fail "$interface: no pins match $patterns"
  } elseif {[llength $wrong]} {
    fail "$interface: [llength $wrong] of $total pins off the $side edge: [join [lrange $wrong 0 9] {, }]"
  } else {
    pass "$interface: $total [expr {$total == 1 ? "pin" : "pins"}] on the $side edge"
  }
}
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $counted [$bterm getName]]} {
    lappend others "[$bterm getName] [edge_of $bterm]"
  }
}
puts "  pins of no listed interface: [join $others {, }]"

# Flat timing across a hierarchy
puts "Hierarchy"
set hardened {}
dict for {master count} $macros {
  if {$master ni $macro_masters} {
    lappend hardened $master
  }
}
if {[llength [$block getChildren]] || [llength $hardened]} {
  fail "the block holds hardened blocks [join $hardened {, }], so flat timing across them is needed and not covered"
} else {
  pass "flat timing across a hierarchy does not apply: the block is flat, with only the\
    [tcl::mathop::+ {*}[dict values $macros]] SRAM macros inside"
}

# Record the figures
if {[info exists ::env(PLACED_OUT)]} {
  set handle [open $::env(PLACED_OUT) w]
  puts $handle "database $database[expr {$case ne "" ? ", edited by $case" : ""}]"
  puts $handle [join $figures \n]
  close $handle
}
if {[llength $misses]} {
  puts "FAIL placed_figures: [join $misses {; }]"
  exit 1
}
puts "PASS placed_figures: SLVT [format %.1f%% [expr {100.0 * $share}]], $cells cells\
  ([format %.2f $ratio] of the estimate), pins on their edges, flat"
exit 0
