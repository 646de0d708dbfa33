# Signal routing up to M8
source flow/settings.tcl
set signal_layers M2-M8
set expected_miss "signal_layers"
