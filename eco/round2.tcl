# Timing ECO round 2
set round_input 1_round1
set round_output 2_round2

# Swap the cells of the paths that round 1 left failing to SLVT, timed on round 1's extracted parasitics. Round 1
# repairs on placement estimates for the nets it changes, and on run R10's base it left one endpoint at -0.3 ps
# at SS once extracted. Hold is repaired in the functional mode as in round 1. On R10's base the shift mode met
# hold at 909 ps (+4.1 ps at FF), so no round repairs it; each round's timing reports both modes.
set round_pull_hop ""
set round_slew_margin ""
set round_setup_moves {vt_swap}

source eco/round.tcl
