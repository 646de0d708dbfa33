# First flops of core chain 0 and of the APB chain exchanged
source flow/settings.tcl
set expected_miss "mixes or misplaces clocks"
set design_edit {
  set heads {}
  foreach port {scan_in[0] scan_in[16]} {
    set net [[$block findBTerm $port] getNet]
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend heads [$iterm getInst]
      }
    }
  }
  set nets {}
  foreach head $heads {
    lappend nets [[$head findITerm SI] getNet] [[$head findITerm QN] getNet]
    [$head findITerm SI] disconnect
    [$head findITerm QN] disconnect
  }
  lassign $heads core_head apb_head
  lassign $nets core_in core_out apb_in apb_out
  [$core_head findITerm SI] connect $apb_in
  [$core_head findITerm QN] connect $apb_out
  [$apb_head findITerm SI] connect $core_in
  [$apb_head findITerm QN] connect $core_out
}
