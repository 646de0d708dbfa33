# Lookup request valid on the east edge
source flow/settings.tcl
set expected_miss "lk0_req_valid on the east edge"
set design_edit {
  set die_box [$block getDieArea]
  foreach pin [[$block findBTerm lk0_req_valid] getBPins] {
    foreach box [$pin getBoxes] {
      set width [expr {[$box xMax] - [$box xMin]}]
      set y [$box yMin]
      set height [expr {[$box yMax] - [$box yMin]}]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {[$die_box xMax] - $width}] $y [$die_box xMax] \
        [expr {$y + $height}]
    }
  }
}
