# expected miss: u_channel0.ev_repeat
# The AND of ev_repeat's new next state on channel 0 turned into an OR
s/^ *AND4x1_ASAP7_75t_L fix_cell_3 (/ OR4x1_ASAP7_75t_L fix_cell_3 (/
