chan-08: partition sign-off
===========================

The first whole sign-off run of the partition (chan-07's flow on newer RTL) failed on six
checks. Each had one cause.

======================  ====================================================  ==============================
Check                   Cause                                                 Fix
======================  ====================================================  ==============================
rtl, structure,         The SRAM clock buffers had the names of their output  Buffers named ``*_clk_buffer``
crossings, equiv,       nets, which the netlist reader refused
power, ir, gatesim
parasitics              The same four nets, unmatched in the SPEF             as above
rtl                     1,034 CAM bits paired one apart: the rows were        Rows declared ``[32:0]``
                        declared ``[33:1]``, and the check matched bit        (address bits 33:1)
                        indices from 0. The equivalence proof passed.
structure               ``ch_wr_data[287:286]`` constant and                  Listed under ``[[allow]]``
                        ``ch_rx_data[287:286]`` unread, by the line format
ir                      0.71% at the tag macros (limit 0.6%). At 11.2 um     M6 straps at 2.7 um
                        tall they met two M6 straps of each supply, and
                        their few M5 to M6 cuts carried the macro current
======================  ====================================================  ==============================

The flow also gained a stage after fill (``flow/6_5_eco.tcl``) that repairs setup and hold on
the extracted wires and routes again only the nets of cells that were added, moved or
resized, and every checkpoint connects new cells to the supplies, which cleared the 128
unconnected supply pins of the placed database.

Two changes came from the cluster. The decoder takes the channel beat every cycle, since
``ch_rx_valid`` as an enable fanned out to about 300 flops behind the pin and missed the
cluster's budget by 5.3 ps. The flow keeps the fabric and channel outputs 120 ps and the ready
inputs 200 ps inside their budgets, since ``fab0_wr_ready`` left the partition 635 ps after
its clock pin, behind the buffer tree of 14 internal loads. ``ch_wr_chop`` and ``ch_wr_last``
reset to 0, since the four-state simulation found them unknown after reset.

====================  ==========================  ============================
Run                   Sign-off                    Notes
====================  ==========================  ============================
first, 9c637e2        FAIL, 6 checks              causes above
022c01b               PASS, 28 checks             10.4 min
9576ecf               PASS, 28 checks             chop and last reset
8c11bae               PASS, 28 checks             benches with five more checks
486341d               PASS, 28 checks             tag-update lock fix (top-05)
====================  ==========================  ============================

At 486341d: setup +46.1 ps (func, SS), hold +10.7 ps (FF), IR drop 0.42%, power 59.7 mW at
TT on the workload, clock skew 23.6 ps, port-register skew 11.0 ps, 45,007 placed cells at
52.7% utilization, no router or DRC violation. The summary lines are in
``signoff/tlc_chan.txt`` under this folder.
