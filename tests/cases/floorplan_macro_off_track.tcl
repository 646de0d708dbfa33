# Repair queue moved off the M4 track grid
source flow/settings.tcl
set expected_miss "off the M4 tracks"
set design_edit {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation $x [expr {$y + 32}]
      break
    }
  }
}
