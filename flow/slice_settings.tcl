# Slice layout settings

# Floorplan
# The core is a 1.4:1 rectangle at 50% utilization, banks included, sized
# from the trial synthesis at STREAMS = 8:
#   cells after synthesis               4,018 um2 (26,620 cells, 6,358 flops)
#   scan flops, 6,358 x 0.0729 um2        464 um2 (SDFHx1 over DFFHQNx1)
#   four banks, 4 x 33.25 x 46.80       6,224 um2
#   total                              10,706 um2, so a core of 21,412 um2
#   width  sqrt(1.4 x 21,412) = 173.1 um, 3,206 sites of 0.054 um
#   height 173.1 / 1.4        = 123.7 um, 458 rows of 0.270 um
# The height is then taken to 449 rows (121.23 um, 51.0%, 1.43:1), because
# with a row count of 16n + 1 the lower banks mirror the upper ones about
# mid-height within 0.1 um while every bank pin stays on an M4 track.
set site_name asap7sc7p5t
set core_sites 3206
set core_rows 449

# Keep the rails 1.08 um inside the die, so that only M6 carries supply pins
set core_margin 1.08

# Centre each stack on mid-height with its read pins towards the joint, so
# that the four read fields meet at the centre of the datapath column. The
# joint is 1.8 um, the least at which the pins of both banks lie on M4
# tracks.
set bank_master fakeram7_64x256
set bank_gap 1.80
set bank_halo 2.16

# Signal pins on the north edge, in interface order
set pin_layer M5
set pin_length 0.48
set pin_track_step 4
set pin_order {
  clk rst_n
  ins_valid ins_data ins_credit
  rel_valid rel_data rel_ready
  rtq_valid rtq_data rtq_credit
  cfg_timeout cfg_restart_valid cfg_restart_stream cfg_restart_seq
  evt_window_drop evt_late_drop evt_duplicate evt_retransmit
  scan_en scan_in scan_out
}

# M6 bands reserved for the top's ingress bus, clear of the read and write
# fields, where the bank pins fill every M4 track and the slice needs M6
set band_layer M6
set band_share [expr {1.0 / 3.0}]
set band_avoids {rd_out wd_in}
set band_pin_clearance 0.25

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_pitch 0.54
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Scan
set scan_chains 4
set scan_balance 0.10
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

# Registers of the insert-and-release loop, whose hold endpoints are
# counted apart: the valid bitmap, the expected numbers, the head state and
# the arbiter's pointer
set loop_registers {u_release.slot_valid* u_release.expected* u_release.head_ready*
  u_release.u_arbiter.after_last*}

# Cells that repair may not use, as in synthesis: flops without scan twins,
# latches, the RVT flavour (present only for the wrapper's clock gate) and
# the weak x1p and xp cells that the platform bars for routing
set dont_use_cells {
  DFFHQx4_* DFFLQ* DFFHQN* DFFASRHQN* DHL* DLL* SDFL* ICG*
  *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7*
}

# Repair data nets to 90 ps, 25% inside the 120 ps limit of the SDC, so that
# B0's tighter limit needs no new repeaters
set repair_slew_margin 25
set repair_cap_margin 10
