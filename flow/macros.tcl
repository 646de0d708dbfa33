# Macro placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [core_bounds] core_x0 core_y0 core_x1 core_y1

# Walk the fan-in of a macro back, around clocks, resets and enables, and return the channel whose lookup or
# controller ports are reached first, with the depth in cells.
proc nearest_channel {macro} {
  set seen [dict create [$macro getName] 1]
  set frontier [list $macro]
  for {set depth 1} {$depth <= 32 && [llength $frontier]} {incr depth} {
    set votes [dict create]
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
        if {[llength [$net getITerms]] > 32} continue
        foreach bterm [$net getBTerms] {
          if {[regexp {^(?:lk|mc)(\d)_} [$bterm getName] -> channel]} {
            dict incr votes $channel
          }
        }
        foreach driver [$net getITerms] {
          set driver_inst [$driver getInst]
          if {[$driver isOutputSignal] && ![dict exists $seen [$driver_inst getName]]} {
            dict set seen [$driver_inst getName] 1
            lappend next $driver_inst
          }
        }
      }
    }
    if {[dict size $votes] == 1} {
      return [list [lindex [dict keys $votes] 0] $depth]
    }
    if {[dict size $votes] > 1} {
      error "[$macro getName] is as close to both channels, $depth cells back"
    }
    set frontier $next
  }
  error "no lookup or controller port in the fan-in of [$macro getName]"
}

# sort macros by master and channel
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} continue
  lassign [nearest_channel $inst] channel depth
  puts "[$inst getName] ($master): channel $channel, $depth cells back from its ports"
  dict lappend groups $channel,$master $inst
}
foreach channel {0 1} {
  foreach {master count} {fakeregfile_128x64 4 fakeregfile_64x64 1 fakeram_256x64 1} {
    if {![dict exists $groups $channel,$master] || [llength [dict get $groups $channel,$master]] != $count} {
      error "channel $channel needs $count $master, found [llength [dict get $groups $channel,$master]]"
    }
  }
}

proc snap_x {x} {
  expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}
}
proc snap_down {y} {
  expr {floor($y / $::macro_pin_grid + 1e-6) * $::macro_pin_grid}
}
proc snap_up {y} {
  expr {ceil($y / $::macro_pin_grid - 1e-6) * $::macro_pin_grid}
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
proc place {inst x y} {
  $inst setOrient $::macro_orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  lassign [size_of $inst] width height
  puts [format "  %-48s %-20s at (%8.3f, %8.3f) to (%8.3f, %8.3f) %s" [$inst getName] \
    [[$inst getMaster] getName] $x $y [expr {$x + $width}] [expr {$y + $height}] $::macro_orientation]
  lappend ::placed [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# Each half holds a row of four shadow banks and, toward the middle of the die, a row with the repair queue and the
# error log. Both rows end at the controller strip, pins face west, and each pin face opens onto its own channel.
set east_end [snap_x [expr {$core_x1 - $east_strip}]]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set placed {}
set pin_channels {}
foreach channel {0 1} {
  set banks {}
  foreach name [lsort -dictionary [lmap bank [dict get $groups $channel,fakeregfile_128x64] {$bank getName}]] {
    lappend banks [$block findInst $name]
  }
  set queue [dict get $groups $channel,fakeregfile_64x64]
  set log [dict get $groups $channel,fakeram_256x64]
  lassign [size_of [lindex $banks 0]] bank_width bank_height
  lassign [size_of $queue] queue_width queue_height
  lassign [size_of $log] log_width log_height
  set second_height [expr {max($queue_height, $log_height)}]

  # rows from the middle outward, flush with the neighbouring halo
  if {$channel == 0} {
    set second_y [snap_down [expr {$middle - $macro_halo / 2.0 - $second_height}]]
    set bank_y [snap_down [expr {$second_y - $macro_halo - $bank_height}]]
    set band [expr {$bank_y - $core_y0}]
  } else {
    set second_y [snap_up [expr {$middle + $macro_halo / 2.0}]]
    set bank_y [snap_up [expr {$second_y + $second_height + $macro_halo}]]
    set band [expr {$core_y1 - $bank_y - $bank_height}]
  }
  if {$band < $min_edge_band} {
    error [format "channel %d: %.2f um left between the bank row and the edge" $channel $band]
  }
  puts [format "Channel %d: bank row at y %.3f, queue and log at y %.3f, %.2f um of rows at the edge" \
    $channel $bank_y $second_y $band]

  # banks, east to west
  set x $east_end
  foreach bank [lreverse $banks] {
    set x [snap_x [expr {$x - $bank_width}]]
    place $bank $x $bank_y
    set face $x
    set x [expr {$x - $pin_channel}]
    lappend pin_channels [list $x $bank_y $face [expr {$bank_y + $bank_height}]]
  }

  # error log at the east end, repair queue west of its pin channel
  set x [snap_x [expr {$east_end - $log_width}]]
  set log_y [expr {$channel == 0 ? $second_y + $second_height - $log_height : $second_y}]
  place $log $x $log_y
  lappend pin_channels [list [expr {$x - $pin_channel}] $log_y $x [expr {$log_y + $log_height}]]
  set x [snap_x [expr {$x - $pin_channel - $queue_width}]]
  # The queue's height is no multiple of the pin grid, so its top-aligned place is snapped down onto the grid: pins
  # off the M4 tracks had no access for the detailed router.
  set queue_y [expr {$channel == 0 ? [snap_down [expr {$second_y + $second_height - $queue_height}]] : $second_y}]
  place $queue $x $queue_y
  lappend pin_channels [list [expr {$x - $pin_channel}] $queue_y $x [expr {$queue_y + $queue_height}]]
}

# Keep the global placer to half density in the pin channels, so that the macros' hold buffers find room there.
foreach box $pin_channels {
  lassign $box x0 y0 x1 y1
  create_blockage -region [list [expr {$x0 + $macro_halo}] $y0 [expr {$x1 - $macro_halo}] $y1] -max_density 50
}
