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

# Revision bit 0 moves from its tie-low cell to a spare inverter whose
# input stays on its cluster's tie-low net. The tie-high cell beside bit 0
# is not used, because on the current A0 the router finds no access point
# on its pin under the register unit's M2 and M3 wires.
set a1_revision_low {u_regs.g_revision[0].u_tie.low}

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
  $a1_revision_low a1_revision_one]

# Inverters that take a new input: net that the inverter drives, net of
# the patch that becomes its input. The refusal reaches the read value's
# zeroing and the error register through the inverter that drives it,
# which the layout sized for its 30 or more loads and no spare could
# replace. The net on the inverter's old input is in:NET in the gate
# table.
set a1_inverter_inputs [list $a1_refused a1_refused_input]

# Write data fields of the wide tests, first and last bit
set a1_fields {
  timeout {16 31}
  restart {8 15}
}

# Cells that OR data bits from their complements, with the inputs that
# take bits. Bit inputs left over repeat a bit, and the other inputs are
# tied low: an AOI22 with one AND pair tied low is a NAND2, and so is an
# OAI22 with one input of each OR pair tied low. An INV passes one bit.
set a1_or_cells {
  NAND4xp75_ASAP7_75t_L {A B C D}
  NAND2x1_ASAP7_75t_L   {A B}
  AOI22x1_ASAP7_75t_L   {A1 A2}
  OAI22x1_ASAP7_75t_L   {A1 B1}
  INVx1_ASAP7_75t_L     {A}
}

# Patch gates. An input is an A0 net by name, a net of the patch (a1_*),
# low for the cluster's own tie net, or in:NET as above. No gate takes a
# cluster's tie-high net, whose cell the router may find no way into. The
# wide tests are ORs of the data bits, which the OR gates take from the
# complements. An AO22 with its B pair tied low is an AND2.
#   timeout_wide = |wdata[31:16], restart_wide = timeout_wide | |wdata[15:8]
#   restart_known' = restart_known & ~restart_wide
#   write_gap_timeout' = write_gap_timeout & ~timeout_wide
#   refused' = refused | (write_gap_timeout & timeout_wide), given as the
#   new input ~refused & ~(write_gap_timeout & timeout_wide) of the
#   inverter that drives refused
# refused' may use the unpatched write enable, because refused only takes
# effect in an access's perform cycle, which that enable includes.
#
# An OR gate (or qn:FIELD) takes bits of one field and stands on any OR
# cell with bit inputs enough for them. The holding flops stand in no
# order and may lie in two places, so each field has two groups of four
# OR gates, each group finished by a NOR gate beside them and carried to
# the register unit's decode by a buffer (BUFx4, 92 um of reach). The
# mapping gives each bit to a gate by place. A gate that takes no bit is
# left out, and so is a gate whose inputs' gates are all left out. On a
# NOR gate an input whose gate is left out stays tied low, and on any
# other gate it repeats another input of its own gate, which keeps a
# NAND or AND gate's function. The NOR gates stand on a NOR2 or INV where
# they have that few inputs left.
set a1_gates {
  timeout_a_or_a   or qn:timeout a1_timeout_a_or_a
  timeout_a_or_b   or qn:timeout a1_timeout_a_or_b
  timeout_a_or_c   or qn:timeout a1_timeout_a_or_c
  timeout_a_or_d   or qn:timeout a1_timeout_a_or_d
  timeout_a_none   {NOR4xp75_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L} {A a1_timeout_a_or_a B a1_timeout_a_or_b C a1_timeout_a_or_c D a1_timeout_a_or_d} a1_timeout_a_none
  timeout_a_clear  BUFx4_ASAP7_75t_L     {A a1_timeout_a_none}                                 a1_timeout_a_clear
  timeout_b_or_a   or qn:timeout a1_timeout_b_or_a
  timeout_b_or_b   or qn:timeout a1_timeout_b_or_b
  timeout_b_or_c   or qn:timeout a1_timeout_b_or_c
  timeout_b_or_d   or qn:timeout a1_timeout_b_or_d
  timeout_b_none   {NOR4xp75_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L} {A a1_timeout_b_or_a B a1_timeout_b_or_b C a1_timeout_b_or_c D a1_timeout_b_or_d} a1_timeout_b_none
  timeout_b_clear  BUFx4_ASAP7_75t_L     {A a1_timeout_b_none}                                 a1_timeout_b_clear
  restart_a_or_a   or qn:restart a1_restart_a_or_a
  restart_a_or_b   or qn:restart a1_restart_a_or_b
  restart_a_or_c   or qn:restart a1_restart_a_or_c
  restart_a_or_d   or qn:restart a1_restart_a_or_d
  restart_a_none   {NOR4xp75_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L} {A a1_restart_a_or_a B a1_restart_a_or_b C a1_restart_a_or_c D a1_restart_a_or_d} a1_restart_a_none
  restart_a_clear  BUFx4_ASAP7_75t_L     {A a1_restart_a_none}                                 a1_restart_a_clear
  restart_b_or_a   or qn:restart a1_restart_b_or_a
  restart_b_or_b   or qn:restart a1_restart_b_or_b
  restart_b_or_c   or qn:restart a1_restart_b_or_c
  restart_b_or_d   or qn:restart a1_restart_b_or_d
  restart_b_none   {NOR4xp75_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L} {A a1_restart_b_or_a B a1_restart_b_or_b C a1_restart_b_or_c D a1_restart_b_or_d} a1_restart_b_none
  restart_b_clear  BUFx4_ASAP7_75t_L     {A a1_restart_b_none}                                 a1_restart_b_clear
  timeout_ok       AO22x1_ASAP7_75t_L    {A1 a1_timeout_a_clear A2 a1_timeout_b_clear B1 low B2 low} a1_timeout_ok
  timeout_wide     INVx1_ASAP7_75t_L     {A a1_timeout_ok}                                     a1_timeout_wide
  restart_block    NAND4xp75_ASAP7_75t_L {A u_regs.restart_known B a1_timeout_ok C a1_restart_a_clear D a1_restart_b_clear} a1_restart_block
  restart_ok       INVx1_ASAP7_75t_L     {A a1_restart_block}                                  a1_restart_known
  timeout_write    AO22x1_ASAP7_75t_L    {A1 u_regs.write_gap_timeout A2 a1_timeout_ok B1 low B2 low} a1_write_gap_timeout
  refuse_test      NAND2x1_ASAP7_75t_L   {A u_regs.write_gap_timeout B a1_timeout_wide}        a1_refuse_test
  refuse           AO22x1_ASAP7_75t_L    {A1 in:u_regs.refused A2 a1_refuse_test B1 low B2 low} a1_refused_gate
  refuse_buffer    BUFx4_ASAP7_75t_L     {A a1_refused_gate}                                   a1_refused_input
  revision_one     INVx1_ASAP7_75t_L     {A low}                                               a1_revision_one
}

# Mapping
# Every net that a spare drives or reads is judged by the ratio of its
# estimate to its driver's reach at SS with one typical load: the estimate
# of its routed length times the margin, and the wire that its load beyond
# that one input costs. The length is the box around the pins of a net
# that the patch routes anew, and for an A0 net that keeps its wires and
# gains a pin, their length and the distance from each new pin to its
# nearest wire on the patch's layers. The ratio may not pass 1. In trial
# routes on two candidate A0s, the routed length came to at most 1.52
# times the estimate on every net estimated at 8 um or more (1.67 on one
# of 5 um, 3.4 um more), and the holding flops' long nets read up to 1.24
# times the reach model's slew at their routed length and load, which the
# margin covered with 5% of reach to spare.
set a1_route_margin 1.5

# Signal pins of a spare that one M2 track over it, free of A0 wires of
# other nets, serves
set a1_pins_per_track 2

# Cost of one more OR gate, against the fourth power of a bit's ratio,
# when the OR gates' spares are chosen
set a1_gate_cost 0.05

# A ratio under this target counts as the target when gates are placed,
# so that a gate whose nets are all well within reach is free to stand
# where it crowds no other
set a1_ratio_target 0.8

# Each gate is tried on every free spare of its cells within this
# distance, in um, of its own
set a1_search_radius 100.0

# An OR gate's NOR gate is tried on every spare within this distance, in
# um, of the OR gate's new place, when the two move together
set a1_group_radius 30.0

# Between places of equal ratio, the mapping keeps each spare of the patch
# under this many neighbours of the patch that abut it in its row, closer
# than the gap in um, or stand over or under it in a neighbouring row.
# Three used AOI22 and OAI22 spares side by side in clusters stacked three
# rows deep left router shorts between their pins' nets and the cluster's
# tie net.
set a1_spare_gap 0.1
set a1_spare_neighbours 2

# Rounds of gate moves and bit assignments before the mapping stops
set a1_search_rounds 20

# Transition limit on data nets, in ps
set a1_slew_limit 120.0
