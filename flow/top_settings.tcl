# Top layout settings

# Floorplan
# The outline follows from the slice, two rows of three around the spine:
#   width  west port region 20 + 3 slices + 2 channels of 11.5 + east port region 12
#   height 2 slices + spine 60, with a margin of 1.6 above and below
# The spine carries the ingress bus beside the egress buses, because the bus
# is repeated there: 1,545 wires at 75% of 36.5 tracks per um need 56.4 um.
# Slice origins go on a 0.432 um grid, a multiple of both the M5 pitch and
# the site width, so that every slice pin lies on a top M5 track.
set site_name asap7sc7p5t
set slice_master seq_slice
set west_region 20.0
set east_region 12.0
set channel 11.5
set spine 60.0
set margin 1.6
set slice_grid 0.432
set core_margin 1.08

# Keep the top's cells off the slices, out of the channels and out of the
# margins behind them
set slice_halo 0.54

# Pins
# Ingress on the west edge and egress on the east, both on M4, with the
# data bits of the three links side by side. The north pins stand over
# the north ends of the two port regions, whose rows reach the edge, so
# that each pin has a buffer beside it. Over a channel, which holds no
# cells, an output pin was 125 um of wire from its last buffer, and 107
# north pins broke the 120 ps slew limit.
set edge_pin_layer M4
set north_pin_layer M5
set pin_length 0.48
set pin_width 0.024
set west_pin_span 0.90
set stream_bits {32 33 34 35 36 37 38 39}
set east_pin_step 0.192
set north_pin_step 0.096
set north_west_pins {rtx_valid rtx_data rtx_ready scan_en test_mode scan_in scan_out}
set north_east_pins {clk rst_n pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}
set apb_chain_pins {scan_in[8] scan_out[8]}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
# M1 and M2 rails join M7 straps through stacked vias, so that the spine
# keeps M4 and M6 for the egress buses. M7 also meets the slices' M6
# supply pins, and M8 and M9 carry the current from the bump points. M8 and
# M9 hold no signals, so their straps are at the deck's widest (2 um) and
# twice as dense as M7's. The M7 and M9 pitches are set near these values
# from the slice columns, so that a pair of straps crosses the middle of
# each slice and the bumps stand beside it (see the power grid stage).
set rail_pitch 0.54
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_spacing 0.48
set m7_strap_pitch 10.8
set m8_strap_width 2.0
set m8_strap_spacing 3.4
set m8_strap_pitch 10.8
set m9_strap_width 2.0
set m9_strap_pitch 12.5
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Bump points: each bump is a 16 um pad over one M9 strap, fed at three
# points along it. The bumps of one rail stand 50 um apart along the
# straps and on every fourth strap of that rail across them, which is a
# quarter of the column pitch (46.8 um).
set bump_pitch 50.0
set bump_pad 16.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Scan
set scan_core_chains 8
set scan_balance 0.10
set sync_pattern {(^|\.)u_(\w+_)?sync\.}
set scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

# Placement
set place_density 0.60

# Longest unbuffered wire after placement, in um, ports under case analysis
# included. The test mode's net runs from its pin in the north-west to the
# resets in the north-east, and a 405 um piece of it, routed on M6 above
# the north slices, read 226 ps at SS once extracted, where no routed
# repair could mend it.
set max_wire_length 250

# The insert-and-release loop lies inside the slices, so no top register
# counts as one of its endpoints
set loop_registers {}

# Cells that repair may not use, as in synthesis
set dont_use_cells {
  DFFHQx4_* DFFLQ* DFFHQN* DFFASRHQN* DHL* DLL* SDFL* ICG*
  *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*
}

# Repair data nets to 90 ps, 25% inside the 120 ps limit of the SDC, so that
# B0's tighter limit needs no new repeaters on the broadcast bus
set repair_slew_margin 25
set repair_cap_margin 10
