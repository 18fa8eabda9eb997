rel12-02: hold at one level, and the hold count against the margin
===================================================================

The final builds of c120b56 (the flow of bb2149a on the renamed gated
registers) did not repeat the trial x_c2 / x_cl2 of rel12-01. Flat timing
missed setup by 7.43 ps on ``ch3_rd_ready`` and 3.59 ps on ``ch0_rd_ready``
into the read path's ``outstanding`` counter, and the views read -4.80 ps on
the ready inputs, so the cluster's sign-off would have failed its slack
check. The record run of the cluster was stopped.

The cause was the top's hold cells. Each of those paths passed a 102 ps
``HB4xp67`` or an ``HB3xp67`` and ``HB1xp67`` pair that the top had put on the
partition's pin to repair hold into the same pin's short branches::

  547.6  547.6   clock network delay (propagated)
  375.0  922.6 v input external delay
    3.6  926.2 v ch3_rd_ready (in)
  102.0 1028.2 v hold27776/Y (HB4xp67_ASAP7_75t_R)
   44.4 1072.6 v input920/Y (BUFx2_ASAP7_75t_R)
   ...
        1352.1   data required time
        -1359.5  data arrival time
          -7.4   slack (VIOLATED)

Cause of the double repair
--------------------------

We compared, pin by pin, the hold slack that the partition's own flow reads
at an input with the slack that the top reads at the same pin before its
ECO repair (the top's ``6_4_fill`` on extracted wires, the partition's
``6_final`` with its flow constraints, both at FF). The difference splits
exactly into the terms below.

=========================  =========  ======  ======  ===========  ============  =====  ====
Pin                        Partition  Top     Launch  Top derates  Partition's   Port   View
                                                                   own derates   wire   arc
=========================  =========  ======  ======  ===========  ============  =====  ====
``u_chan3/fab_wr_addr[5]`` +10.50     -9.62   -20.56  -30.85       +5.91         +25.1  +0.29
``u_chan1/ch_rx_data[24]`` +5.41      -29.86  -27.35  -31.19       +5.91         +16.6  +0.78
``u_chan1/fab_wr_valid``   +16.32     -23.66  -27.35  -31.19       +5.91         +12.9  -0.27
``u_chan3/fab_rd_id[3]``   +13.12     -18.24  -20.56  -30.85       +5.91         +13.8  +0.31
=========================  =========  ======  ======  ===========  ============  =====  ====

(ps; the port wire of ``fab_wr_addr[5]`` includes a top hold cell placed at the
tree stage.)

* Launch. The top's inputs count from one own register, which is clocked 80
  to 105 ps after the partitions' clock pins. The partition takes 107 ps,
  its mean register. After routing, partitions 0 to 3 are clocked 15 to 20
  ps later than 4 to 7.
* Derates. The top pays about 30 ps of 5% derates on its launch and capture
  clock paths, the partition only 5.9 ps on its own reference. An input
  delay that counts from a register's clock pin gets no pessimism removal,
  at either level.
* The view's hold arc agrees with the partition's own capture within 0.8 ps,
  so the timing model is right.
* The top repairs to 15 ps at its ECO stage, the partition to 5 ps.

Over 5,127 pins the top delivers an input a median of 16.6 ps and at worst
40.9 ps earlier than the partition's 0 ps budget. In the c120b56 build 3,843
partition pins carried hold cells at both levels: 4,314 top cells and 556
partition cells.

Attempts
--------

* Attempt 1 (rel12-01): 20 ps off the minimum delay of every fabric and
  channel input in the partition's flow. Not enough, and the setup of
  ``fab0_wr_valid`` over the arm was lost.
* Handshake inputs only, in the flow constraints: hold of the valid, last
  and ready inputs repaired in the partition against -60 to -80 ps, with 60
  to 100 ps of setup kept in hand. The partition's hold cells then landed on
  the deep branches into ``fab_rd_ready`` and ``fab_wr_ready``, and the top
  missed setup by 11.6 to 25.9 ps on partition 0's fabric valids, whose
  wires cross the arm (126 ps at the top against a 40 ps allowance).
  Flat timing missed by 12.4 to 24.8 ps in three builds.
* Attempt 3: the partition leaves every fabric and channel input to the
  top (a hold false path from them). No path is fixed at both levels, but the
  top needs 10,143 hold cells and 35,222 cells, over both targets.
* Attempt 2: the partition repairs its fabric and channel inputs against
  -51 ps, the worst delivery plus the 10 ps between the two levels'
  margins. Four inputs have under 100 ps of setup at the top in some
  placement (``ch_wr_ready`` 2.8, ``ch_rd_ready`` 11.7, ``fab_wr_valid`` 21.3,
  ``fab_wr_last`` 43.9 ps in attempt 3). Hold from every fabric and channel
  input into the registers that these four reach was made false in the
  partition's constraints and left to the top. Its layouts met every count
  target, but the partition's sign-off failed it twice: ``constrained``
  (four ports timed for setup with their hold cut) and ``exceptions`` (the
  false path matched no path in any mode).
* Release flow: as attempt 2 without the exception. The six handshake
  inputs (``fab_wr_valid``, ``fab_wr_last``, ``fab_rd_valid``,
  ``fab_tu_valid``, ``ch_wr_ready``, ``ch_rd_ready``) count from a minimum
  delay of 100 ps in the partition, which keeps their hold check but asks
  for no hold cells on them, and the top repairs them against the views'
  hold arcs, which are the partition's real ones. Every other fabric and
  channel input counts from -51 ps. Both stand in
  ``constraints/tlc_chan.ports.sdc``, which sign-off reads.

=======================================  ===========  ===========  ===========  ===========  ===========
Figure                                   c120b56      Attempt 3    Attempt 2a   Attempt 2    Release
=======================================  ===========  ===========  ===========  ===========  ===========
partition hold cells (on input paths)    672 (556)    132 (0)      1,635        1,561        1,624
                                                                   (1,406)      (1,401)
top hold cells (on partition pins)       5,546        10,143       101 (74)     91 (64)      1,173
                                         (5,519)      (10,118)                               (1,143)
top placed cells                         32,557       35,222       25,402       25,325       26,433
partition placed cells                   37,716       37,088       38,601       38,441       38,449
top final stage, setup SS / hold FF, ps  +0.94/+2.45  +2.75/+15.18 +2.43/+3.81  +5.85/+15.27 +7.02/+15.15
flat setup SS, func / mbist, ps          -7.43/-7.43  -1.36/-1.36  -3.47/-6.44  +7.80/+6.25  +13.25/+13.25
flat hold FF, ps                         +5.11        +5.07        +2.96        +5.10        +1.40
=======================================  ===========  ===========  ===========  ===========  ===========

Attempt 2a differs from 2 in that its false path covered only the four
inputs, so the padding for ``fab_rd_valid`` and ``fab_tu_valid`` landed on
the ``fab_rd_ready`` cone and cost ``fab_wr_valid`` 28 ps. The top's 91
hold cells of attempt 2 sit on the four control inputs (32), ``scan_in``
(32) and its own paths (27).

In the release flow the top has 1,173 hold cells against 91 in attempt 2,
whose constraints differ only in the six handshake inputs. Of them, 21 drive
a handshake pin or a ``scan_in`` pin of a partition directly, and one that we
traced by hand (``hold28000``) ends on ``u_chan0``'s ``scan_in[9]``, a shift
path that the partition also repairs against its 0 ps test budget. The rest
were not classified, so whether any of them sits on a fabric or channel input
that the partition also repaired is not known. Flat timing, the final-stage
figures and ``make targets`` (27 of 27) are of the release builds in
``build/``.

The -51 ps comes from one cluster layout. Before the top's ECO the pins that
the partition padded read at least +14.3 ps and a median of +48.8 ps, so
partitions 4 to 7 are padded about 30 ps more than they need. A change to
the top's tree or to its reference register moves the figure, and no check
guards it.

Flat setup stays under the +10 ps target: +7.80 ps on ``ch1_wr_ready`` into
the encoder's ``beat_data`` (func) and +6.25 ps (mbist). These paths carry no
hold cell, and their margin moved by about 8 ps from build to build
(+19.83 in x_cl2, -0.54 to +7.8 since), with the ready inputs' budget.

Hold count against the margin
-----------------------------

Each pair below starts from one copy of the partition's ``5_place``, and the
second layout sets ``hold_margin`` and ``eco_hold_margin`` to 10 in place of
5. Hold cells are counted as ``make targets`` counts them. These are
partitions of 25656c1's constraints, before attempt 2 above.

===============================================  ======  ======  =======
Flow                                             5 ps    10 ps   Spread
===============================================  ======  ======  =======
1.2 flow (bb2149a)                               672     1,169   +74%
scan order by clock gate                         582     757     +30%
the same, chains ordered again on the tree       527     568     +7.8%
===============================================  ======  ======  =======

Before the first repair a scan link whose two flops share one leaf of the
tree keeps 20 to 25 ps of hold at FF, and a link between two leaves 10 to
20 ps, because of the skew between leaves and the derates on the unshared
clock path. The 1.2 band order crosses leaves on 5,159 of 8,403 links, so
every 5 ps of margin in that range moves a few hundred links. Ordering the
chains by clock gate at the stitch cut the links between gates from 4,343 to
99, but the tree copies each gate into clusters of about 20 flops, which the
stitch cannot see. Ordering each chain again once the tree stands, by leaf
and by falling clock arrival in 2 ps steps, leaves 718 links across leaves,
and the count meets the 10% target (527 and 568, and 513 and 704 at 0 and
15 ps). It costs 4.0% more routed wire (scan wire 23.0 against 12.9 mm).
Setup and hold at the final stage were kept.

The reorder is ``runs/rel12-02/scan_reorder.diff`` (against 25656c1:
``scan_order gate``, ``scan_reorder 1`` and ``scan_reorder_step 2`` in the
partition's settings, the chain list written again as ``6_1_cts.chains``).
It was not taken into release 1.2. It came after the hold budget above had
been chosen, and the cluster was never built from the reordered chains, nor
were its views, sign-off or equivalence run. Its edit of the gate-level
checks' note under ``tb/`` would also break the lock. The target stays open.

What was not run
----------------

The attempt builds had no sign-off run. A partition sign-off with the
constraints of attempt 2 was run for its timing checks only before the
record run (``--only constrained,exceptions,slack,sdc,clocks``).
