# Timing ECO round 1
set round_input 0_base
set round_output 1_round1

source eco/round.tcl
