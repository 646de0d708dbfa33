# Layout picture with the spare groups marked
source flow/image_setup.tcl
puts "spare picture of $stage, die $width by $height um"

# Highlight the spare cells and find each group's centre
set centres [dict create]
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([^_]+)_} $name -> group]} continue
  gui::highlight_inst $name 4
  incr spares
  set box [$inst getBBox]
  dict lappend centres $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "  $spares spare cells in [dict size $centres] groups"

# Show the cells and macros, with a ring label at each group
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
dict for {group points} $centres {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  add_label -position [list $x $y] -anchor center -color yellow -size 28 "O"
}
save_image -area [list 0 0 $width $height] -resolution 0.1 $::env(FLOW_DIR)/reports/${stage}_spares.png
exit
