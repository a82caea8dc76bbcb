Clock tree and chain ends
=========================

The B0 top of release 1.0 fails sign-off's slew check on one pin of the
frozen clock tree. This record measures the clock trees and the scan chain
ends of both levels of release 1.0 with ``make tree-report``. It runs
``flow/clock_tree_report.tcl`` on a level's final database with the
sign-off parasitics and the functional constraints, clocks propagated. For
every clock gate, and for the ungated part of each clock, the report gives
the sinks and the pin of worst slew, with the routed length of that pin's
net and its trunk length, the Manhattan distance between the centres of the
driving cell and the pin's cell. For each scan output it traces the last
flop of the chain and gives its distances to the port, its clock driver,
its clock gate and its functional loads.

Release 1.0
-----------

You run the report at SS on the saved databases of release 1.0 by
overriding its inputs, where ``SAVED`` holds each level's final database
and sign-off parasitics and, for the top, the slice's timing view::

   make tree-report TREE_SLICE_ODB=$SAVED/seq_slice/11_final.odb TREE_SLICE_SPEF=$SAVED/seq_slice/SS.spef \
     TREE_TOP_ODB=$SAVED/seq_top/11_final.odb TREE_TOP_SPEF=$SAVED/seq_top/SS.spef \
     TREE_TOP_SLICE_LIB=$SAVED/seq_top/seq_slice_ss.lib

Each level took under 5 s. The walk from the clock ports reached every pin
of the timer's clock network, 7,318 in the slice and 18,616 at the top::

   worst clock pin u_banks.g_bank[0].u_sram.u_macro_clock_driver/A at 89.8 ps, trunk 157.8 um
   worst clock pin clkbuf_2_0__f__16902_/A at 101.9 ps, trunk 147.2 um

=====  ===================================================  =====  =====  =====  ==============================================
level  worst clock pin                                      slew   wire   trunk  driver
=====  ===================================================  =====  =====  =====  ==============================================
slice  ``u_banks.g_bank[0].u_sram.u_macro_clock_driver/A``  89.8   158.5  157.8  ``u_banks.g_bank[0].u_sram.u_macro_clock_tap``
top    ``clkbuf_2_0__f__16902_/A``                          101.9  238.5  147.2  ``clkbuf_0__16902_``
=====  ===================================================  =====  =====  =====  ==============================================

Slews are in ps and lengths in um. The top's pin lies below the gate
``g_egress[1].u_merge.u_head_gate.u_cell``. The end of chain 0,
``g_egress[1].u_merge.out_data[131]``, is one of that gate's 256 sinks. It
stands 147.8 um from the gate and 178.7 um from its only functional load,
but 3.1 um from its leaf buffer, so the tree reaches it over one long
unbuffered net. The end of chain 4, ``g_egress[1].u_merge.second_data[17]``, was
pulled away in the same way, 97.7 um from its gate and 98.0 um from its
load, though its subtree stays at 52.7 ps. The other eleven chain ends lie
within 33 um of their loads.

Against the constraints' clock-path limit of 80 ps, the top has three pins over it: the
one above and two branch buffers of the ungated core tree on a 241.5 um net,
``clkbuf_12_0__f_clk/A`` at 81.7 ps and ``clkbuf_12_1__f_clk/A`` at
80.3 ps. The slice has one, the input of bank 0's clock driver, fed by its
tap buffer over 158.5 um of wire.

Every chain end has exactly one functional load, so the nearest and the
farthest are the same. Distances are in um, and an ungated flop has no gate
distance.

=====  ===========  =========================================================  ===========  =====  ======  =====  =====
level  port         last flop                                                  location     port   driver  gate   load
=====  ===========  =========================================================  ===========  =====  ======  =====  =====
slice  scan_out[0]  ``u_input.port_data[150]$_DFF_P_``                         55.2,121.6   95.8   3.0     41.7   4.4
slice  scan_out[1]  ``u_input.port_data[254]$_DFF_P_``                         75.1,121.6   76.1   5.6     50.6   0.6
slice  scan_out[2]  ``u_output.u_fifo.g_entry[0].entry_data[76]$_DFF_P_``      111.5,121.6  39.8   5.3     31.5   19.1
slice  scan_out[3]  ``u_gap.evt_retransmit$_SDFF_PP0_``                        141.8,121.1  10.3   5.8     \-     7.7
top    scan_out[0]  ``g_egress[1].u_merge.out_data[131]$_DFF_P_``              178.4,181.3  293.7  3.1     147.8  178.7
top    scan_out[1]  ``g_ingress[0].u_ingress.g_entry[8].data_q[144]$_DFF_P_``  189.7,158.6  327.5  8.4     66.6   1.8
top    scan_out[2]  ``g_ingress[0].u_ingress.g_entry[6].data_q[237]$_DFF_P_``  119.4,180.8  234.9  12.2    28.5   1.5
top    scan_out[3]  ``slice_rst_n[0]$_DFF_P_``                                 51.9,157.8   190.4  23.4    \-     32.9
top    scan_out[4]  ``g_egress[1].u_merge.second_data[17]$_DFF_P_``            221.2,172.9  344.4  19.3    97.7   98.0
top    scan_out[5]  ``g_ingress[1].u_ingress.g_entry[8].data_q[23]$_DFF_P_``   185.9,128.1  353.8  1.5     69.0   0.5
top    scan_out[6]  ``g_ingress[1].u_ingress.g_entry[3].data_q[12]$_DFF_P_``   117.5,127.3  286.1  6.7     56.5   2.2
top    scan_out[7]  ``slice_rst_n[3]$_DFF_P_``                                 52.6,134.3   214.1  14.2    \-     7.4
top    scan_out[8]  ``u_apb.hold_wdata[2]$_DFFE_PP_``                          532.3,183.7  173.8  4.9     \-     0.8
=====  ===========  =========================================================  ===========  =====  ======  =====  =====

These clock subtrees have a worst pin over 60 ps.

=====  ===================================================  =====  ===================================================  =====  =====  =====
level  subtree                                              sinks  worst pin                                            slew   wire   trunk
=====  ===================================================  =====  ===================================================  =====  =====  =====
slice  ``clk``, ungated                                     1242   ``u_banks.g_bank[0].u_sram.u_macro_clock_driver/A``  89.8   158.5  157.8
slice  ``u_write_buffer.g_entry[0].u_gate.u_cell``          256    ``clkbuf_leaf_2__07394_/A``                          74.0   222.9  49.4
slice  ``u_write_buffer.g_entry[6].u_gate.u_cell``          256    ``clkbuf_leaf_0__07388_/A``                          72.4   221.2  48.4
slice  ``u_write_buffer.g_entry[7].u_gate.u_cell``          256    ``clkbuf_leaf_13__07387_/A``                         70.2   215.9  57.0
slice  ``u_write_buffer.u_bypass_gate.u_cell``              256    ``clkbuf_leaf_2__07385_/A``                          62.7   183.4  37.9
slice  ``u_input.u_queue.g_entry[5].u_gate.u_cell``         256    ``clkbuf_leaf_4__07402_/A``                          62.7   188.6  64.2
slice  ``u_input.u_queue.g_entry[0].u_gate.u_cell``         256    ``clkbuf_leaf_5__07396_/A``                          62.7   220.4  60.1
slice  ``u_input.u_queue.g_entry[4].u_gate.u_cell``         256    ``clkbuf_leaf_5__07401_/A``                          62.5   194.5  67.0
top    ``g_egress[1].u_merge.u_head_gate.u_cell``           256    ``clkbuf_2_0__f__16902_/A``                          101.9  238.5  147.2
top    ``clk``, ungated                                     2388   ``clkbuf_12_0__f_clk/A``                             81.7   241.5  119.9
top    ``g_ingress[0].u_ingress.g_entry[2].u_gate.u_cell``  256    ``clkbuf_leaf_18__16889_/A``                         69.3   148.5  35.8
top    ``g_ingress[1].u_ingress.u_bus_gate.u_cell``         256    ``clkbuf_leaf_24__16860_/A``                         68.3   81.2   38.9
top    ``g_ingress[0].u_ingress.g_entry[5].u_gate.u_cell``  256    ``clkbuf_leaf_27__16886_/A``                         68.1   147.7  39.9
top    ``g_ingress[1].u_ingress.g_entry[0].u_gate.u_cell``  256    ``clkbuf_leaf_30__16881_/A``                         67.7   152.5  47.4
top    ``pclk``, ungated                                    82     ``clkbuf_0_pclk/A``                                  67.6   112.2  110.7
top    ``g_ingress[2].u_ingress.g_entry[2].u_gate.u_cell``  256    ``clkbuf_leaf_21__16869_/A``                         67.2   160.1  41.3
top    ``g_ingress[1].u_ingress.g_entry[2].u_gate.u_cell``  256    ``clkbuf_leaf_46__16879_/A``                         62.4   127.8  62.8
top    ``g_ingress[1].u_ingress.g_entry[1].u_gate.u_cell``  256    ``clkbuf_leaf_19__16880_/A``                         62.1   81.3   43.3
top    ``g_ingress[2].u_ingress.g_entry[6].u_gate.u_cell``  256    ``clkbuf_leaf_33__16865_/A``                         60.8   244.5  68.2
=====  ===================================================  =====  ===================================================  =====  =====  =====

``make tree-report-b0`` on the B0 databases, the slice's taken from the
working build with release 1.0's parasitics, gave the same trees and chain
ends, with every subtree's worst slew within 2.2 ps of A0's. The top's worst
pin reads 100.9 ps there, the figure of sign-off's slew check, and the
slice's 89.8 ps.

Only the SS corner was run. With its default inputs, which name the working
build, ``make tree-report`` stopped on the slice, because that database had
been rebuilt since its sign-off parasitics were extracted::

   CLOCK TREE REPORT FAIL: 21108 drivers are partly annotated, so build/signoff/seq_slice/parasitics/SS.spef was not extracted from build/seq_slice/11_final.odb

After
-----

The cause above was confirmed in the databases between the stages. Chain 0's
last flop stood at x = 359.3 um after stitching and at x = 177.8 um after the
second, incremental placement, and chain 4's moved from 287.0 to 220.4 um.
The other chain ends moved less than 10 um, and the slice's chain ends, which
stand at the north edge beside their pins, moved less than 10 um. The fix is
in the layout scripts (plan, sections Clock transition and Scan and clock
gating):

- The second placement of the top holds its nine chain ends in place.
- The slice's tree wires run at most 80 um between cells, and each bank's
  clock feed gets relays at that spacing.
- At global route, each level upsizes its tree buffers on the routed
  estimates, 70 ps in the slice and 50 ps at the top, and the top's tree is
  evened out by skew between two upsizing passes.
- The top repairs hold once more on the extracted layout after routing.

``make tree-report`` on the rebuilt A0 layout, with the parasitics of
sign-off's slack and electrical checks run on it in the working build
(folders ``signoff_try/seq_slice_a0`` and ``signoff_try/seq_top_a0``), read
7,358 clock pins in the slice and 18,698 at the top. The same report on the
databases and sign-off parasitics of the clean rebuild ``signoff_clean_4``
was identical line for line::

   worst clock pin u_output.u_fifo.g_entry[0].u_gate.u_cell/CLK at 56.3 ps, trunk 46.5 um
   worst clock pin clkbuf_9_3__f_clk/A at 78.2 ps, trunk 120.6 um

=====  ==============================  ========  ========
level  worst clock pin                 1.0       1.1
=====  ==============================  ========  ========
slice  slew at SS                      89.8 ps   56.3 ps
slice  trunk length                    157.8 um  46.5 um
top    slew at SS                      101.9 ps  78.2 ps
top    trunk length                    147.2 um  120.6 um
=====  ==============================  ========  ========

Every chain end now lies within 15 um of its one functional load and
within 13 um of its leaf buffer. Chain 0 ends at
``u_regs.cfg_restart_seq[56]``, an ungated flop at x = 353.9 um, where the
first placement put it. The slice's ``scan_out[1]`` is driven through an
inverter that timing repair put on the chain's last net, which the report
does not trace through, so its row reads "no flop drives it". The scan
shift check traces the chain through it.

These subtrees have a worst pin over 60 ps:

=====  ===================================================  =====  =====  =====  =====
level  subtree                                              sinks  slew   wire   trunk
=====  ===================================================  =====  =====  =====  =====
top    ``clk``, ungated                                     2388   78.2   245.8  120.6
top    ``g_ingress[1].u_ingress.g_entry[9].u_gate.u_cell``  256    70.6   203.3  61.7
top    ``g_ingress[1].u_ingress.g_entry[0].u_gate.u_cell``  256    63.5   187.8  65.6
top    ``g_ingress[1].u_ingress.g_entry[5].u_gate.u_cell``  256    62.1   158.3  62.4
top    ``g_ingress[2].u_ingress.g_entry[1].u_gate.u_cell``  256    61.8   8.0    9.3
=====  ===================================================  =====  =====  =====  =====

No subtree of the slice reads over 56.3 ps. The top's worst pin is the input
of a branch buffer of the ungated core tree, at the end of a 245.8 um net
driven by a BUFx24, the largest clock buffer. The layout's own extraction
reads it at 64.8 ps, 13.4 ps under sign-off's, so the upsizing at global
route could not see it. It leaves 1.8 ps below the project's 80 ps limit and
11.8 ps below B0's 90 ps.

Tried and dropped, each on the top at global route or on the routed top:

=======================================================  ==========================================================
trial                                                    result
=======================================================  ==========================================================
tree wires bounded to 80 um                              top-to-slice skew 100.4 ps at SS, hold at FF -0.1 ps
tree wires bounded to 110 um                             skew 90.5 ps, register skew 113.4 ps, hold at FF 4.3 ps
router's repair of clock nets over 100 um                BUFx3 repeaters, registers 126 ps later, skew 90.9 ps
repeater ahead of the far pins of largest-size drivers   branches moved, top-to-slice skew 558 ps
upsizing to 70 ps, tree not evened                       worst tree pin 80.1 ps on the layout's own extraction
upsizing to 60 ps, tree not evened, routed hold to 15    hold buffers 10.0% of cell area
=======================================================  ==========================================================
