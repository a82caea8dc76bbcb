# Top settings from clock tree to GDS

# Clock tree
# Built from LVT buffers and routed on M4 to M7, so its wires are estimated
# with the M5 values in place of the platform's 51 ohm/um. The slices'
# clock pins stay on the tree, which balances each slice's own insertion
# delay from its timing view against the top's registers.
# The trunk crosses the 540 um spine, so the two largest buffers are offered
# too. They took the registers' mean arrival at SS from 678 to 645 ps.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 25
# Longest net between two tree cells, in um. Unbounded, the subtrees
# behind the ingress gates kept nets of 120 um that read 89 ps at SS once
# extracted and came out 20 to 40 ps later than the tree had balanced them.
set clock_buffer_distance 50
set clock_skew_bound 60
set clock_slew_bound 45
set slice_clock_pin clk

# Delay cells in front of each slice's clock pin after the tree, 0 for none
set slice_clock_delays 0
set slice_clock_delay_cell BUFx4_ASAP7_75t_L

# Order of the leaves in each restitched chain: place (that of their first
# flop in the old chain) or arrival (bins of scan_arrival_bin ps of clock
# arrival, later bins first)
set scan_leaf_order place
set scan_arrival_bin 10.0

# Tree buffers are upsized at global route until no clock pin reads over
# 50 ps. Detailed routing lengthens some long branches, which read up to
# 16 ps more once extracted than on the routed estimates.
set clock_upsize_aim 50

# A tree net whose driver is already the largest buffer, and whose loads
# still read over this at global route, gets a buffer halfway to those
# loads. With spares, the root net of one ingress gate's subtree read
# 87.4 ps there and 84.3 ps routed, over the 80 ps clock-path limit.
set clock_split_aim 70

# Core clock distribution: the tree stage's own tree from the pin (stock),
# or a buffered trunk to a tap at each slice column (trunk). The trunk met
# its slew and the top-to-slice skew, but the top's hold buffers took 8.0%
# of cell area against 5.1% on the stock tree under the same hold repair,
# so the stock tree stays (runs record Top clock distribution).
set clock_distribution stock

# Core clock trunk, from the pin to a tap at each slice column. Repeaters
# stand at most this far apart, in um, which keeps each segment under the
# 56 ps that a trunk net may read on the flow's own extraction. Each
# column's register tap is delayed by pad buffers until its registers meet
# the slices' registers, which sit a slice tree behind their pins.
set clock_trunk_buffer BUFx24_ASAP7_75t_L
set clock_trunk_spacing 80.0
set clock_leaf_root_buffer BUFx16f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_limit 16

# Skew between the top's registers and the slices' own, in ps
set slice_skew_target 100

# Timing repair
# Hold is repaired once, on the routed and extracted layout, 9 ps past the
# 5 ps uncertainty at SS and FF, which covers B0's 10 ps uncertainty and
# its own 4 ps target. Sign-off's extraction read the top's worst hold at
# FF 2.5 ps below the flow's own in release 1.1, and 4.0 ps below it on the
# egress relays' outputs at a margin of 3 ps, so 6 ps served up to release
# 1.2. With the spares, an A0 repaired at 6 ps took 2,313 hold buffers and
# left its B0 3,772 to add, over the cap of 5% of A0's cells.
set setup_margin 10
set routed_hold_margin 9

# Further hold margin on the ingress inputs' paths in the routed repair, in
# ps, so that A0 repairs them to B0's own target for the ports (22 ps, plan,
# section B0 ECO). With none, B0 put 3,040 delays on the ingress entries'
# data inputs of an A0 with spares, over its cap; 0 up to release 1.2.
set routed_port_hold_extra 13
set routed_slew_limit 90

# Global route
# A quarter of every layer held back, as in the slice, left 60,000 gcell
# edges over capacity in the spine and the west port region
set route_adjustment 0.10
set congestion_iterations 100

# Detailed route
set route_passes 15

# Fill, one filler of each size for every threshold flavour in use
set filler_cells {}
foreach flavour {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
