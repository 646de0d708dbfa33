# Timing ECO round 1
set round_input 0_base
set round_output 1_round1

# Pull the cells of the paths under round_pull_slack ps onto their loads where a hop is longer than
# round_pull_hop um. On R3's database the mux between the spare and the pick of controller 0 stands about 100 um
# west of its output registers, so the controller ready crosses the block twice. Paths that still pass are left
# alone. A first trial that pulled every path under 25 ps moved 381 cells, including the mux of controller 1, and
# read -230 ps once routed, where the repair session's estimate had read +6 ps.
set round_pull_slack 0.0
set round_pull_hop 15

# slew and capacitance margins in percent of the cells' limits, as in the base's routed repair
set round_slew_margin 15
set round_cap_margin 10

# Setup moves run in this order, one repair_timing call for each entry. Buffer removal is left out: it merges the
# global routes of the two nets at the buffer's pin, and the routes of a pulled buffer no longer reach it
# (GRT-0703).
set round_setup_moves {vt_swap,sizeup,swap,buffer}
set round_setup_margin 5.0
set round_hold_margin 3.0

source eco/round.tcl
