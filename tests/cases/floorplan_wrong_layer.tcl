# Flow settings with signal routing up to M8
source flow/settings.tcl
set signal_layers M2-M8
