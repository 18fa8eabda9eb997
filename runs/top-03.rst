top-03: first routed cluster
============================

The cluster now goes on from placement through its own clock structure, global and detailed
routing, fill and the GDS. The clk trunk runs from the west port along the corridor at
12.5 um to the middle of the row, with a BUFx16f at most every 105 um, and a balanced binary
tree of the same cells feeds one tap in the channel west of each partition. Every tap has a
sibling root for the top's own registers nearest to it, with delay cells in front of it that
bring those registers' mean arrival to the partition's own (219.6 ps slow, 129.5 ps fast, from
the partition's layout). The tree builder builds only below those roots and on pclk.

The first two routes did not close:

- With the scan ports beside partition 0, 631 nets had to leave the 6 um margin west of it
  through 500 tracks (GRT-1285). The detailed route of one run ended with 282 violations, of
  another with over 1,000, nearly all on M7 and M5 in that margin. Every scan port but
  partition 0's own now enters at the corridor's west edge, spread over the M4 and M6
  tracks, so that the wires run straight east.
- The router's patches on the supply vias of the lowest row and of the rows at the arm's
  east edge broke spacing to the channel pins and to partition 0's fabric pins
  (``Lef58EolKeepOut``, ``Metal Spacing``). The lowest two rows are cut, and the arm's rows
  stop 2 um short of the notch.

==========================  ============  ============  =======  ================
Run                         Setup (SS)    Hold (FF)     DRC      Route time
==========================  ============  ============  =======  ================
scan ports beside u_chan0   n/a           n/a           282      9.5 min
scan ports in the corridor  -49.6 ps      -9.1 ps       0        49 s
==========================  ============  ============  =======  ================

Repair on the global routes overfilled the margin (overflow 6,081 after the incremental
route), so the top is repaired behind the tree only, with about 13,700 hold buffers, most of
them on the partitions' fabric and channel inputs. Global routing left 3 gcell edges over
their real capacity.

The routed cluster then missed only on 22 endpoints, all ``ch_wr_ready`` and ``ch_rd_ready``
of the eight partitions::

    u_chan6/ch_wr_ready (tlc_chan)       1310.13 1363.20  -53.06 (VIOLATED)
    u_chan0/ch_wr_ready (tlc_chan)        547.93  542.77   -5.16 (VIOLATED)

A port's delay counts from the top's own registers, and the capture inside a partition gets
no reconvergence credit for the trunk that both share, so the 5% derates on about 700 ps of
trunk cost every path across a partition's edge about 90 ps. The ready inputs have the deepest
logic behind their pins. The partition's flow constraints now keep those paths 170 ps shorter
than their budget, and the cluster's hold margin is 20 ps. The rebuilt levels are in
``runs.csv``.

Unchecked: sign-off of the cluster, flat timing across both levels, and the pclk tree's
insertion delay (about 690 ps, which its crossings ignore).
