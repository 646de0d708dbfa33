# 1,200 extra buffers of 0.26 um2 each (about 1.3 points of the core), beyond the listed utilization miss
source flow/settings.tcl
set expected_miss "utilization"
set design_edit {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  for {set i 0} {$i < 1200} {incr i} {
    odb::dbInst_create $block $master extra_area_$i
  }
}
