# Every macro drawing ten times its specified power
set expected_miss "VDD drops"
set design_edit {
  dict for {master watts} $macro_watts {
    dict set macro_watts $master [expr {10.0 * $watts}]
  }
}
