=================
Integration notes
=================

``tlc_cluster`` is an L-shaped block in ASAP7 that holds eight channel
partitions (``tlc_chan``, each with four SRAMs) in one row along its south
edge, with the top's BIST controller, APB register file and error counters in
an arm above partition 0. The home agent fills the notch over partitions 1
to 7, and each DRAM scheduler abuts the south edge below its partition. The
core clock ``clk`` runs at 941 ps and the APB clock ``pclk`` at 10 ns,
asynchronous to it.

The ports, registers and handshakes are specified in the Interface document
and the test modes in the BIST and scan note. These notes describe the
layouts of release 1.3 (commit d2714fc, whose layouts are those of 876e155),
built in ``build/tlc_chan`` and ``build/tlc_cluster``. Figures below name the
run or report they come from; the sign-off figures are those of release 1.3's
release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
d2714fc, which passed at both levels. Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits (ba93a30,
1f63c41 and 20a87d0).


Changes from release 1.2
========================

Release 1.3 mends four faults at the ports and registers of release 1.2
(Interface document, Partition ports, Handshakes, Register map and
Resets), and both levels were laid out again with the mends. The chip must
take again:

* Ports in reset. Each partition's three readies and its ``fab_rsp_valid``,
  ``ch_wr_valid`` and ``ch_rd_valid`` are low in every cycle in which the
  partition's ``rst_n`` is low, and in the cycle after. In 1.2 they fell one
  cycle late, so a fabric port of the cluster could take a beat or a read
  at the edge at which the partition resets (edge e+3 after the ``rst_n``
  pin falls at e).
* Reads against tag updates. A read that has waited 16 cycles stops the
  port from taking new tag updates, so a stream of updates holds a read off
  for a bounded time (Interface, Handshakes).
* Registers. A write to ``CMD`` with more than one of its 32 bits set
  completes with ``apb_pslverr`` and is dropped, and ``STATUS.cmd_busy``
  stays 1 until the command's outcome is in ``STATUS``. Software that wrote
  a command bit together with higher bits gets an error now.
* Outline. The bounding box is 1,595.868 by 189.5 um (1.2: 1,588.956 by
  189.5 um), and the notch starts at (199.53, 124.5) um instead of
  (198.666, 124.5) um. The partition is 187.488 by 94.5 um (1.2: 186.624 by
  94.5 um).
* Pin places. No pin changed side, layer or order, but the pins moved with
  the outline (``doc/pins``, section Changes since commit 20a87d0): the
  fabric pins on the notch edge and the channel pins by up to 6.9 um,
  ``clk`` by 3.5 um and the fabric pins on the arm's east edge by 0.9 um.
  The scan, APB, reset and mode pins on the west edge kept their places.
* Insertion delay. The mean ``clk`` arrival at the top's own registers, from
  which the port budgets count, is 512.7, 417.0 and 367.7 ps (SS, TT, FF)
  against 526.7, 427.2 and 375.8 ps in 1.2 (see Clocks).
* Views. The GDS, netlists, SPEF, Liberty views, abstracts and mode
  constraints of both levels are new. A partition's Liberty views now hold
  combinational arcs from ``rst_n`` to the six handshake outputs. No view of
  release 1.2 may be mixed with those of 1.3.
* Power. At TT with the sign-off workload the cluster takes
  460.17 mW against 458.28 mW in 1.2, and a partition 56.18 mW against
  55.91 mW (see Supplies).

What did not change:

* Ports, their directions and widths, the modes and the port budgets of the
  cluster.
* Clock entry. ``clk`` still enters on the south edge on M5, alone in the gap
  under the channel between partitions 3 and 4, and ``pclk`` on the arm's
  west edge.
* Hold at the partitions' pins is repaired at one level as in 1.2: the
  partition repairs the fabric and channel inputs against -51 ps, and the
  top repairs the six handshake inputs.

Outline
=======

The block's database is the L's bounding box, 1,595.868 by 189.5 um, with
the notch blocked for placement and on every routing and cut layer. All
coordinates below are in um from the box's south-west corner and are read
from ``build/tlc_cluster/6_final.def``.

==============  ============================================  =========================
Region          Extent                                        Holds
==============  ============================================  =========================
corridor        y = 0 to 25.008, full width                   channel port buffers,
                                                              clock trunk and tree,
                                                              relays, east-west top
                                                              nets
partition row   y = 25.008 to 119.508, partition ``k`` at     ``u_chan0`` to
                x = 6.048 + 199.476k                          ``u_chan7``, all in R0
strip           y = 119.508 to 124.5, over partitions 1 to    fabric port buffers
                7
arm             x = 0 to 199.53, y = 119.508 to 189.5         BIST controller, register
                                                              file, counters
notch           x = 199.53 to 1,595.868,                      the home agent (outside
                y = 124.5 to 189.5                            the block)
==============  ============================================  =========================

A band at the foot of the arm, y = 120.5 to 125.5, is kept free of cells
for the wires from the arm's east edge down to partition 0's fabric pins.

A partition is 187.488 by 94.5 um (``build/tlc_chan/tlc_chan.lef``), with a
core of 185.328 by 92.34 um, and neighbouring partitions are 11.988 um apart,
a pitch of 199.476 um. The placed origins lie up to 0.036 um east of
6.048 + 199.476k (x = 6.048, 205.536, 405.024, 604.512, 803.952, 1,003.44,
1,202.928 and 1,402.416), so the channels are 12.000 um wide, and 11.952 um
between partitions 3 and 4 (``make targets``). The L covers

.. math::

   1595.868 \times 124.5 + 199.53 \times 65
   = 198{,}686 + 12{,}969 = 211{,}655\ \mu m^2 ,

the row with its corridor and strip plus the arm above the notch edge. The
bounding box is 302,417 um\ :sup:`2`, within the 325,600 um\ :sup:`2` that
``signoff/tlc_cluster.limits.toml`` allows.


Pins
====

Every signal pin is at the outline of the L. The fabric and channel ports of
partition ``k`` stand straight over and under that partition's own pins, so
each neighbour's wires run straight to them. The pins on the notch edge and
on the arm's east edge stand 0.5 um inside the L, clear of the notch's
blockage.

===========================  ===============================  =====  =================================
Edge                         Ports                            Layer  Order
===========================  ===============================  =====  =================================
south, y = 0                 ``ch<k>_*`` (670 per partition,  M5     under partition ``k``, west to
                             x = 7.260 to 1,581.804)                 east: read data, read command,
                                                                     write
south, x = 794.508           ``clk``                          M5     alone in the gap under the
                                                                     channel between partitions 3
                                                                     and 4
notch edge, y = 123.904      ``fab<k>_*`` for ``k`` = 1 to 7  M5     over partition ``k``, west to
                             (649 each)                              east: write, tag update, read,
                                                                     response
arm's east edge,             ``fab0_*`` (649,                 M6     top to bottom in the partition's
x = 198.038                  y = 125.584 to 188.496)                 west-to-east order
west, y = 1.020 to 23.964    ``rst_n``, ``test_mode``,        M4,    south to north in that order,
                             ``mbist_mode``, ``scan_en``,     M6     then ``scan_in`` and
                             ``scan_in`` and ``scan_out``            ``scan_out`` in ascending order
                             32 to 263
west, y = 59.724 to 65.772   ``scan_in`` and ``scan_out``     M4     inputs then outputs, ascending
                             0 to 31
west, y = 120.588 to         ``pclk``, ``presetn``,           M4     south to north: ``pclk``,
128.556                      ``apb_*``                               ``presetn``, select, enable,
                                                                     write, address, write data, read
                                                                     data, ready, error, interrupt
===========================  ===============================  =====  =================================

The cluster has 11,169 signal pins. Each is listed with its side, layer,
centre and order in ``doc/pins/tlc_cluster.csv``, generated from the final
DEF of commit 876e155 by ``make pin-order``. The partition's 1,422 pins are
in ``doc/pins/tlc_chan.csv``.

Layers
======

* The partitions route on M1 to M6, and their abstract blocks M1 to M6 over
  the whole partition.
* The top routes signals on M2 to M7, with its clock trunk on 0.16 um wide
  M6 and M7 wires. M7 is vertical in ASAP7, so the top crosses a partition
  only from north to south. Every east-west net of the top runs in the
  corridor.
* M8 and M9 carry the top's supply mesh and no signals.

No layer over the L is free for the chip's signals. Each pin is reached from
outside the outline on the pin's own layer.


Clocks
======

Clock entry
-----------

``clk`` enters on the south edge on M5, at x = 797.964 um, the M5 track
nearest the middle of the channel between partitions 3 and 4 (x = 792.0 to
803.952). The pin shape is 0.024 by 0.192 um. The channel ports of partition 3
end at x = 790.812 and those of partition 4 begin at x = 805.164, so the
clock pin stands alone in a 14.4 um gap of the south edge.

The schedulers of channels 3 and 4 abut the south edge under their
partitions. They must leave the gap between them free, because the chip's
clock route reaches the pin there from the south, on M5.

Inside the block the pin drives one trunk repeater beside it. The trunk runs
half a pitch west at y = 12.5 um to the root of a balanced binary tree at
x = 700.6 um, the middle of the eight taps. Its cells are SLVT. Each tap
rises in the channel west of its partition to the partition's clock pin, and
partition 0's in the middle of the 6.048 um margin. The top's own registers
hang on a second branch beside each tap, behind delay cells that bring their
mean arrival to that of the partitions' port registers at both the slow and
the fast corner. ``pclk`` enters on the arm's west edge at y = 120.588 um
and clocks only the APB domain, which lies in the arm.

Should the chip not give the gap, the flow can put ``clk`` back at the west
end of the corridor (``clock_entry`` west). Run top-07w, built that way
before release 1.0, added about 275 ps of insertion at the slow corner and
missed setup by 30.7 ps and hold by 2.7 ps in flat timing (runs/top-07.rst,
Clock entry).

Insertion delay
---------------

The figures below are flat timing of the final layouts in the functional
mode (``build/flat_timing/func.insertion`` and ``func.arrival``), from the
``clk`` pin to each clock pin, as the mean of its early and late arrival.
The range over the sinks is in parentheses. The 1.2 column is the same
measure on the final layouts of release 1.2 (0e9f0fa).

==================================  ======  ======  ========================  ========================
Sinks                               Corner  Count   Release 1.3, ps           Release 1.2, ps
==================================  ======  ======  ========================  ========================
partitions' clock pins              SS      8       342.0 (328.9 to 355.1)    344.5 (334.7 to 355.6)
partitions' clock pins              TT      8       283.4 (271.3 to 295.5)    285.2 (276.3 to 295.5)
partitions' clock pins              FF      8       253.1 (241.7 to 264.6)    254.6 (246.3 to 264.3)
partitions' port registers          SS      15,336  511.0 (488.0 to 533.6)    522.8 (503.7 to 546.5)
partitions' port registers          TT      15,336  417.1 (397.0 to 436.2)    425.3 (408.4 to 447.8)
partitions' port registers          FF      15,336  368.8 (350.3 to 386.9)    374.9 (357.8 to 397.0)
top's own registers on ``clk``      SS      1,411   512.7 (498.2 to 528.1)    526.7 (516.2 to 537.6)
top's own registers on ``clk``      TT      1,411   417.0 (401.7 to 431.6)    427.2 (418.7 to 437.8)
top's own registers on ``clk``      FF      1,411   367.7 (350.6 to 381.6)    375.8 (368.7 to 386.6)
==================================  ======  ======  ========================  ========================

Flat timing finds 1,917 port registers in each partition of 1.3, against
1,912 in 1.2.

The mean arrival at the top's own registers is the reference of the port
budgets. The final stage of the layout reports the same figures
(``build/tlc_cluster/6_final.latency``, 512.7 ps slow and 367.7 ps fast).
Its wires are extracted as sign-off extracts them (runs/top-07.rst,
Extraction). The own registers are 1.7 ps later than the port registers at
SS and 1.1 ps earlier at FF, within the 10 ps that the targets allow. The
port registers of the eight partitions lie within 22.9 ps of their mean at
every corner (+22.6 and -22.9 ps at SS), inside the 30 ps that the plan
allows. The partitions' means run from 497.6 ps (``u_chan6``) to 524.3 ps
(``u_chan1``) at SS (``make targets`` on the final layouts).

Inside a partition the clock takes a further 178.0 ps (SS) and 117.7 ps (FF)
from its pin to the mean register, and 167.3 and 114.5 ps to the mean port
register. These are the final stage's figures
(``build/tlc_chan/6_final.latency`` and ``6_final.port_latency``). The
partition's sign-off in the release run (verdict PASS) gives 178.0,
138.3 and 117.6 ps (SS, TT, FF) to the mean register, and its port
registers lie within 9.7 ps of that mean at every corner
(``clock_arrival_clk_func_*_ns`` and ``port_skew_ns`` in
``build/signoff/tlc_chan/report.json``). Release 1.2 had 188.2, 145.5 and
123.1 ps, within 14.0 ps.

The cluster's sign-off run gives the mean arrival at the registers that each
clock reaches, and the skew of ``clk`` (``clock_arrival_*`` and
``clock_skew_ns`` in ``report.json``). Sign-off reads the partitions through
their timing views, so its ``clk`` registers are the top's own and the
partitions' clock pins carry the views' insertion. The 1.3 column is the
release run of 1.3 (verdict PASS), the 1.2 column the record run of the
layouts of 0e9f0fa.

===================================  ======  ================  ================
Figure                               Corner  Release 1.3, ps   Release 1.2, ps
===================================  ======  ================  ================
``clk``, mean arrival at registers   SS      512.6             526.6
``clk``, mean arrival at registers   TT      417.0             427.2
``clk``, mean arrival at registers   FF      367.7             375.8
``pclk``, mean arrival at registers  SS      476.7             418.3
``pclk``, mean arrival at registers  TT      386.8             341.0
``pclk``, mean arrival at registers  FF      339.3             300.4
``clk`` skew                         SS      30.9              21.3
===================================  ======  ================  ================

Flat timing does not report ``pclk``, so its insertion delay comes from
sign-off alone.


Port budgets
============

The neighbours must meet the budgets below at the cluster's pins. Every delay
counts from the clock edge at the mean arrival of the top's registers in the
built tree, at each corner, which the constraints take by
``at_mean_arrival``. The register whose latency is nearest the mean at every
corner serves as reference pin. On ``clk`` this arrival is 512.7, 417.0 and
367.7 ps (SS, TT, FF) in flat timing of the final layouts. The chip's tree
must clock the home agent's and the schedulers' port registers at that
arrival, or the difference comes out of the budget.

======================================  ===========  ==========================  ==========
Ports                                   Modes        Input and output delay,     Clock
                                                     max and min
======================================  ===========  ==========================  ==========
``fab<k>_*`` (home agent)               func, mbist  330 ps and 0                ``clk``
``ch<k>_*`` (scheduler ``k``)           func, mbist  375 ps and 0                ``clk``
``apb_*``                               every mode   5 ns and 0                  ``pclk``
``scan_in``, ``scan_out``, ``scan_en``  shift        5.5 ns and 0                ``clk``,
                                                                                 ``pclk``
                                                                                 for bits
                                                                                 262, 263
every other port                        shift        5.5 ns and 0                ``clk``
``test_mode``, ``mbist_mode``           func, mbist  470.5 ps and 0 (static,     ``clk``
                                                     held by case analysis)
======================================  ===========  ==========================  ==========

* ``rst_n`` and ``presetn`` are bounded from the pin to their synchronizers
  (941 ps and 10 ns) with no hold check, since they assert asynchronously.
* Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded
  with 5 fF.
* Setup uncertainty is 28 ps, hold uncertainty 8 ps and on-chip variation 5%.
* In func and mbist the scan ports carry no data, because ``scan_en`` is 0.

The budgets are set in ``constraints/tlc_cluster.ports.sdc``. The
partitions' own budgets (370 ps fabric, 415 ps channel) add 40 ps for the
top's port buffer and wire, as the Specification, section Budgets, derives.

Hold at the partitions' pins
----------------------------

Each fabric and channel input of a partition has its hold repaired at one
level only, so that no path is padded twice. The minimum input delays below
count from the partition's own reference and are set in
``constraints/tlc_chan.ports.sdc``, which sign-off reads.

=============================================  ===============  ==========================
Partition inputs                               Minimum delay    Hold repaired by
=============================================  ===============  ==========================
``fab_wr_addr``, ``fab_wr_data``,              -51 ps           the partition
``fab_wr_tag``, ``fab_wr_poison``,
``fab_rd_addr``, ``fab_rd_id``,
``fab_tu_addr``, ``fab_tu_tag``, ``ch_rx_*``
``fab_wr_valid``, ``fab_wr_last``,             0 ps             the top, against the
``fab_rd_valid``, ``fab_tu_valid``,                             views' hold arcs
``ch_wr_ready``, ``ch_rd_ready``
``scan_in``                                    0 ps             both levels
=============================================  ===============  ==========================

The other inputs of the partition keep the 0 ps of release 1.1.

An input that the partition repairs against 0 ps is still short at the top.
At the fast corner the top delivers its inputs a median of 16.6 ps and at
worst 40.9 ps earlier than that budget, over 5,127 partition pins. The top's
reference register is clocked up to 27 ps earlier than the partition
assumes, the top pays about 30 ps of clock derates where the partition pays
6, and its port wire adds 13 to 17 ps. The top also repairs to 15 ps where
the partition repairs to 5. The -51 ps is the worst delivery plus the 10 ps
between the two margins, so the top finds nothing left to repair on these
inputs (runs/rel12-02.rst).

The six handshake inputs are the exception. Padding them inside the
partition lands on their deep branches into the ready and encoder registers,
and four of them (``ch_wr_ready``, ``ch_rd_ready``, ``fab_wr_valid``,
``fab_wr_last``) have under 100 ps of setup at the top in some placements.
Without hold cells they meet their 0 ps budget by +7.3 ps (``ch_wr_ready``)
and more. The partition's layout flow times them from 100 ps
(``handshake_min_delay`` in ``flow/tlc_chan/settings.tcl``), so that it adds
no hold cells on them, and the top repairs them.

Note that the -51 ps was derived from one cluster layout, and no check
guards it. A change to the top's clock tree or to its reference register
moves it. A design that places the partition without this top must deliver
these inputs no earlier than the budgets above and must repair the six
handshake inputs itself.

Flat timing
-----------

Flat timing of the final layouts across both levels meets the top's budgets
in every mode (``build/flat_timing/*.results``, release run of 1.3).

=====  ===========  ==========  ===================================================
Mode   Setup, SS    Hold, FF    Worst setup path
=====  ===========  ==========  ===================================================
func   +24.30 ps    +5.31 ps    ``ch1_rd_ready`` into partition 1's read path
mbist  +25.35 ps    +5.31 ps    ``ch1_rd_ready`` into partition 1's read path
shift  +194.18 ps   +5.31 ps    ``rst_n`` into partition 7's first relay stage
=====  ===========  ==========  ===================================================

In func and mbist the worst setup path crosses a partition's edge, from
``ch1_rd_ready`` to partition 1's ``u_read_path.fifo_count``. The worst top
path, from ``g_relay[1].u_up.stage_q[1][19]`` to ``u_mbist.result[3]``,
keeps +25.54 ps. The worst hold path in every mode is a scan link inside a
partition (``u_read_path.fab_rsp_data[92]`` to ``[80]``). The worst hold
path across an edge starts at ``fab4_wr_last``, a handshake input that the
top repairs, and ends at partition 4's ``u_fab_in.in_last``, at +9.83 ps in
func. Release 1.2 met flat timing by +13.25 ps of setup and +1.40 ps of
hold, release 1.1 by +1.52 and +11.09 ps.


Resets and mode pins
====================

Every flop has a synchronous reset or none, apart from the two reset
synchronizers, so both clocks must run while a reset is asserted.

* ``rst_n`` resets the core domain and the partitions. It asserts
  asynchronously at its synchronizer and reaches every partition at the
  second ``clk`` edge after the pin falls, and leaves reset at the fourth edge
  after the pin rises, the same cycle for all eight. We hold it low for at
  least 20 cycles in every simulation.
* ``presetn`` resets the APB domain alone, and traffic goes on. The two
  resets can be released in either order. Commands are accepted once
  ``STATUS.cmd_busy`` and ``STATUS.core_reset`` read 0.
* The schedulers must be reset with ``rst_n``, so that no channel read is
  outstanding across a core reset.
* The partitions hold their readies low and raise no valid while in reset
  and in the cycle after it.

The mode pins are static. The functional setting is ``test_mode``,
``scan_en`` and ``mbist_mode`` all at 0.

* ``mbist_mode`` changes only while ``rst_n`` is asserted.
* The ``rst_n`` that ends BIST mode sets no second ``IRQ.bist_done``.
  Release 1.0 did (erratum E1 in the BIST and scan description,
  Restrictions), and releases 1.2 and 1.3 have the fix in their RTL.
* ``test_mode`` and ``scan_en`` change only with the clocks stopped. Their
  paths are not timed in any mode.
* After scan, both resets are asserted before the block is used again,
  because every register then holds shifted data.

The Interface document, section Resets, gives what each reset alone does at
the ports.


Supplies
========

The supply pins are the M9 straps of the top's mesh, 148 of ``VDD`` and 148
of ``VSS``, each 1.6 um wide, at a pitch of 10.8 um. ``VSS`` straps are
centred at x = 4.0 + 10.8i um and ``VDD`` straps at x = 7.2 + 10.8i um
(i = 0 to 147). Over the row they run from the south edge to y = 123.5 um,
and over the arm (x up to 191.6 um) to y = 189.28 um. The
pin lists in ``build/tlc_cluster/6_final.def`` also hold the ends of the M1,
M2 and M8 straps at the west die edge, which take no bump. The abstract
keeps the M9 straps alone.

The mesh runs down through M8 and M7 straps (M7 at 2.7 um over each
partition) to the partitions' M6 supply pins and the top's rails. The M8
straps run east to west, 0.96 um wide, ``VSS`` at y = 4.0 + 10.8j um and
``VDD`` 1.56 um above it, so that both supplies cross the 5 um strip above
the partitions (runs/signoff-01.rst). A partition's supply pins are
horizontal M6 shapes, 34 of ``VDD`` and 35 of ``VSS``, 0.288 um wide and
2.7 um apart, from x = 1.08 to 186.408 um. Sign-off models no bumps.

The specification allows 3% of static drop per rail. Drops at the two levels
add, so the limit is shared as 2.4% for the top and 0.6% for a partition.

===========  =====  ===============================  ===============================  ===============
Level        Share  ``VDD``                          ``VSS``                          1.2, VDD / VSS
===========  =====  ===============================  ===============================  ===============
top          2.4%   1.97% (13.8 mV)                  1.46% (10.2 mV)                  1.15% / 1.45%
partition    0.6%   0.47% (3.26 mV)                  0.42% (2.97 mV)                  0.49% / 0.52%
===========  =====  ===============================  ===============================  ===============

The 1.3 figures are of the sign-off at both levels in the release run of
1.3, and the 1.2 figures of the record runs on the layouts of 0e9f0fa.

The percentages are of 0.7 V at the typical corner, with the sign-off
workload's power.

===========  ================================  ============
Level        Power, TT workload                1.2
===========  ================================  ============
cluster      460.17 mW                         458.28 mW
partition    56.18 mW                          55.91 mW
===========  ================================  ============

The partition's figures are those of ``build/signoff/tlc_chan/report.json``.
Its worst drops lie at a leaf buffer of its clock tree, ``VDD`` at
``clkbuf_leaf_10_clk`` (74.0, 6.2 um), and at the tag macro of bank 1,
``VSS`` at (183.4, 6.5 um). The top's worst drop on both rails lies at the
root buffer of the own registers' tree, ``clkbuf_0_clk_tree100_own_out``
(794.0, 32.1 um), in the channel between partitions 3 and 4. The top's
``VDD`` drop rose from 1.15% to 1.97% with the new layout, inside its 2.4%
share.
Both analyses are static with ideal supplies at the pins, the M9 pins at the
top and the M6 pins of the partition. Drop in the bumps, the chip's grid
above M9 and the package is in neither figure, and the two shares already
take the specification's whole 3%.


Abstracts and hand-off
======================

``make handoff LEVEL=tlc_chan`` and ``make handoff LEVEL=tlc_cluster`` write
the views of a level into its build folder. ``make handoff`` alone builds
release 1.3. It builds both levels and checks the cluster's views, then
copies each level's views into ``build/handoff/release-1.3/tlc_chan`` and
``tlc_cluster``, named after the level (``tlc_cluster.gds``,
``tlc_cluster.v``, ``tlc_cluster.spef``, ``tlc_cluster.sdc`` in place of the
``6_final`` names below), with ``MANIFEST.sha256``.

================================  ===========================================================
File                              Content
================================  ===========================================================
``tlc_chan.lef``                  partition abstract, 187.488 by 94.5 um, class BLOCK, 1,422
                                  signal pins (M5 north and south, M4 west), ``VDD`` and
                                  ``VSS`` on M6 (34 and 35 horizontal shapes, 2.7 um apart)
``tlc_chan_slow.lib``,            partition timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``_typical.lib``, ``_fast.lib``   and FF (0.77 V, 0 C)
``tlc_cluster.lef``               cluster abstract, class BLOCK, sized to the bounding box
                                  (1,595.868 by 189.5 um), with the L as two ``OVERLAP``
                                  rectangles, 11,169 signal pins, and ``VDD`` and ``VSS`` on
                                  the M9 straps alone
``tlc_cluster_slow.lib``,         cluster timing at the same three corners
``_typical.lib``, ``_fast.lib``
``tlc_cluster.func.sdc``,         the cluster's constraints of each mode, resolved against
``.mbist.sdc``, ``.shift.sdc``    the layout, with the clocks propagated
``6_final.gds``                   layout of the level, the cluster's with the partition's
``6_final.v``, ``6_final.spef``   routed netlist and its parasitics
``6_final.sdc``                   the functional constraints as the flow read them, with the
                                  clocks propagated
================================  ===========================================================

The chip reads the cluster's abstract for its floorplan and routing, the
cluster's Liberty views to time it as one cell, and the GDS at the merge. For
flat timing across the cluster's edge it reads the netlists, the SPEF files
and the mode constraints.

Cluster abstract
----------------

The abstract is cut to the L (``scripts/shape_abstract.py``). Its
obstructions cover the L alone, on M1 to M9, the pad layer and the
threshold-voltage layers, so the notch is left free on every layer. The
pins on the notch edge and the arm's east edge stand inside the L (see Pins),
and each one's layer is left open from the pin to the outline. The
``OVERLAP`` rectangles come last in the macro, because a reader whose
technology LEF has no ``OVERLAP`` layer (OpenROAD with the kit's LEF) warns
and drops the rest of the block after them.

OpenROAD places by the bounding box, so in a chip built with it no cell is
placed in the notch and only the routers use it.

Cluster timing views
--------------------

The cluster's Liberty views hold the port arcs, the setup and hold of the
inputs and the clock tree's path from the ``clk`` and ``pclk`` pins, but no
power data. As for the partition, the setup and hold arcs come from the
cluster timed with the 5% derates and the delay arcs from the cluster at
nominal delay. The sessions that write them set no driving cell and hold no
mode pin (``constraints/tlc_cluster.views.sdc``), so every arc is kept.

``make check-views LEVEL=tlc_cluster`` times every port of the cluster twice,
through the views in a wrapper and flat with both levels' netlists and
parasitics, and checks the abstract against the routed DEF (size, outline,
pins, and that every routed wire lies under an obstruction of its layer). On
the final layouts of 1.3 it reads every judged port between 10.51 ps worse
and 3.51 ps better than flat timing, against limits of
20 ps worse and 5 ps better than flat timing on every judged port
(``build/check_views``). It was seen failing on a spoiled copy of the views
and abstract (one arc scaled by 0.8 and one pin moved), given by
``CHECK_VIEW_DIR`` and ``CHECK_LEF``. The mode pins and the resets are
reported but not judged. The mode pins are untimed in every mode, and the
reset bounds ignore clock latency, which a Liberty check arc holds inside.

Mode constraints
----------------

Each mode's SDC is the cluster's own constraints with every port budget
resolved to a ``-reference_pin`` option. On ``clk`` that pin is
``u_count.snap[329]$_DFFE_PP_/CLK``, on ``pclk`` it is
``u_regs.snap_q[240]$_SDFFE_PP0P_/CLK``, both inside the cluster. The mode
SDCs therefore serve with the cluster's netlist and parasitics, and not
against the Liberty cell alone, where those pins do not exist. At the chip,
with the cluster as a Liberty cell, the chip's own constraints time the paths
to its pins.

Partition views
---------------

* The LEF blocks M1 to M6 over the whole partition, with no routing tracks
  left through it. Neither level's abstract carries antenna data, since the
  kit has no antenna rules.
* The Liberty views hold the port arcs, the setup and hold of the inputs and
  the clock tree's path from the ``clk`` pin, but no power data.
* The setup and hold arcs of each view come from the partition timed with
  the 5% derates, and its delay arcs from the partition at nominal delay,
  since the reader derates those as its own cells (``scripts/merge_views.py``).
  On the final layouts of 1.3 ``make view-check`` gives
  no port group read more than 2.3 ps better than flat timing, net of the
  two sessions' reference registers (``build/view_check``). The worst paths
  from ``rst_n`` through the port gates (to ``fab5_rsp_valid`` at SS and
  ``ch6_wr_valid`` at FF) read 0.70 and 0.07 ps worse than flat timing. It fails where a port
  group reads more than 5.0 ps better than flat timing.
* The kit has no layout for its SRAMs, so their cells stand empty in both
  GDS files. The SRAMs are present as LEF abstracts and Liberty views only.


Estimates
=========

The SRAM models are abstract and typical-only, with one Liberty view that
serves every corner. Every figure that rests on them is an estimate:

* the timing of every path to or from an SRAM pin (at least 79.4 ps of setup
  slack in the functional mode on the final partition layout, ``make
  targets``), for which the partition's constraints derate the SRAMs by 10%
  instead of 5%
* the partition's and the cluster's power
* both IR drop figures
* the BIST session's behaviour on real macros, since the simulations use
  behavioural SRAM models
