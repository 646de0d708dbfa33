# Controller request valid of channel 1 on the west edge
set expected_miss "controller: 1 of"
set design_edit {
  set die_box [$block getDieArea]
  foreach pin [[$block findBTerm mc1_req_valid] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set width [expr {[$box xMax] - [$box xMin]}]
      set y [$box yMin]
      set height [expr {[$box yMax] - [$box yMin]}]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [$die_box xMin] $y [expr {[$die_box xMin] + $width}] [expr {$y + $height}]
    }
  }
}
