Clock tree and chain ends, release 1.0
======================================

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

The rebuilt layout, with chain ends held in place and long tree nets
buffered, is reported in this section.
