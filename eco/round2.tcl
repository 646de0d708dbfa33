# Timing ECO round 2
set round_input 1_round1
set round_output 2_round2

# Repair hold in the shift mode alone. The port budgets scale with the period, so at 909 ps three port paths miss
# hold at FF in shift (scan_in to mc1_req_wdata[283] by 4.6 ps, pt_in_data to the pass-through's first stage by up
# to 1.4 ps), which the functional rounds do not time. Setup is left as round 1 left it.
set round_mode shift
set round_pull_hop ""
set round_slew_margin ""
set round_setup_moves {}

source eco/round.tcl
