# One in a hundred logic cells swapped to SLVT, 1% of the instances: within the timing ECO's 5%, above the fix's 0.5%
set expected_miss "above 0.5%"
set design_edit {
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {![string match *_ASAP7_75t_L [$master getName]] || [$inst isDoNotTouch]} continue
    if {[incr index] % 100 == 0} {
      set twin [$final_db findMaster [string range [$master getName] 0 end-1]SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}
