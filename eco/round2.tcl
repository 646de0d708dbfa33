# Timing ECO round 2
set round_input 1_round1
set round_output 2_round2

# Only the failing paths are pulled together now. Round 1 has moved the groups of critical cells, and what is left
# comes from the routed wires of its new nets.
set round_pull_slack 0.0
set round_pull_hop 15

set round_slew_margin 15
set round_cap_margin 10

set round_setup_moves {vt_swap,sizeup,swap,buffer}
set round_setup_margin 5.0
set round_hold_margin 3.0

source eco/round.tcl
