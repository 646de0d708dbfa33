# Floorplan and scan check

# targets of the specification and the plan
set target_utilization 54.0
set utilization_growth 8.0
set target_aspect 1.4
set min_pin_channel 10.0
set min_row 14.0
set min_east_strip 14.0
set pass_through_span 80.0
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M5 M7}
set top_signal_layer M7
set core_chains 16
set apb_chains 1

# Listed misses: a target that the design misses, the figure up to which the miss is listed, and its reason.
# The check still fails beyond that figure. Each is listed in the README's misses as well.
set listed_utilization 63.5
set listed_utilization_reason [join {
  "the RTL mends since the freeze raised the scan netlist and macros to 61.0% of the core fixed at RTL freeze"
  "(R16 to R17 alone: 58.4% to 63.2% after placement); run R17 placed at 63.2% and routed with no marker"}]

set failures 0
set listed 0
proc listed {message} {
  puts "  MISS $message (listed)"
  incr ::listed
}
proc fail {message} {
  puts "  FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "  ok   $message"
}
proc layer_number {name} {
  regexp {M(\d+)} $name -> number
  return $number
}

# A bad input from tests/cases replaces the settings, or edits the database in design_edit.
set case [expr {[info exists ::env(FLOORPLAN_CASE)] ? $::env(FLOORPLAN_CASE) : ""}]
if {$case ne ""} {
  puts "Checking $::env(FLOORPLAN_DB) with $case"
  source $case
} else {
  puts "Checking $::env(FLOORPLAN_DB) against flow/settings.tcl"
  source flow/settings.tcl
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
if {[info exists design_edit]} {
  eval $design_edit
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# settings
puts "Settings"
if {abs($core_utilization * 100.0 - $target_utilization) > 0.5} {
  fail "core_utilization $core_utilization, target [expr {$target_utilization / 100.0}]"
} else {
  pass "core_utilization $core_utilization"
}
if {abs($aspect_ratio - $target_aspect) > 0.001} {
  fail "aspect_ratio $aspect_ratio, target $target_aspect"
} else {
  pass "aspect_ratio $aspect_ratio"
}
if {$pin_channel < $min_pin_channel || $pin_channel - 2 * $macro_halo < $min_row} {
  fail "pin_channel $pin_channel um leaves less than $min_pin_channel um of channel or $min_row um of rows"
} else {
  pass "pin_channel $pin_channel um with a $macro_halo um halo"
}
if {$east_strip < $min_east_strip} {
  fail "east_strip $east_strip um, at least $min_east_strip um"
} else {
  pass "east_strip $east_strip um"
}
if {$macro_orientation ne "R0"} {
  fail "macro_orientation $macro_orientation, pins must face west (R0)"
} else {
  pass "macro_orientation R0"
}
if {[lsort $pin_layers_horizontal] ne $horizontal_pin_layers || [lsort $pin_layers_vertical] ne $vertical_pin_layers} {
  fail "pin layers $pin_layers_horizontal / $pin_layers_vertical, expected $horizontal_pin_layers / $vertical_pin_layers"
} else {
  pass "pin layers $pin_layers_horizontal and $pin_layers_vertical"
}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set top [lindex [split $range -] 1]
  if {[layer_number $top] > [layer_number $top_signal_layer]} {
    fail "$name $range reaches above $top_signal_layer"
  } else {
    pass "$name $range"
  }
}
if {$top_routing_layer ne $top_signal_layer} {
  fail "top_routing_layer $top_routing_layer, expected $top_signal_layer"
}
if {$scan_chains_core != $core_chains || $scan_chains_apb != $apb_chains} {
  fail "scan chains $scan_chains_core + $scan_chains_apb, expected $core_chains on core_clk and $apb_chains on apb_clk"
} else {
  pass "scan chains $scan_chains_core + $scan_chains_apb"
}

# outline and utilization
puts "Outline"
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - $target_aspect) > 0.01 * $target_aspect} {
  fail [format "die %.2f x %.2f um, height/width %.4f" $die_width $die_height $aspect]
} else {
  pass [format "die %.2f x %.2f um, height/width %.4f" $die_width $die_height $aspect]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
set high [expr {$target_utilization + $utilization_growth}]
if {$utilization < $target_utilization - 1.0 || $utilization > $listed_utilization} {
  fail [format "utilization %.1f%%, expected %.0f%% at the floorplan and at most %.0f%% after placement" \
    $utilization $target_utilization $high]
} elseif {$utilization > $high} {
  listed [format "utilization %.1f%% over %.0f%% after placement, up to %.1f%%: %s" \
    $utilization $high $listed_utilization $listed_utilization_reason]
} else {
  pass [format "utilization %.1f%% (%.0f%% at the floorplan, up to %.0f%% after placement)" \
    $utilization $target_utilization $high]
}

# macros
puts "Macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}
}
foreach {half lo hi} [list south $core_y0 $middle_y north $middle_y $core_y1] {
  set count [dict create]
  set bank_rows {}
  foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    if {$y0 >= $lo - 1e-3 && $y1 <= $hi + 1e-3} {
      set master [[$inst getMaster] getName]
      dict incr count $master
      if {$master eq "fakeregfile_128x64"} {
        lappend bank_rows $y0
      }
    }
  }
  set expected [dict create fakeregfile_128x64 4 fakeregfile_64x64 1 fakeram_256x64 1]
  if {[lsort -stride 2 $count] ne [lsort -stride 2 $expected]} {
    fail "$half half holds [dict get $count] instead of $expected"
  } elseif {[llength [lsort -unique $bank_rows]] != 1} {
    fail "$half half: shadow banks are not in one row"
  } else {
    pass "$half half: four shadow banks in one row, the repair queue and the error log"
  }
}
# check every macro signal pin on an M4 track
set m4 [[[ord::get_db] getTech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set track_y [$track_grid getGridY]
foreach macro $macros {
  set inst [lindex $macro 0]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} continue
        set center [expr {([$box yMin] + [$box yMax]) / 2 + [[$inst getBBox] yMin]}]
        if {[lsearch -exact -integer -sorted $track_y $center] < 0} {
          incr off
        }
      }
    }
  }
  if {$off} {
    fail "[$inst getName] has $off pin shapes off the M4 tracks"
  } else {
    pass "[$inst getName] pins on M4 tracks"
  }
}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set name [$inst getName]
  if {[regexp {u_channel(\d)\.} $name -> channel]} {
    set south [expr {$y1 <= $middle_y + 1e-3}]
    if {$south != ($channel == 0)} {
      fail "$name of channel $channel stands in the [expr {$south ? "south" : "north"}] half"
    }
  }
}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ne "R0"} {
    fail "$name is $orient, not R0"
    continue
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "$name lies outside the core"
  }
  if {$x1 > $core_x1 - $min_east_strip + 1e-3} {
    fail [format "%s reaches %.2f um into the controller strip" $name [expr {$x1 - $core_x1 + $min_east_strip}]]
  }
  set channel [list [expr {$x0 - $min_pin_channel}] $y0 $x0 $y1]
  set blocked 0
  foreach other $macros {
    if {[lindex $other 0] ne $inst && [overlaps $channel [lrange $other 1 4]]} {
      fail "pin channel of $name is blocked by [[lindex $other 0] getName]"
      set blocked 1
    }
    if {[lindex $other 0] ne $inst && [overlaps [lrange $macro 1 4] [lrange $other 1 4]]} {
      fail "$name overlaps [[lindex $other 0] getName]"
    }
  }
  if {[lindex $channel 0] < $core_x0 - 1e-3} {
    fail "pin channel of $name runs out of the core"
  } elseif {!$blocked} {
    pass [format "%s R0, %.0f um channel clear in front of its pins" $name $min_pin_channel]
  }
}

# rows left beside macros
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMax] - [$box xMin]) / $dbu < $min_row - 1e-3} {
    incr short
  }
}
if {$short} {
  fail "$short row pieces shorter than $min_row um"
} else {
  pass "every row piece at least $min_row um long"
}

# pins
puts "Pins"
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      set die_x1 [expr {[$::die xMax] / $::dbu}]
      set die_y1 [expr {[$::die yMax] / $::dbu}]
      set edges [list west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      return [list $edge $layer $x $y]
    }
  }
  return {none none 0 0}
}
set rules {
  {lk[01]_*} west {}
  {mc[01]_*} east {}
  core_clk east clock
  core_rst_n east {}
  pt_in_* south pass
  pt_out_* north pass
  {apb_*} north end
  irq north end
  {scan_*} north end
  test_mode north end
}
set placed [dict create]
set misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_place $bterm] edge layer x y
  dict set placed $name [list $edge $layer $x $y]
  foreach {pattern side kind} $rules {
    if {![string match $pattern $name]} continue
    set layers [expr {$side in {west east} ? $horizontal_pin_layers : $vertical_pin_layers}]
    if {$edge ne $side} {
      fail "$name on the $edge edge, expected $side"
      incr misses
    } elseif {$layer ni $layers} {
      fail "$name on $layer, expected one of $layers"
      incr misses
    } elseif {$kind eq "clock" && abs($y - $middle_y) > 2.0} {
      fail [format "%s at y %.2f um, more than 2 um from the middle of the edge" $name $y]
      incr misses
    } elseif {$kind eq "pass" && abs($x - $middle_x) > $pass_through_span / 2.0 + 0.5} {
      fail [format "%s at x %.2f um, outside the middle %.0f um" $name $x $pass_through_span]
      incr misses
    } elseif {$kind eq "end" && abs($x - $middle_x) < $pass_through_span / 2.0} {
      fail [format "%s at x %.2f um, inside the pass-through span" $name $x]
      incr misses
    }
    break
  }
}
foreach {name place} $placed {
  if {[regexp {^pt_in_(.*)$} $name -> bit] && [dict exists $placed pt_out_$bit]} {
    if {abs([lindex $place 2] - [lindex [dict get $placed pt_out_$bit] 2]) > 1e-3} {
      fail "pt_in_$bit and pt_out_$bit are not above each other"
      incr misses
    }
  }
}
if {!$misses} {
  pass "[dict size $placed] pins on their edges and layers, the pass-through bus bit for bit"
}

# routing layers
puts "Routing layers"
set handle [open signoff/adrastea_sre.limits.toml]
set limits [read $handle]
close $handle
if {[regexp {\ntop_layer *= *"(\w+)"} $limits -> limit_layer] && $limit_layer ne $top_routing_layer} {
  fail "top_routing_layer $top_routing_layer, the limits give $limit_layer"
}
set high_signal 0
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins [[$bterm getNet] getName] $layer 1
      } elseif {[layer_number $layer] > [layer_number $top_signal_layer]} {
        incr high_signal
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [layer_number [[$wire getTechLayer] getName]] > [layer_number $top_signal_layer]} {
        incr high_signal
      }
    }
  }
}
if {$high_signal} {
  fail "$high_signal signal pins or wires above $top_signal_layer"
} else {
  pass "signals on $top_signal_layer and below"
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_pins $supply [lindex $supply_only_layers end]]} {
    fail "$supply has no block pins on [lindex $supply_only_layers end] to feed it"
  } else {
    pass "$supply fed at its [lindex $supply_only_layers end] block pins"
  }
}

# scan chains
puts "Scan"
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  set roots($name) $root
  return $root
}

# Scan inputs reached from a net, through buffers and inverter pairs.
proc next_scan_inputs {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend found $iterm
    } elseif {$depth < 6 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[next_scan_inputs [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 6} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set chain_count [expr {$core_chains + $apb_chains}]
set ports_ok 1
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail "scan_in\[$chain\] or scan_out\[$chain\] missing"
    set ports_ok 0
  }
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  fail "more than $chain_count scan inputs"
  set ports_ok 0
}
if {$ports_ok} {
  pass "$chain_count scan input and output ports"
}
if {$stitched == 0} {
  fail "$scan_flops scan flops, no chain stitched in this database"
} else {
  set visited [dict create]
  set core_lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $core_chains ? "core_clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
      set inputs [next_scan_inputs $net]
      if {[llength $inputs] == 0} break
      if {[llength $inputs] > 1} {
        fail "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      set last [[lindex $inputs 0] getInst]
      if {[dict exists $visited [$last getName]]} {
        fail "chain $chain runs into [$last getName] a second time"
        break
      }
      dict set visited [$last getName] 1
      dict set clocks [clock_root [[$last findITerm CLK] getNet]] 1
      incr length
      set net [[$last findITerm QN] getNet]
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
      fail "chain $chain does not end at scan_out\[$chain\]"
    } elseif {[dict keys $clocks] ne [list $clock]} {
      fail "chain $chain mixes or misplaces clocks: [dict keys $clocks], expected $clock"
    } else {
      pass "chain $chain: $length flops on $clock"
    }
    if {$chain < $core_chains} {
      lappend core_lengths $length
    }
    if {$last ne "" && [string match $scan_first_stage_pattern [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    } elseif {$last ne ""} {
      set source [[$last findITerm D] getNet]
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
          set from [clock_root [[[$iterm getInst] findITerm CLK] getNet]]
          if {$from ne [clock_root [[$last findITerm CLK] getNet]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
          }
        }
      }
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    fail "core chains differ by $spread flops"
  } else {
    pass "core chains balanced within one flop"
  }
  if {[dict size $visited] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are in no chain"
  } else {
    pass "all $scan_flops scan flops in chains"
  }
}

if {$failures} {
  puts "Floorplan check FAILED: $failures misses"
  exit 1
}
if {$listed} {
  puts "Floorplan check passed, with listed misses: $listed"
} else {
  puts "Floorplan check passed"
}
exit 0
