# Slice settings from clock tree to GDS

# Clock tree
# The tree is built from LVT buffers and routed on M4 and M5, so its wires
# are estimated with the M5 values in place of the platform's 51 ohm/um.
# The skew bound leaves 20 ps of the 80 ps target for routing, and the
# slew bound at SS keeps the typical corner well under 60 ps.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 25
set clock_skew_bound 60
set clock_slew_bound 45
set bank_clock_pin clk

# Tree wires stay under 80 um between cells, bank feeds included, and
# buffers are upsized at global route until no clock pin reads over 70 ps,
# so that the extracted tree keeps 10 ps below the 80 ps clock-path limit
set clock_buffer_distance 80
set clock_upsize_aim 70

# Each bank's clock is aimed 30 ps ahead of the registers' mean arrival,
# within the skew target, because every bank input needs 50 ps of hold and
# the read path from the bank is the longer one
set bank_clock_buffer BUFx12_ASAP7_75t_L
set bank_clock_lead 30

# Timing repair
# Hold is repaired once, on the routed and extracted layout, 7 ps past the
# 5 ps uncertainty at SS and FF. That covers the 0.3 ps by which sign-off's
# extraction read the slice's worst hold below the flow's own in release
# 1.1, and the 4 to 6 ps that a slice's hold loses in flat timing of the top.
set setup_margin 10
set routed_hold_margin 7
set routed_slew_limit 90

# Global route
set route_adjustment 0.25
set congestion_iterations 100

# Fill
# The filler placement matches each gap's threshold implant, so every
# flavour in use needs its own fillers
set filler_cells {}
foreach flavour {L SL R} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
