# Scan flop in chain 3 with its scan enable tied low
# The chain still traces from scan_in to scan_out, but the flop takes its functional input while shifting.
set expected_miss "chain 3"
set netlist_edit {
  set flop [lindex [dict get $chain_flops 3] 100]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] case_scan_enable_tie]
  set low [odb::dbNet_create $block case_scan_enable_low]
  [$tie findITerm L] connect $low
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $low
  puts "scan enable of [$flop getName] tied low"
}
