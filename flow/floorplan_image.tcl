# Floorplan picture of a placed database

source flow/image_setup.tcl
puts "floorplan picture of $stage, die $width by $height um"

# Sort the cells that carry a unit in their names
set cells {}
set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  if {[regexp {^u_channel([01])\.u_(request|hazard|readcheck|shadow|errlog|queue|scrub)\.} $name -> channel unit]} {
    set owner($inst) [list $channel $unit]
  } elseif {[regexp {^u_channel([01])\.} $name -> channel]} {
    set owner($inst) [list $channel channel]
  } elseif {[regexp {^u_passthru\.} $name]} {
    set owner($inst) {- passthru}
  } elseif {[regexp {^u_(apb|regs)\.} $name]} {
    set owner($inst) {- apb/regs}
  } else {
    continue
  }
  lappend frontier $inst
}
set named [llength $frontier]
puts "  [llength $cells] standard cells, $named named after their unit"

# Give each unnamed cell the unit of the nearest register that it feeds
# Synthesis flattens the hierarchy and keeps it only in register names, so the logic cones are walked backwards
# from those registers. Cells that feed only output ports take the unit of their driver afterwards.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver($net) [$iterm getInst]
    }
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![info exists driver($net)]} {
        continue
      }
      set source $driver($net)
      if {[info exists owner($source)] || [[$source getMaster] getType] ne "CORE"} {
        continue
      }
      set owner($source) $owner($inst)
      lappend next $source
    }
  }
  set frontier $next
}
set backward [expr {[array size owner] - $named}]

set frontier [array names owner]
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set load [$sink getInst]
        if {[info exists owner($load)] || [[$load getMaster] getType] ne "CORE"} {
          continue
        }
        set owner($load) $owner($inst)
        lappend next $load
      }
    }
  }
  set frontier $next
}
set forward [expr {[array size owner] - $named - $backward}]
puts "  $backward cells follow the registers they feed, $forward their drivers,\
  [expr {[llength $cells] - [array size owner]}] are left without a unit"

# Colour the cells by unit
# The colours are the GUI's fixed highlight groups (index, name). Both channels use the same colour for a unit to
# keep the legend short. The macro labels name the channel, and the log gives each channel's share of the south half.
set legend {
  request   0  green
  hazard    8  orange
  shadow    3  magenta
  readcheck 2  cyan
  errlog    4  red
  queue     1  yellow
  scrub     12 pink
  channel   7  blue
  passthru  10 lime
  apb/regs  11 teal
}
foreach {unit group colour} $legend {
  set group_of($unit) $group
  set count($unit) 0
}
foreach channel {0 1} {
  set south($channel) 0
  set north($channel) 0
}
foreach inst $cells {
  if {![info exists owner($inst)]} {
    continue
  }
  lassign $owner($inst) channel unit
  gui::highlight_inst [$inst getName] $group_of($unit)
  incr count($unit)
  if {$channel ne "-"} {
    lassign [$inst getLocation] x y
    if {$y < [$die yMax] / 2} {
      incr south($channel)
    } else {
      incr north($channel)
    }
  }
}
foreach {unit group colour} $legend {
  puts [format "  %-10s %-8s %6d cells" $unit $colour $count($unit)]
}
foreach channel {0 1} {
  set total [expr {$south($channel) + $north($channel)}]
  puts [format "  channel %s: %d cells, %.1f%% in the south half" $channel $total \
    [expr {$total > 0 ? 100.0 * $south($channel) / $total : 0.0}]]
}

# Show the cells, macros, pin groups and labels only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Regions" color white
gui::set_display_controls "Misc/Labels" visible true

# Draw a white label over a black outline so that it reads over the cells
proc outlined_label {x y size text {anchor center}} {
  foreach {dx dy} {-0.35 0 0.35 0 0 -0.35 0 0.35 -0.25 -0.25 0.25 0.25 -0.25 0.25 0.25 -0.25} {
    add_label -position [list [expr {$x + $dx}] [expr {$y + $dy}]] -anchor $anchor -color black -size $size $text
  }
  add_label -position [list $x $y] -anchor $anchor -color white -size $size $text
}

# Name the macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_channel([01])\.u_([a-z]+)\.} $name -> channel unit]} {
    set channel ?
    set unit $name
  }
  switch -- $unit {
    shadow {
      regexp {g_bank\\?\[([0-9]+)\\?\]} $name -> bank
      set text "bank$bank"
    }
    errlog {
      set text log
    }
    default {
      set text $unit
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  outlined_label $x [expr {$y + 3}] 19 "ch$channel"
  outlined_label $x [expr {$y - 3}] 19 $text
  puts "  macro ch$channel $text: $name"
}

# Measure the pin groups along the die edges
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  switch -regexp -matchvar match -- [$bterm getName] {
    {^(lk[01]|mc[01])_} {
      set bus [lindex $match 1]
    }
    {^pt_in_} {
      set bus "pt in"
    }
    {^pt_out_} {
      set bus "pt out"
    }
    {^(apb_|irq$)} {
      set bus APB
    }
    {^(scan_|test_mode$)} {
      set bus scan
    }
    {^core_(clk|rst_n)$} {
      set bus clk/rst
    }
    default {
      set bus other
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < 1} {
    set edge south
  } elseif {$y > $height - 1} {
    set edge north
  } elseif {$x < 1} {
    set edge west
  } else {
    set edge east
  }
  set along [expr {$edge eq "south" || $edge eq "north" ? $x : $y}]
  set key [list $bus $edge]
  if {![info exists low($key)]} {
    set low($key) $along
    set high($key) $along
    set pins($key) 0
  }
  set low($key) [expr {min($low($key), $along)}]
  set high($key) [expr {max($high($key), $along)}]
  incr pins($key)
}

# Draw each pin group as a bar outside its edge
# The GUI has no command for a filled box, so every bar is a region that exists only in this session's copy of
# the database, which is never written.
set near 0.6
set far 2.4
foreach key [lsort [array names pins]] {
  lassign $key bus edge
  set from [expr {round($low($key) * $dbu)}]
  set to [expr {round($high($key) * $dbu)}]
  set middle [expr {($low($key) + $high($key)) / 2.0}]
  set region [odb::dbRegion_create $block "pins [join $key]"]
  switch -- $edge {
    west {
      odb::dbBox_create $region [expr {round(-$far * $dbu)}] $from [expr {round(-$near * $dbu)}] $to
      outlined_label 1.5 $middle 17 $bus "left center"
    }
    east {
      odb::dbBox_create $region [expr {round(($width + $near) * $dbu)}] $from [expr {round(($width + $far) * $dbu)}] $to
      outlined_label [expr {$width - 1.5}] $middle 17 $bus "right center"
    }
    south {
      odb::dbBox_create $region $from [expr {round(-$far * $dbu)}] $to [expr {round(-$near * $dbu)}]
      outlined_label $middle 3.5 17 $bus
    }
    north {
      odb::dbBox_create $region $from [expr {round(($height + $near) * $dbu)}] $to [expr {round(($height + $far) * $dbu)}]
      outlined_label $middle [expr {$height - 3.5}] 17 $bus
    }
  }
  puts [format "  pins %-7s %-5s %4d from %6.1f to %6.1f um" $bus $edge $pins($key) $low($key) $high($key)]
}

# Write the legend below the die
set column 0
set row 0
foreach {unit group colour} [concat $legend {pins - white}] {
  set x [expr {-1.5 + 33.5 * $column}]
  set y [expr {-7 - 6 * $row}]
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 17 "\u25a0"
  add_label -position [list [expr {$x + 6}] $y] -anchor "left center" -color white -size 15 $unit
  if {[incr column] == 4} {
    set column 0
    incr row
  }
}

# Save the die and the legend
set picture $::env(FLOW_DIR)/reports/${stage}_floorplan.png
save_image -area [list -3 -24 [expr {$width + 3}] [expr {$height + 3}]] -resolution 0.27 $picture
puts "picture in $picture"
exit
