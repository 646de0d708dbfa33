# Pin channels of 8 um
source flow/settings.tcl
set pin_channel 8.0
set expected_miss "pin_channel"
