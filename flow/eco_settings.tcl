# B0 ECO settings

# Change cap
# At most 5% of A0's placed cells, taps, fillers and macros aside, may be
# added, resized or moved
set change_share 0.05

# Slew
# Data nets are repaired to 85 ps on the flow's extraction, 5 ps inside
# B0's 90 ps limit, because that extraction and sign-off's differ by a few
# ps on long spine wires
set slew_target 85.0
set slew_resize_steps 3
set repeater_cell BUFx4_ASAP7_75t_L

# Hold
# Each level is repaired to its own hold target at 10 ps of uncertainty. The
# slice keeps 8 ps, because its hold reads 4 to 6 ps worse in flat timing of
# the top than alone; the top keeps 4 ps.
set hold_target [dict get {slice 8.0 top 4.0} $::env(ECO_LEVEL)]
set hold_cell BUFx2_ASAP7_75t_L
set hold_cells_per_endpoint 4

# A delay goes only in front of a pin with this much setup slack at SS, so
# that no path that the loop or a port budget holds close loses slack
set hold_setup_keep 60.0

# Insert-and-head-release loop, whose setup slack is reported before and
# after the repair
set loop_endpoints [dict get {slice {u_release.*} top {}} $::env(ECO_LEVEL)]
