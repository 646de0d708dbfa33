# Scan chain trace and netlist for the shift simulation
source flow/settings.tcl

set out_dir $::env(SCAN_OUT)
set chain_count [expr {$scan_chains_core + $scan_chains_apb}]

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
puts "Tracing $chain_count chains in $::env(SCAN_DB)"

# Loads reached from a net through buffers and inverters: scan inputs and scan output ports, each with the number
# of inverters passed on the way. Functional loads, output ports among them, are passed by.
proc reached {net inversions {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$depth < 8 && [regexp {^(BUF|INV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set step [string match INV* $master]
        lappend found {*}[reached [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Follow each chain from scan_in to scan_out. Every SDFH flop inverts, since it has only QN.
set chain_flops [dict create]
set trace_misses 0
set data [open $out_dir/chains.dat w]
set report [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set port_out "$scan_out_port\[$chain\]"
  set flops {}
  set visited [dict create]
  set inversions 0
  set problem ""
  set net [expr {$port_in eq "NULL" ? "NULL" : [$port_in getNet]}]
  if {$net eq "NULL"} {
    set problem "$scan_in_port\[$chain\] is missing or unconnected"
  }
  while {$problem eq ""} {
    set loads [reached $net 0]
    set next_flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at $scan_in_port\[$chain\]"}]
    if {[llength $next_flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $next_flops 0 1]
      if {[dict exists $visited [$inst getName]]} {
        set problem "loops back to [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      lappend flops $inst
      incr inversions [expr {[lindex $next_flops 0 2] + 1}]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "QN of [$inst getName] is open"
      }
    } elseif {[llength $next_flops] == 0 && [llength $ports] == 1 && [lindex $ports 0 1] eq $port_out} {
      incr inversions [lindex $ports 0 2]
      break
    } elseif {[llength $next_flops] + [llength $ports] == 0} {
      set problem "ends $where without reaching $port_out"
    } else {
      set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
      set problem "forks $where into [join $names {, }]"
    }
  }
  dict set chain_flops $chain $flops
  if {$problem ne ""} {
    puts "  chain $chain: $problem"
    puts $report "chain $chain: $problem"
    puts $data "$chain -1 0"
    incr trace_misses
    continue
  }
  set line [format "chain %2d %5d flops, %4d inversions, first %s, last %s" $chain [llength $flops] $inversions \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "  $line"
  puts $report $line
  puts $data "$chain [llength $flops] [expr {$inversions % 2}]"
}
close $data
close $report

# Count scan flops left out of every chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}[lmap {chain flops} $chain_flops {llength $flops}]]
puts "$chained of $scan_flops scan flops traced in chains"

# Apply a bad input from tests/cases to the netlist, after the chains are read
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  puts "Editing the netlist with $::env(SCAN_CASE)"
  source $::env(SCAN_CASE)
  eval $netlist_edit
}

# Write the netlist without cells that have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/netlist.v

# List the masters for the cell models
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical_only} {
    dict set masters [[$inst getMaster] getName] 1
  }
}
set handle [open $out_dir/masters.txt w]
puts $handle [join [lsort [dict keys $masters]] \n]
close $handle
puts "Netlist written with [dict size $masters] masters"
puts "$trace_misses chains could not be traced"
exit 0
