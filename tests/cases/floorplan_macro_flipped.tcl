# Shadow bank mirrored, pins facing east
source flow/settings.tcl
set expected_miss "is MY, not R0"
set design_edit {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      break
    }
  }
}
