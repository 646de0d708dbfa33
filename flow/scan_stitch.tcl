# Scan chain stitching
source flow/settings.tcl
set read_views 0
source flow/platform.tcl
read_db $flow_dir/3_3_place_gp.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Follow a clock net up through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  global roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set term [$driver findITerm $input]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set root [clock_root [$term getNet]]
      }
    }
  }
  set roots($name) $root
  return $root
}

# Return the flop that drives a net, looking back through buffers and inverters, or nothing.
proc driving_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# sort scan flops by clock
set domains [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
foreach inst [concat {*}[dict values $domains]] {
  if {[string match $scan_first_stage_pattern [$inst getName]]} {
    dict set first_stages [$inst getName] 1
    continue
  }
  set source [driving_flop [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  if {[clock_root [[$source findITerm CLK] getNet]] ne [clock_root [[$inst findITerm CLK] getNet]]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "[dict size $first_stages] synchronizer first stages found"

# Order flops in horizontal bands, west to east and back, and cut the order into equal chains.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc order_chains {flops count} {
  set sorted [lsort -integer -index 2 [lmap inst $flops {concat $inst [location $inst]}]]
  set total [llength $sorted]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $sorted [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set band [lsort -integer -index 1 $band]
    if {$chain % 2} {
      set band [lreverse $band]
    }
    lappend chains [lmap entry $band {lindex $entry 0}]
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage, so such a flop moves one place up its chain.
proc settle_end {chain} {
  global first_stages
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index > 0 && [dict exists $first_stages [[lindex $chain $index] getName]]} {incr index -1} {}
  if {$index < $last} {
    set chain [concat [lrange $chain 0 [expr {$index - 1}]] [lrange $chain [expr {$index + 1}] end] \
      [list [lindex $chain $index]]]
  }
  return $chain
}

# Return the net that a scan input port feeds, past its port buffer. The RTL leaves the scan inputs unread, so
# the port buffer is added here, at the pin, for the detailed placer to legalize.
proc chain_input {index} {
  set bterm [$::block findBTerm "$::scan_in_port\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::scan_in_port\[$index\]"]
    $bterm connect $net
  }
  set loads [$net getITerms]
  set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    lassign $::port_buffer cell input output
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] "scan_in_buffer_$index"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {min(max([$box xMin], [$::core xMin]), [$::core xMax] - 1000)}] \
      [expr {min(max([$box yMin], [$::core yMin]), [$::core yMax] - 1000)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect [odb::dbNet_create $::block "scan_in_buffered_$index"]
  }
  return [[$buffer findITerm Y] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Hang a scan output port on a net. The tie that holds the port low is removed with the buffers behind it, and
# the buffer next to the port stays as its port buffer.
proc chain_output {index net} {
  set bterm [$::block findBTerm "$::scan_out_port\[$index\]"]
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    $bterm disconnect
    odb::dbNet_destroy $port_net
    $bterm connect $net
    return
  }
  set port_buffer [$driver getInst]
  set input [$port_buffer findITerm A]
  set upstream [$input getNet]
  $input disconnect
  while {$upstream ne "NULL" && [llength [$upstream getITerms]] <= 1} {
    set driver [net_driver $upstream]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set inst_input [$inst findITerm A]
      if {$inst_input ne "NULL"} {
        set next [$inst_input getNet]
        $inst_input disconnect
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $upstream
    set upstream $next
  }
  $input connect $net
}

proc stitch {chain index} {
  set previous [chain_input $index]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  chain_output $index $previous
}

# sixteen chains on the core clock, one on the APB clock
set core_flops [dict get $domains core_clk]
set apb_flops [dict get $domains apb_clk]
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains], expected core_clk and apb_clk"
}
set chains [concat [order_chains $core_flops $scan_chains_core] [order_chains $apb_flops $scan_chains_apb]]
set report [open $flow_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set chain [settle_end $chain]
  stitch $chain $index
  set clock [expr {$index < $scan_chains_core ? "core_clk" : "apb_clk"}]
  set line [format "chain %2d %-8s %5d flops, first %s, last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $line
  puts $report $line
  incr index
}
close $report
global_connect

write_db $flow_dir/3_4_scan_stitch.odb
