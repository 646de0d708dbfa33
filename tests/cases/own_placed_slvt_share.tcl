# Three in ten logic cells swapped to SLVT
set expected_miss "SLVT 30"
set design_edit {
  set db [ord::get_db]
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *_ASAP7_75t_L [$master getName]]} continue
    if {[string match TAPCELL* [$master getName]]} continue
    if {$index % 10 < 3} {
      set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
    incr index
  }
}
