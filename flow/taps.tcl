# Tap and end cells
# Rows are cut one halo around each macro, and every row piece gets its own taps at both ends.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Drop row pieces shorter than 14 um with their taps. They appear where a halo overhangs the mouth of a pin
# channel, and tapcell's own -row_min_width removes every piece but the first of each row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] >= $min_row_length * $dbu} continue
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] getName] eq $tap_cell && [$cell yMin] == [$box yMin]
        && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr dropped
}
puts "Dropped $dropped row pieces shorter than $min_row_length um"

# report the shortest row pieces
set lengths {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend lengths [expr {double([$box xMax] - [$box xMin]) / $dbu}]
}
set lengths [lsort -real $lengths]
set short [llength [lmap length $lengths {expr {$length < $min_row_length ? $length : [continue]}}]]
puts [format "%d rows, shortest %.2f um, %d shorter than %.1f um" [llength $lengths] [lindex $lengths 0] \
  $short $min_row_length]
