# Error log of channel 1 moved one site west
# The macro is FIRM, so it is freed for the move and made FIRM again.
set expected_miss "macro changed"
set design_edit {
  set macro [$block findInst u_channel1.u_errlog.u_log.u_macro]
  if {$macro eq "NULL"} {
    error "no macro u_channel1.u_errlog.u_log.u_macro"
  }
  set status [$macro getPlacementStatus]
  $macro setPlacementStatus PLACED
  set location [$macro getLocation]
  $macro setLocation [expr {[lindex $location 0] - 54}] [lindex $location 1]
  $macro setPlacementStatus $status
}
