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

# A resized driver's net is routed again, which raised its slew by up to
# 16 ps in a trial round. A net whose driver an earlier round resized
# therefore gets a repeater in the next. Repeaters are kept for such nets
# and for drivers that no size mends, because a trial that resized only to
# 72 ps put 118 repeaters into the spine, and the router could not close
# it. Each pass takes the nets that the one before pushed over, such as
# those into a larger driver.
set slew_resize_steps 3
set slew_passes 3

# The last round adds repeaters only, because no later round would catch a
# resized driver's net that comes out slower once it is routed again
set last_round 4
set repeater_cell BUFx4_ASAP7_75t_L

# Hold
# Each level is repaired to its own hold target at 10 ps of uncertainty. The
# slice keeps 8 ps, because its hold reads 4 to 6 ps worse in flat timing of
# the top than alone; the top keeps 4 ps.
set hold_target [dict get {slice 8.0 top 4.0} $::env(ECO_LEVEL)]

# Paths from the top's input ports keep 22 ps. The project's flat timing of
# the top with its slices, one corner a session and with the slices' own
# clock networks in place of their views, reads them much lower than this
# two-corner session does. On release 1.2's B0 top the worst ingress input
# read 17.6 ps here at FF and 0.3 ps flat: flat, its register's clock
# arrived 23.7 ps later, the reference pin of the port budget 10.9 ps later
# and the data 4.4 ps sooner. 4 ps, those 17.3 ps and 0.7 ps give 22 ps.
# The slice's own ports are timed inside the flat top, so the slice keeps
# its one target.
set port_hold_target [dict get {slice 8.0 top 22.0} $::env(ECO_LEVEL)]
set hold_cell BUFx2_ASAP7_75t_L
set hold_cells_per_endpoint 4

# A delay goes only in front of a pin with this much setup slack at SS, so
# that no path that the loop or a port budget holds close loses slack
set hold_setup_keep 60.0

# Insert-and-head-release loop, whose setup slack is reported before and
# after the repair
set loop_endpoints [dict get {slice {u_release.*} top {}} $::env(ECO_LEVEL)]
