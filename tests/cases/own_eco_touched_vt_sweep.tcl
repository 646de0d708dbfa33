# One in twelve logic cells swapped to SLVT, 8.3% of the instances
set expected_miss "above 5.0%"
set design_edit {
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![string match *_ASAP7_75t_L [$master getName]]} continue
    if {[incr index] % 12 == 0} {
      set twin [$final_db findMaster [string range [$master getName] 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}
