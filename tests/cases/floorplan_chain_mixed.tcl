# First flops of core chain 0 and of the APB chain exchanged
source flow/settings.tcl
set expected_miss "mixes or misplaces clocks"
set design_edit {
  set heads {}
  foreach port {scan_in[0] scan_in[16]} {
    set net [[$block findBTerm $port] getNet]
    set head ""
    # follow port and repair buffers to the first scan input
    while {$head eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set head [$iterm getInst]
        } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$head eq "" && $next eq ""} {
        error "no scan input found behind $port"
      }
      set net $next
    }
    lappend heads $head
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
