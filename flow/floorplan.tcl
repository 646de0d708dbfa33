# Floorplan
source flow/settings.tcl
source flow/platform.tcl

read_verilog $flow_dir/1_synth.v
link_design $top

# add up cell area as it will be after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    set twin [$db findMaster [dict get $scan_twin $flop]_ASAP7_75t_$vt]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}
set core_area [expr {($cell_area + $scan_area + $macro_area) / $core_utilization}]

# Solve (w - 2m)(aw - 2m) = core area for the die width w, then snap the core to sites and rows.
set margin $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($a * $die_width - 2.0 * $margin) / $row_height) * $row_height}]
puts [format "Sizing at %.0f%% utilization and ratio %.1f gives a core of %.3f x %.3f um" \
  [expr {100.0 * $core_utilization}] $a $core_width $core_height]

# The outline was frozen with the RTL. It stays whatever the sizing above gives now.
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

puts [format "Cells %.1f um2 (%d flops, %.1f um2 more as scan flops), macros %.1f um2" \
  $cell_area $flop_count $scan_area $macro_area]
puts [format "Die %.3f x %.3f um (height/width %.4f), core %.3f x %.3f um at %.1f%% utilization" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Give each tied pin its own tie cell. The new cells stand near loads that are not placed yet, so they are left
# for the global placer.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
    $inst setPlacementStatus NONE
  }
}

# record the outline for later stages
set handle [open $flow_dir/reports/floorplan.txt w]
puts $handle [format "die_width_um %.3f\ndie_height_um %.3f\ncore_width_um %.3f\ncore_height_um %.3f" \
  $die_width $die_height $core_width $core_height]
puts $handle [format "cell_area_um2 %.1f\nscan_area_um2 %.1f\nmacro_area_um2 %.1f\nflops %d" \
  $cell_area $scan_area $macro_area $flop_count]
close $handle

# place macros, pins and taps
source flow/macros.tcl
source flow/pins.tcl
source flow/taps.tcl

write_db $flow_dir/2_1_floorplan.odb
