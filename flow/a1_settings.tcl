# A1 metal-only revision settings

# Layers
# The patch routes on M2 to M4, with the vias V1 to V3 that join them and
# reach the cells' M1 pins. M2 to M4 carry most of the top's short local
# nets, so a patch that stays within the spare clusters of the register
# unit and the APB front end can be routed there. The clock network, the
# broadcast and egress buses and the grid's straps lie on M5 and above,
# and the cells' pins and rails on M1, so every mask from M5 up and M1
# itself is reused from A0.
set a1_bottom_layer M2
set a1_top_layer M4
set a1_held_layers {M1 M5 V4 M6 V5 M7 V6 M8 V7 M9 V8 Pad V9}

# Detailed routing calls before the stage gives up on violations
set a1_route_calls 4

# Decode nets that synthesis keeps by name for a metal change. Each is the
# net at the output of the driver that synthesis gave that name.
set a1_restart_known u_regs.restart_known
set a1_refused u_regs.refused
set a1_write_gap_timeout u_regs.write_gap_timeout

# Revision bit 0 moves from its tie-low cell to the tie-high cell beside it
set a1_revision_low {u_regs.g_revision[0].u_tie.low}
set a1_revision_high {u_regs.g_revision[0].u_tie.high}

# APB holding register of the write data. Its scan flops have only QN, so
# each bit's QN net carries the complement of the data bit.
set a1_wdata_flops {^u_apb\.hold_wdata\\?\[(\d+)\\?\]}

# Spares
# Instances are spare_<cluster>_<type> and tie nets spare_<cluster>_low
# and spare_<cluster>_high. A spare is free while every input is on its
# cluster's tie-low net and its output is open.
set a1_spare_pattern {^spare_(\d+)_([a-z0-9_]+)$}
set a1_spare_flop_type flop

# Loads moved to a new driver, before the patch's gates are connected:
# net whose loads move, net that takes them
set a1_moves [list \
  $a1_restart_known a1_restart_known \
  $a1_write_gap_timeout a1_write_gap_timeout \
  $a1_refused a1_refused \
  $a1_revision_low $a1_revision_high]

# Write data fields of the wide tests, first and last bit
set a1_fields {
  timeout {16 31}
  restart {8 15}
}

# No gate takes a cluster's tie-high net, whose cell the router may find
# no way into: a gate that needs a constant one repeats an input instead.

# Patch gates, mapped in this order onto the nearest free spare of their
# cell. An input is an A0 net by name, qn:FIELD for the complement of one
# bit of a field at its holding flop, low or high for the cluster's own tie
# net, or a net of the patch (a1_*). The holding flops stand in no order
# along the register, so each field's bits go to its gates by place, the
# nearest flop and gate first. The wide tests are ORs of the data bits,
# which NAND gates take from the complements. An AOI22 or OAI22 with two
# inputs tied low is a NAND2, so that one cluster ORs ten bits:
#   timeout_wide = |wdata[31:16], restart_wide = timeout_wide | |wdata[15:8]
#   restart_known' = restart_known & ~restart_wide
#   write_gap_timeout' = write_gap_timeout & ~timeout_wide
#   refused' = refused | (write_gap_timeout & timeout_wide)
# refused' may use the unpatched write enable, because refused only takes
# effect in an access's perform cycle, which that enable includes.
set a1_gates {
  timeout_or_a   NAND4xp75_ASAP7_75t_L {A qn:timeout B qn:timeout C qn:timeout D qn:timeout} a1_timeout_or_a
  timeout_or_b   NAND2x1_ASAP7_75t_L   {A qn:timeout B qn:timeout}                           a1_timeout_or_b
  timeout_or_c   AOI22x1_ASAP7_75t_L   {A1 qn:timeout A2 qn:timeout B1 low B2 low}           a1_timeout_or_c
  timeout_or_d   OAI22x1_ASAP7_75t_L   {A1 qn:timeout A2 low B1 qn:timeout B2 low}           a1_timeout_or_d
  timeout_none_a NOR4xp75_ASAP7_75t_L  {A a1_timeout_or_a B a1_timeout_or_b C a1_timeout_or_c D a1_timeout_or_d} a1_timeout_none_a
  timeout_or_e   NAND4xp75_ASAP7_75t_L {A qn:timeout B qn:timeout C qn:timeout D qn:timeout} a1_timeout_or_e
  timeout_or_f   NAND2x1_ASAP7_75t_L   {A qn:timeout B qn:timeout}                           a1_timeout_or_f
  timeout_none_b NOR2x1_ASAP7_75t_L    {A a1_timeout_or_e B a1_timeout_or_f}                 a1_timeout_none_b
  timeout_narrow AO22x1_ASAP7_75t_L    {A1 a1_timeout_none_a A2 a1_timeout_none_b B1 low B2 low} a1_timeout_narrow
  timeout_ok     BUFx4_ASAP7_75t_L     {A a1_timeout_narrow}                                 a1_timeout_ok
  restart_or_a   NAND4xp75_ASAP7_75t_L {A qn:restart B qn:restart C qn:restart D qn:restart} a1_restart_or_a
  restart_or_b   NAND2x1_ASAP7_75t_L   {A qn:restart B qn:restart}                           a1_restart_or_b
  restart_or_c   AOI22x1_ASAP7_75t_L   {A1 qn:restart A2 qn:restart B1 low B2 low}           a1_restart_or_c
  restart_none   NOR4xp75_ASAP7_75t_L  {A a1_restart_or_a B a1_restart_or_b C a1_restart_or_c D low} a1_restart_none
  restart_some   INVx1_ASAP7_75t_L     {A a1_restart_none}                                   a1_restart_some
  timeout_wide   INVx1_ASAP7_75t_L     {A a1_timeout_ok}                                     a1_timeout_wide
  restart_bad    INVx1_ASAP7_75t_L     {A u_regs.restart_known}                              a1_restart_unknown
  restart_ok     NOR4xp75_ASAP7_75t_L  {A a1_timeout_wide B a1_restart_unknown C a1_restart_some D low} a1_restart_known
  timeout_write  AO22x1_ASAP7_75t_L    {A1 u_regs.write_gap_timeout A2 a1_timeout_ok B1 low B2 low} a1_write_gap_timeout
  refuse         AO22x1_ASAP7_75t_L    {A1 u_regs.write_gap_timeout A2 a1_timeout_wide B1 u_regs.refused B2 u_regs.refused} a1_refused_gate
  refuse_buffer  BUFx4_ASAP7_75t_L     {A a1_refused_gate}                                   a1_refused
}

# The holding flops stand some 30 to 50 um from the register unit's
# decode, further than any gate but the buffer reaches, so the timeout test
# is buffered on its way there. The refusal drives the read value's zeroing
# and the error register through the cluster's buffer too.

# Reach of each spare cell at SS, from the spare stage's report. A net
# driven by another cell is judged by its slew in the record.
set a1_slew_limit 120.0
