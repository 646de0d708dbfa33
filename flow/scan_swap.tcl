# Scan flop swap
source flow/settings.tcl
set read_views 0
source flow/platform.tcl
read_db $flow_dir/2_2_pdn.odb

# Replace every plain flop by its scan twin under the same name. odb swaps only masters with the same pins, so the
# flop is rebuilt: the pins it shares keep their nets, the scan enable joins its port, and scan inputs stay open
# until the chains are stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> flop vt]} {
    set twin [$db findMaster [dict get $scan_twin $flop]_ASAP7_75t_$vt]
    set inst_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    dict incr swapped "$name -> [$twin getName]"
  } elseif {[$inst isBlock] || ![[$inst getMaster] isSequential]} {
    continue
  } else {
    dict incr kept $name
  }
}
dict for {swap count} $swapped {
  puts [format "%6d %s" $count $swap]
}

# Only the asynchronous-clear flops of the reset synchronizers and the clock gates stay without scan.
dict for {name count} $kept {
  puts [format "%6d %s kept" $count $name]
  if {![string match DFFASRHQN* $name] && ![string match ICG* $name]} {
    error "$count flops of $name have no scan twin"
  }
}
global_connect

write_db $flow_dir/3_1_scan_swap.odb
