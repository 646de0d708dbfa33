# Changed cells

# A master's name without its Vt suffix
proc footprint {master} {
  regsub {_(L|SL|R)$} $master {}
}

# Sort two cell-state dicts (name to master, location and orientation) into added, removed, resized,
# Vt-swapped and moved cells, each cell once
proc cell_changes {before after} {
  set changes [dict create added {} removed {} resized {} vt_swapped {} moved {}]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    lassign $state new_master new_location new_orient
    if {[footprint $master] ne [footprint $new_master]} {
      dict lappend changes resized $name
    } elseif {$master ne $new_master} {
      dict lappend changes vt_swapped $name
    } elseif {[list $location $orient] ne [list $new_location $new_orient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}
