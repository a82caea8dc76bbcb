# Spare cell settings

# Names
# Every spare and its tie nets carry the prefix, followed by the cluster's
# number: spare_17_nand2, spare_17_low, spare_17_high
set spare_prefix spare_

# Placement: the gates of one cluster
# All LVT. The four-input gates and the hold buffer exist only as xp
# cells, which the flow's repair may not use, but spares are placed by
# script and never sized, so the bar does not apply. The kit has no
# two-input multiplexer: AO22 with one of the inverters on the select
# serves as one, which is why a cluster has two inverters.
set spare_gates {
  inv_a INVx1_ASAP7_75t_L
  inv_b INVx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  nand4 NAND4xp75_ASAP7_75t_L
  nor4 NOR4xp75_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  buf BUFx4_ASAP7_75t_L
  hold HB1xp67_ASAP7_75t_L
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Placement: how many clusters and where
# The share is taken against the cells at global placement, which the
# tree and the repairs raise by a tenth in the slice and a fifth at the
# top, so the spares end near 1.1% of each level's final instances. Where
# the bins below need more clusters than the share gives, the bins win.
set spare_share 0.012

# Target registers are counted in bins of this size, in um. From a cluster
# at the centre of a bin's registers, every one of them lies within 30 um
# of wire, inside an INVx1's reach at SS (36 um on M2, its slowest layer).
set spare_bin 30.0

# Every bin with at least this many registers of one target unit gets a
# cluster first. The APB holding registers spread over about 45 um, and
# their scan flops' outputs drive about 27 um within the transition limit,
# so a branch from one of their nets to a cluster two bins away doubled
# that net in the trial A1 (46 to 93 um, 66 to 138 ps at SS). The share
# given by register counts alone had put up to six clusters into the
# densest bin and none into some others.
set spare_bin_registers 8

# Every target unit gets at least this many clusters. A change of the
# register map starts at the APB holding registers and reduces a 32-bit
# data word there. A cluster has two four-input gates, so four clusters
# reduce a word to eight signals beside its registers. With two clusters
# the APB front end left the trial A1's NOR4, whose reach is 22.8 um,
# 31.6 um from its load.
set spare_unit_minimum 4

# Then every tile of about this size, in um, that holds rows and no
# cluster gets one
set spare_tile 100.0

# Clusters start at least this far from a bank or a slice, in um, outside
# the banks' 2.16 um halo
set spare_block_clearance 2.5

# Units that late changes touch, as name patterns of their cells, by level.
# Only registers keep their unit's name after synthesis, so the bins follow
# the registers. The register unit includes each slice's configuration copy
# (u_regs.cfg_*), which stands by that slice's pins.
set spare_units_slice {
  window u_window.*
  release u_release.*
  gap u_gap.*
}
set spare_units_top {
  registers u_regs.*
  apb u_apb.*
  dispatch u_dispatch.*
  retransmit u_retransmit.*
}

# Placement: the revision code's tie cells at the top
# Each bit's wrapper holds a tie-low cell, which drives the bit in A0, and
# a tie-high cell beside it, so that a metal-only change can move the load
# over. The high cell stands at most this far from the low one, in sites.
set revision_tie_pattern {^u_regs\.g_revision\\?\[(\d+)\\?\]\.u_tie\.u_(low|high)$}
set revision_bits 4
set revision_gap_sites 4

# Clock tree: the flip-flop of each cluster
# It enters after the tree is built, because a dont_touch flop stops the
# tree builder. Its clock and data pins go on the cluster's tie-low net, so
# it holds no scan twin and joins no chain.
set spare_flop DFFHQNx1_ASAP7_75t_L

# Reach
# The wire length that a spare drives to one typical input within the
# data-path transition limit at SS, with its own input at that limit too,
# on each signal layer
set spare_reach_limit 120.0
set spare_reach_input_slew 120.0
set spare_reach_load NAND2x1_ASAP7_75t_L
