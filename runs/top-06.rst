top-06: cluster grid over the partitions and setup margin
=========================================================

The layout of top-05 (RTL of 486341d) failed only IR drop in the cluster's whole sign-off run
(3.52% on VDD, 3.48% on VSS, limit 2.4%), and flat timing missed setup by 4.45 ps. top-06
keeps the RTL and the partition, and changes the top's grid and its setup margin (flow of
4568cb9).

IR drop
-------

Sign-off's drop analysis takes each partition as one current load: its 59.7 mW enter every
M6 supply pin of the partition at the pin's midpoint, which is the partition's centre line.
The pins are 0.288 um wide and 2.7 um apart. In the top-05 grid the M7 straps stood 10.8 um
apart, so the current of each pin ran up to 5.4 um along it before it met a strap of its net;
the currents in ``ir/VDD.current.csv`` of that run show 2.3 mA on each side of u_chan3's
centre, about 16 mV (2.3%) of the 24.6 mV there. The rest fell in the M7, M8 and M9 straps
above, of which only four or five M8 straps crossed a partition at the 21.6 um pitch.

The top-06 grid (``flow/tlc_cluster/pdn.tcl``) adds a partition grid with M7 straps at 2.7 um
over each partition, connected down to the M6 pins and up to M8, and runs the M8 and M9 mesh
at 10.8 um, since neither layer carries signals at the top. The core's M7 stays at 10.8 um
over the corridor and the arm, where it shares M7 with the signals.

Sign-off's ir check alone (``--only ir``, out folder ``build/sig_ir_top``) on this grid read
1.02% on VDD, worst at the clock tree's root buffers in the corridor (526.1, 12.7 um), with
the partitions at 0.70 to 0.88%.

The flow's own drop analysis, which spreads a partition's current over its pins, had read
0.73% on the top-05 grid and 0.06% on the new one; it does not model the partitions as
sign-off does, so it was not used to judge the grid.

Flat timing
-----------

With the new grid and a setup margin of 0 in the top's repair, flat timing missed by up to
9.0 ps on three endpoints in func and mbist (fab0_wr_valid, ch0_rd_ready and ch3_rd_ready
into their partitions). The flow judges these paths on the partitions' Liberty views,
which read them about 40 ps better than flat timing, because flat timing applies the
5% derates to the clock tree inside each partition as well. The top's repair now keeps
30 ps of setup at every stage and in the ECO; flat timing then met in every mode at both
corners, worst +15.1 ps setup (fab0_wr_valid into partition 0), +11.1 ps hold (inside the
partitions, as before) and +15.9 ps hold across a partition's edge. ``make targets`` met 21 of 21.

Figures of the routed top (flow report): setup +40.2 ps at SS, hold +22.4 ps at FF, 52,766
placed cells at the top (55,307 in top-05), 0 DRC after the ECO stage.

Whole sign-off run
------------------

The cluster's whole run on this layout (configuration of 4568cb9, 102 minutes with 10
cores) read IR drop at 1.00% on VDD and 0.98% on VSS, over 155 M9 pin shapes of each supply,
and failed the ir check only because its pending row (``tlc_cluster:ir``) no longer covered
a failure; sign-off asks for such a row to be removed. The other 28 checks passed: lock,
size, structure, equiv, design, rtl, bench, coverage, placement, gatesim (24 of 24),
crossings, grid, mutants, power, macros, LVS, parasitics, electrical, slack (63 of 63),
corners, DRC (672 windows), clocks, exceptions, constrained, SDC, routing, levels and goals.
The row and the flat-timing row were removed (flat timing met on this layout), and the whole
run was started again at 2b7aec8.

The run at 2b7aec8 (same RTL and layout, 8 cores, 111 minutes) gave SIGNOFF PASS with 29
checks passed: setup +33.2 ps and hold +14.3 ps over every mode and corner (the partitions by
their Liberty views), IR drop 1.00% on VDD and 0.98% on VSS, DRC clean in 672 of 3,360
windows, LVS and routing clean, gatesim 24 of 24, coverage 99.7% of lines and 99.2% of
branches, mutants 27 of 30 and 19 of 20, and 495.3 mW at the TT workload. Its summary lines
are in ``signoff/tlc_cluster.txt`` under this folder and its figures in ``signoff.csv``.
