# Pin placement
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
lassign [core_bounds] core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# Pin sites along an edge between lo and hi: every few tracks of each pin layer, sorted by position.
proc sites {layers lo hi} {
  set found {}
  foreach layer $layers {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set tracks [expr {$layer in $::pin_layers_horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set step [dict get $::pin_track_step $layer]
    set index 0
    foreach track $tracks {
      set position [expr {double($track) / $::dbu}]
      if {$index % $step == 0 && $position >= $lo && $position <= $hi} {
        lappend found [list $position $layer]
      }
      incr index
    }
  }
  lsort -real -index 0 $found
}

# Spread pins evenly over the sites of a span, in the order given.
proc place_group {pins edge lo hi} {
  set layers [expr {$edge in {west east} ? $::pin_layers_horizontal : $::pin_layers_vertical}]
  set free [sites $layers $lo $hi]
  set count [llength $pins]
  if {$count > [llength $free]} {
    error [format "%d pins on the %s edge from %.2f to %.2f um, but only %d sites" $count $edge $lo $hi [llength $free]]
  }
  set index 0
  foreach pin $pins {
    lassign [lindex $free [expr {$index * [llength $free] / $count}]] position layer
    place_one $pin $edge $layer $position
    incr index
  }
  puts [format "%-5s %4d pins from %7.2f to %7.2f um on %s" $edge $count $lo $hi [join $layers /]]
}

proc place_one {pin edge layer position} {
  set width [[$::tech findLayer $layer] getWidth]
  set width [expr {double($width) / $::dbu}]
  set half [expr {$::pin_length / 2.0}]
  switch $edge {
    west  { set location [list $half $position]; set size [list $::pin_length $width] }
    east  { set location [list [expr {$::die_x1 - $half}] $position]; set size [list $::pin_length $width] }
    south { set location [list $position $half]; set size [list $width $::pin_length] }
    north { set location [list $position [expr {$::die_y1 - $half}]]; set size [list $width $::pin_length] }
  }
  place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# lookup pipeline on the west edge, channel 0 in the south half
place_group [ports lk0_*] west $core_y0 [expr {$middle_y - $clock_pin_gap}]
place_group [ports lk1_*] west [expr {$middle_y + $clock_pin_gap}] $core_y1

# memory controller on the east edge, with the core clock and reset at its middle
place_group [ports mc0_*] east $core_y0 [expr {$middle_y - $clock_pin_gap}]
place_group [ports mc1_*] east [expr {$middle_y + $clock_pin_gap}] $core_y1
lassign [lindex [sites M6 [expr {$middle_y - 0.1}] [expr {$middle_y + 0.1}]] 0] clock_y
place_one core_clk east M6 $clock_y
lassign [lindex [sites M4 [expr {$middle_y - 1.2}] [expr {$middle_y - 0.8}]] 0] reset_y
place_one core_rst_n east M4 $reset_y
puts [format "east  core_clk at %.3f um, core_rst_n at %.3f um" $clock_y $reset_y]

# pass-through bus across the middle of the south and north edges, bit for bit above each other
set pass_lo [expr {$middle_x - $pass_through_span / 2.0}]
set pass_hi [expr {$middle_x + $pass_through_span / 2.0}]
place_group [concat [ports pt_in_data*] pt_in_valid] south $pass_lo $pass_hi
place_group [concat [ports pt_out_data*] pt_out_valid] north $pass_lo $pass_hi

# APB and interrupt at the west end of the north edge, scan at the east end
set apb_pins [concat apb_clk apb_rst_n [ports apb_p*] irq]
place_group $apb_pins north $core_x0 [expr {$pass_lo - $clock_pin_gap}]
set scan_pins [concat scan_en test_mode [ports scan_in*] [ports scan_out*]]
place_group $scan_pins north [expr {$pass_hi + $clock_pin_gap}] $core_x1

# every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "Unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced pins left unplaced"
}
