# Every group of the third grid column removed
set expected_miss "from their nearest group"
set design_edit {
  foreach net [$block getNets] {
    if {[string match spare_r??c02_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_r??c02_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
}
