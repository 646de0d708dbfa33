# Timing ECO round 2
set round_input 1_round1
set round_output 2_round2

# Round 2 takes every default of eco/round.tcl and pulls only the failing paths together. Round 1 has moved the
# groups of critical cells, and what is left comes from the routed wires of its new nets.
source eco/round.tcl
