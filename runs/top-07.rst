top-07: views, extraction and clock entry
=========================================

top-06 closed with three margins that stood in for causes: a 30 ps setup margin at the top
because the partitions' views read port paths about 40 ps better than flat timing, a 20 ps
ECO hold margin because sign-off read the top's clock trunk about a fifth slower than the
flow, and partition port margins of 200 and 120 ps against the derates on a clock of about
880 ps. top-07 removes the causes. The RTL is that of 486341d; the flow is that of 078c4a5,
with the clock pin put on its M5 track afterwards (the first build left the router one
RightWayOnGridOnly violation at the pin).

Views
-----

The views were written in one session a corner, without derates, so their setup and hold
arcs held the partition's clock tree and data paths at nominal delay, while flat timing
derates both. Each view is now written twice, without and with the 5% derates, and its
setup and hold arcs come from the derated model (``scripts/merge_views.py``). The delay arcs
stay nominal, because the cluster derates them as cells of its own.

``make view-check`` times the paths across the partitions' edges at the cluster twice, through
the views and flat with each partition's netlist and parasitics, and compares the worst slack
of each port group over the eight partitions. Paths from the cluster's ports are compared net
of their start, since the port budgets count from a register at the mean arrival and that
register differs between the two sessions, and outputs by their arrival just past the edge.
On the layout of top-06 (views of 486341d) the old views read the input groups 8 to 25 ps
better than flat timing and the check failed (16 groups); the new views read every group
within 2.2 ps better. On the final layouts (chan-11, top-07):

.. code-block:: text

   group        corner check      views      flat      diff  where
   fabric_in    slow   setup      50.61     49.80     -0.63  u_chan7
   fabric_in    fast   hold       13.15     21.62     +1.44  u_chan1
   fabric_out   slow   setup     129.24    132.35     -0.44  u_chan2
   fabric_out   fast   hold       34.33     24.19     +0.06  u_chan0
   channel_in   slow   setup     177.68    176.65     -0.11  u_chan5
   channel_in   fast   hold        9.49     18.68     +0.19  u_chan7
   ready_in     slow   setup      12.90     11.90     -0.07  u_chan4
   ready_in     fast   hold        9.71     18.92     +0.03  u_chan6
   channel_out  slow   setup     139.91    142.87     -0.19  u_chan1
   channel_out  fast   hold       36.59     26.47     -0.06  u_chan5
   test_bist    slow   hold       85.00     84.89     +3.35  u_chan5
   test_bist    fast   hold       13.40     22.59     -9.19  u_chan0
   PASS: the views read no port group over 5.0 ps better than flat timing

Every group agrees within 4 ps, apart from the scan inputs of partition 0, which the views
read 9.2 ps worse. On intermediate builds the ready inputs read up to 14.8 ps worse through
the views than flat: their paths pass a deep cone of OAI and MAJ gates, and the view's setup
table, indexed by the pin's slew, is not exact for them. The error is on the safe side, so
the check notes it and fails only where the views read a path more than 5 ps better.

Extraction
----------

On the layout of top-06 the flow's timer, given sign-off's SPEF, gave sign-off's delays on
the trunk (``clk_trunk_1`` 30.48 ps early and 34.56 ps late at FF, against 30.5 and 34.6 ps
in sign-off's report), so the timers agree and the extraction differs. The place-and-route
tool's extraction gave 14.54 fF on ``clk_trunk_1_out`` where sign-off's OpenROAD extraction
gave 15.73 fF, and 25.38 ps against 30.48 ps on the stage. Its options (resistance limits,
coupling threshold, LEF resistance) changed nothing. Over all nets its capacitance was 8%
higher in the median and lower on the long trunk nets. The ECO and final stages now extract
the stage's DEF with OpenROAD as sign-off does, with the kit's via resistances
(``flow/extract.tcl``), and the SPEF equals sign-off's net for net (median and spread of the
capacitance ratio 1.000). The ECO's hold margin is 5 ps.

Clock entry
-----------

``clk`` entered at the west end of the corridor, 3.5 pitches from the root of the tree, so
seven repeaters stood ahead of the root. It now enters on the south edge under the channel
between partitions 3 and 4, one repeater from the root (doc/plan.rst, Clock structure). The
change was reviewed on the changed plan alone (doc/design_review.rst, cases 20 to 25): the
pin needs the schedulers of channels 3 and 4 to leave the gap under that channel to the
chip's clock route, and the flow keeps the west entry as a setting (``clock_entry``).

To judge the move, the cluster was built twice on the same partition (chan-10) and flow,
with ``clock_entry`` south and west (top-07a and top-07w in runs.csv). top-07 is the final
build, on the partition of one grid step smaller (chan-11, below). Insertion delays are the
mean early and late arrival in flat timing of the functional mode. The first column is top-06,
whose top parasitics came from the place-and-route tool's extraction, so its figures are
about 10% short against the others.

=========================================  ===========  ===========  ===========  ===========
Figure                                     top-06       top-07w      top-07a      top-07
                                           west         west         south        south
=========================================  ===========  ===========  ===========  ===========
clk to partitions' clock pins (mean of     626 / 497 /  689 / 558 /  414 / 332 /  409 / 328 /
eight), SS / TT / FF, ps                   423          480          284          279
clk to partitions' port registers, SS /    835 / 653 /  917 / 729 /  642 / 503 /  644 / 505 /
TT / FF, ps                                549          618          421          423
clk to the top's own registers, SS / TT /  835 / 650 /  919 / 727 /  639 / 497 /  643 / 498 /
FF, ps                                     543          613          414          413
derate cost, worst input port path, SS     104          112          87           86
setup, ps
derate cost, worst input port path, FF     62           69           48           48
hold, ps
flat timing setup / hold, ps               +15.1 /      -30.7 /      +4.2 /       +11.6 /
                                           +11.1        -2.7         +11.3        +6.5
hold buffers at the top                    27,542       31,087       18,370       10,724
hold buffers in a partition                3,868        4,171        4,171        3,937
placed top cells                           52,766       56,445       43,762       36,019
power at the TT workload, cluster          495.3 mW     not run      not run      not run
=========================================  ===========  ===========  ===========  ===========

The derate cost is the worst slack of the group with the 5% derates set to 1.0 less the slack
with them, in flat timing. top-06's partition is chan-09 (port margins 200 and 120 ps), the
others use the margins of 100 and 90 ps. On the same partition and flow the south entry
removes about 275 ps of insertion at the slow corner and 25 ps of derate from every input
path across an edge, and the west entry missed setup by 30.7 ps and hold by 2.7 ps in flat
timing where the south entry met. On top-07a the top's ECO added 9,050 hold buffers, because
hold stood at +3.1 ps on the extracted wires against the 5 ps margin. On top-07 hold stood at
+6.5 ps and the ECO changed nothing, so how many hold buffers the top takes depends on
where the last repair leaves hold against that margin, not on the clock alone.

Margins
-------

- Top setup margin 5 ps at every stage and in the ECO (was 30): the views now agree with
  flat timing within 2.2 ps on the side that matters.
- Top ECO hold margin 5 ps (was 20): the flow extracts as sign-off does.
- Partition ready-input margin 100 ps (was 200) and output margin 90 ps (was 120): the
  cluster's derates now cost 82 to 87 ps on input paths and 71 to 77 ps on output paths at
  the slow corner. On top-07 flat timing's worst setup is inside partition 1
  (+11.6 ps) and on a ready input across an edge (+11.9 ps, ch6_wr_ready).

Partition outline
-----------------

The partition's core was first set to 188.46 x 94.23 um from the placed cell area at
``PEND_DEPTH`` 16 (6,322 um2 on the old outline) and the SRAMs at 54%, which read 53.85%. With
the port margins at 100 and 90 ps the placed cells took 6,267 um2 and the same core read
53.58%, outside the floorplan check's band of 0.3 points, so the core is now one grid step
smaller, 187.92 x 93.96 um (3,480 sites by 348 rows), at 53.91% (chan-11). The die is
190.08 x 96.12 um, and the cluster's L shrank with it (bounding box 1,616.604 x 191.12 um).

Not run or open
---------------

- Power was not measured on top-07w, top-07a or top-07. The sign-off run of top-07 stopped at
  its IR drop check before its power figure was recorded (runs/signoff-01.rst), and top-08's
  power is given there.
- The insertion figures of top-06 rest on the flow's own extraction of its top, which read
  the trunk faster than sign-off does.

Replaced by top-08
------------------

top-07 is no longer the final layout. Its cluster sign-off failed the IR drop check in the strip
above the partitions, and top-08 (layout of commit d7a620f), whose M8 straps are 0.96 um wide at
0.6 um spacing, replaced it (runs/signoff-01.rst). The grid change moved the layout from
placement on. The top of top-08 has 44,266 placed cells, 18,944 of them hold buffers, against
36,019 and 10,724 in top-07.
