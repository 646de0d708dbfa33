# Functional patch of the routed database
package require json
set ::env(ECO_MODE) func
source eco/setup.tcl
source flow/router.tcl
source flow/eco_route.tcl
source eco/changes.tcl
source eco/fix/stage.tcl

set patch_input $::env(FIX_INPUT)
set patch_output $::env(FIX_OUTPUT)
set plan_file $::env(FIX_PLAN)
file mkdir $flow_dir/reports
set handle [open $flow_dir/reports/${patch_output}_patch.txt w]
puts "Patch $patch_output from $patch_input with $plan_file at $eco_period ps"
open_eco $flow_dir/$patch_input.odb $flow_dir/$patch_input.spef 1
report_slack "before the patch, $patch_input"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An instance's centre in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The centre of the cell that drives a net, or of its port
proc driver_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [centre $driver]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  error "net [$net getName] has no driver"
}

# The database escapes the brackets of names that came from escaped Verilog identifiers, and the netlists that the
# plan reads do not.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_inst {name} {
  [ord::get_db_block] findInst [db_name $name]
}
proc find_net {name} {
  [ord::get_db_block] findNet [db_name $name]
}

# read the plan
set source [open $plan_file]
set plan [json::json2dict [read $source]]
close $source
set cells [dict get $plan cells]
set reconnections [dict get $plan reconnections]
puts "Plan: [llength $cells] cells to add, [llength $reconnections] register inputs to reconnect"

# note the cells and nets and start the incremental global route
set before_cells [cell_states]
set before [eco_snapshot]
global_route -start_incremental

# Find the register that each new net ends at, through the new cells that it feeds. A new cell is first placed on
# that register, and an existing net with several equivalent copies is taken from the copy whose driver stands
# nearest to it.
proc output_pin {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name of the plan is not in the libraries"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "master $master_name has no output"
}
set cell_output [dict create]
foreach cell $cells {
  set pin [output_pin [dict get $cell master]]
  dict set cell_output [dict get $cell name] [dict get [dict get $cell pins] $pin new]
  dict set cell_output_pin [dict get $cell name] $pin
}
set net_register [dict create]
set net_loads [dict create]
foreach cell $cells {
  dict for {pin ref} [dict get $cell pins] {
    if {[dict exists $ref new] && $pin ne [dict get $cell_output_pin [dict get $cell name]]} {
      dict lappend net_loads [dict get $ref new] [dict get $cell name]
    }
  }
}
foreach link $reconnections {
  set inst [find_inst [dict get $link instance]]
  if {$inst eq "NULL"} {
    error "register [dict get $link instance] is not in the database"
  }
  dict set link target $inst
  if {[dict exists $link net new]} {
    dict set net_register [dict get $link net new] $inst
  }
}
for {set pass 0} {$pass < [llength $cells]} {incr pass} {
  foreach cell $cells {
    set output [dict get $cell_output [dict get $cell name]]
    if {[dict exists $net_register $output]} continue
    foreach load [expr {[dict exists $net_loads $output] ? [dict get $net_loads $output] : {}}] {
      set load_net [dict get $cell_output $load]
      if {[dict exists $net_register $load_net]} {
        dict set net_register $output [dict get $net_register $load_net]
        break
      }
    }
  }
}

# Choose an existing net among its equivalent copies: the one whose driver is nearest to the register
proc nearest_net {names register} {
  set block [ord::get_db_block]
  lassign [centre $register] x0 y0
  set best ""
  foreach name $names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "net $name of the plan is not in the database"
    }
    lassign [driver_place $net] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# make the new nets
set new_nets [dict create]
foreach cell $cells {
  set name [dict get $cell_output [dict get $cell name]]
  if {[find_net $name] ne "NULL"} {
    error "net $name of the plan already exists"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}
proc plan_net {ref register} {
  if {[dict exists $ref new]} {
    return [dict get $::new_nets [dict get $ref new]]
  }
  nearest_net [dict get $ref existing] $register
}

# add the new cells, each on the register that it feeds
set added {}
foreach cell $cells {
  set name [dict get $cell name]
  set output [dict get $cell_output $name]
  if {![dict exists $net_register $output]} {
    error "new cell $name feeds no register that the plan reconnects"
  }
  set register [dict get $net_register $output]
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "master [dict get $cell master] of $name is not in the libraries"
  }
  if {[find_inst $name] ne "NULL"} {
    error "instance $name of the plan already exists"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin ref} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    $iterm connect [plan_net $ref $register]
  }
  lassign [centre $register] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# Move each new cell to the middle of its drivers and loads, from the register side inwards, a few times over
proc partner_places {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} continue
      lassign [centre [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list $xs $ys
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [lreverse $added] {
    lassign [partner_places $inst] xs ys
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  }
}

# reconnect the registers' data inputs and note the nets that lose a load
set loosened {}
foreach link $reconnections {
  set inst [find_inst [dict get $link instance]]
  set iterm [$inst findITerm [dict get $link pin]]
  set old [$iterm getNet]
  set net [plan_net [dict get $link net] $inst]
  if {$old ne "NULL"} {
    lappend loosened $old
  }
  $iterm disconnect
  $iterm connect $net
  puts $handle "[dict get $link instance]/[dict get $link pin]: [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Remove the gates left without a load, and then the gates that fed only them. Registers, macros, clock gates and
# tie cells stay.
proc has_load {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set removed {}
set queue $loosened
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_load $net]} continue
  set driver [net_driver $net]
  if {$driver ne ""} {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|TIE)} [$master getName]]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial] && $input ni $queue} {
        lappend queue $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "Added [llength $added] cells, reconnected [llength $reconnections] register inputs, removed [llength $removed]\
  cells left without a load"

# The plan lists the cells that it expects to go. A difference means that the plan and the database disagree.
set expected [lsort [lmap cell [dict get $plan dead] {db_name [dict get $cell name]}]]
if {$expected ne [lsort $removed]} {
  error "removed cells differ from the plan's: removed [lsort $removed], planned $expected"
}
foreach name [lsort $removed] {
  puts $handle "removed $name"
}
report_slack "patched, new nets estimated from the placement"

# legalize the new cells and route their nets again over the untouched wiring
set eco [route_eco_changes $before $flow_dir/reports/${patch_output}_rerouted.txt \
  $flow_dir/reports/${patch_output}_drc.rpt]
set antenna_nets [check_antennas -report_file $flow_dir/reports/${patch_output}_antennas.txt]
puts "Nets with antenna violations: $antenna_nets"
write_db $flow_dir/$patch_output.odb

# list the changed cells, with the counts of rerouted nets and markers
write_stage_changes $before_cells $eco $antenna_nets $flow_dir/reports/${patch_output}_changes.txt $handle
close $handle
puts "Patch $patch_output written: [dict get $eco rerouted] nets rerouted, [dict get $eco markers] router markers"
