# Flow settings with 8 um pin channels
source flow/settings.tcl
set pin_channel 8.0
