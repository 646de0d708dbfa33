# Scan inputs of two neighbours in a chain swapped
# Every cell keeps its master and place, so only the scan trace can see it.
set expected_miss "scan connection changed at 2 pins"
set design_edit {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
    if {[llength $flops] == 2} break
  }
  lassign $flops first second
  set first_net [[$first findITerm SI] getNet]
  set second_net [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_net
  [$second findITerm SI] connect $first_net
}
