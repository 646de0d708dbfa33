# Extraction and the incremental route of an ECO

# Extract a database in an OpenROAD session of its own and write its SPEF. A session that routes never extracts,
# because extract_parasitics drops the router's patches from the database in memory.
proc extract_apart {db spef log} {
  puts "Extracting [file tail $db] apart, log in $log"
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec [auto_execok openroad] -no_init -no_splash -threads $::thread_count -exit flow/extract.tcl >& $log
}

# Read a SPEF for each corner, over any parasitics read before
# The SDC is read again after the parasitics: its port budgets count from the register that stands at the mean clock
# arrival when it is read. On run R1's database, the SDC read before the parasitics gave -7.5 ps of setup where the
# sign-off read -18.1 ps, and read after them it gave the sign-off's figure.
proc read_corner_spef {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/func.sdc
}

# An instance's footprint, place and orientation. ASAP7 names the Vt flavour in a master's last suffix, and the
# flavours differ only in their implant layers, so a Vt swap keeps the footprint and every wire on its pins.
proc instance_place {inst} {
  list [regsub {_(L|SL|R)$} [[$inst getMaster] getName] {}] [$inst getLocation] [$inst getOrient]
}

# A net's pins, with their instances' footprints, places and orientations
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[instance_place $inst]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Note every instance's place and every signal net's pins, ahead of an ECO's edits
proc eco_snapshot {} {
  set places {}
  set masters {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [instance_place $inst]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  dict create places $places masters $masters nets $nets
}

# The signal nets among those given whose wires end on one of their own pins where two collinear pieces meet. The
# router cuts wires at its tile edges, and the pieces stay cut in the database. Routed again on the same tiles,
# such an end makes the router take the pin for one in the tile where the pin has no access point, and it stops
# with DRT-1231, so these nets are routed again whole.
proc split_pin_nets {nets} {
  set decoder [odb::dbWireDecoder]
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set found {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # note each piece's ends with its direction
    $decoder begin $wire
    set ends {}
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in $paths} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$op in $points} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$layer ne "" && $last ne "" && $point ne $last} {
          set along [expr {[lindex $point 1] == [lindex $last 1] ? "x" : "y"}]
          dict lappend ends [list $layer {*}$last] $along
          dict lappend ends [list $layer {*}$point] $along
        }
        set last $point
      } else {
        set layer ""
        set last ""
      }
    }

    # find a cut between two collinear pieces on a pin shape of the net's own layer
    set cut 0
    dict for {end alongs} $ends {
      if {[llength $alongs] != 2 || [lindex $alongs 0] ne [lindex $alongs 1]} continue
      lassign $end layer x y
      foreach iterm [$net getITerms] {
        set bounds [$iterm getBBox]
        if {$x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax]} continue
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer box
          if {[$shape_layer getName] eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin]
              && $y <= [$box yMax]} {
            set cut 1
          }
        }
      }
      if {$cut} break
    }
    if {$cut} {
      lappend found $net
    }
  }
  return $found
}

# Legalize the cells that an ECO added or changed, drop the wires of each net whose pins changed or moved, and
# route those nets again around the untouched wiring. The snapshot and global_route -start_incremental must come
# before the edits. The rerouted nets are listed in their report, and the counts are returned.
proc route_eco_changes {before rerouted_report drc_report} {
  set block [ord::get_db_block]
  set places [dict get $before places]
  set masters [dict get $before masters]
  set old_nets [dict get $before nets]

  # legalize with every cell that the ECO left alone or only swapped to another Vt locked
  set locked {}
  set changed 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [instance_place $inst]} {
      incr changed
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # find the nets whose pins changed, moved or are new
  set rerouted {}
  set untouched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $old_nets $name] && [dict get $old_nets $name] eq [net_pins $net]} {
      lappend untouched $net
    } else {
      lappend rerouted $name
    }
  }
  set removed [llength [lmap name [dict keys $old_nets] {
    if {[$block findNet $name] ne "NULL"} continue
    set name
  }]]

  # add the untouched nets with a cut wire on a pin, and note the wires of the rest
  set cut_nets [lmap net [split_pin_nets $untouched] {$net getName}]
  set kept {}
  foreach net $untouched {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getName] ni $cut_nets} {
      dict set kept [$net getName] [list [$wire length] [$wire count]]
    }
  }
  lappend rerouted {*}$cut_nets
  puts "ECO: $changed instances added, resized or moved, $swapped swapped to another Vt, $removed nets removed,\
    [llength $rerouted] nets to route again ([llength $cut_nets] for a cut wire on a pin)"

  # drop their wires
  foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # update the guides of the changed nets and route them
  global_route -end_incremental
  set markers [route_in_detail $drc_report]

  # count the untouched nets whose wires the router had to change
  set disturbed {}
  dict for {name wire_data} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $wire_data} {
      lappend disturbed $name
    }
  }

  # list the rerouted nets
  set out [open $rerouted_report w]
  puts $out "$changed instances added, resized or moved, $swapped swapped to another Vt, $removed nets removed"
  puts $out "[llength $rerouted] nets routed again, [llength $cut_nets] of them for a cut wire on a pin:"
  foreach name [lsort $rerouted] {
    puts $out "  $name"
  }
  puts $out "[llength $disturbed] of [dict size $kept] untouched nets had their wires changed by the router:"
  foreach name [lsort $disturbed] {
    puts $out "  $name"
  }
  close $out
  puts "ECO: [llength $rerouted] nets routed again, [llength $disturbed] untouched nets changed by the router"
  dict create markers $markers changed $changed swapped $swapped rerouted [llength $rerouted] \
    cut [llength $cut_nets] disturbed [llength $disturbed]
}
