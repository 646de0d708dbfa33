# Timing ECO round 1
set round_input 0_base
set round_output 1_round1

# Swap the cells of the failing paths to SLVT, and nothing else. A Vt swap keeps the footprint and every wire, so
# the round reroutes only the nets of its hold buffers. On R6's database at 909 ps the 59 failing endpoints missed
# by at most 23.2 ps, in paths of 16 to 20 cells.
set round_pull_hop ""
set round_slew_margin ""
set round_setup_moves {vt_swap}

source eco/round.tcl
