# Layout picture of one stage's database: IMAGE_STAGE names it (3_5_place_dp by default). A placed database shows
# cells, macros and the M9 straps; a routed one shows cells, macros and the signal and clock wires on M2 to M7.
source flow/image_setup.tcl

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[string match 6_* $stage] || [string match 5_* $stage]} {
  # routed: signal and clock wires on their layers, fill hidden so that the wiring shows
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  set resolution 0.15
} else {
  set resolution 0.1
}
save_image -area [list 0 0 $width $height] -resolution $resolution $::env(FLOW_DIR)/reports/$stage.png
exit
