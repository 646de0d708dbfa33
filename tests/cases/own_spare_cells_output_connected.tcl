# One spare NAND2 drives the input of its group's first inverter
set expected_miss "spare outputs connected"
set design_edit {
  set nand [lindex [lsort [lmap inst [$block getInsts] {
    if {![string match spare_*_nand20 [$inst getName]]} continue
    $inst getName
  }]] 0]
  set group [string range $nand 0 end-7]
  set net [odb::dbNet_create $block ${group}_edited]
  foreach name [list $nand ${group}_inv0] {
    [$block findInst $name] setDoNotTouch 0
  }
  [[[$block findInst ${group}_tie_lo] findITerm L] getNet] setDoNotTouch 0
  [[$block findInst $nand] findITerm Y] connect $net
  set iterm [[$block findInst ${group}_inv0] findITerm A]
  $iterm disconnect
  $iterm connect $net
}
