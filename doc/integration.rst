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
and the test modes in the BIST and scan note. Figures below name the run or
report they come from. Both layouts are built on the RTL of 486341d. The
partition's is run chan-11, first built at commit ba87291 and rebuilt
unchanged at d7a620f. The cluster's is run top-08, the layout of commit d7a620f.

Release 1.1 hands off top-08 with ECO e1, built by ``make handoff`` into
``build/handoff/release-1.1``; release 1.0 handed off top-08 itself (``make
handoff LEVEL=tlc_cluster``). The partition is chan-11 in both. Figures in
these notes are of top-08 unless they name ECO e1, and the section below says
which of them hold for both.


Changes from release 1.0
========================

ECO e1 (``runs/eco-e1.rst``) fixes erratum E1 of release 1.0 with one
register and three gates in the APB clock domain, placed and routed on
top-08 without moving a cell.

What changed:

* Interrupt behaviour. The ``rst_n`` that returns the cluster from BIST mode
  no longer sets ``IRQ.bist_done`` a second time or reloads
  ``BIST_RESULT``. On release 1.0, software had to clear ``IRQ.bist_done``
  again once ``STATUS.core_reset`` read 0 after that reset (BIST and scan
  description, step 7 and Restrictions); release 1.1 needs that second clear
  no more, and it does no harm there. Every other register and interrupt
  behaves as in 1.0, which sign-off's equivalence of the ECO's netlist to the
  patched RTL and the unchanged benches show.
* Views. The cluster's GDS, netlist, SPEF and Liberty views are the ECO's,
  written from its own layout. The Liberty views differ from 1.0's in table
  values and template indices; a chip that takes the ECO's GDS takes its
  views with it, and no view of 1.0's cluster with it. They pass the same
  check against the ECO's flat timing and layout (``make check-views``: views
  between 9.98 ps worse and 4.39 ps better than flat timing on every judged
  port, as for top-08, against limits of 20 ps worse and 5 ps better).
* One more flop in the cluster, ``u_xing_result.apb_block_q``, which is not on
  a scan chain (the chains are those of 1.0).

What did not change:

* Ports, pins and pin order (``doc/pins``: the generator compares the ECO's
  11,169 signal pins with top-08's and finds none moved), outline, notch,
  abstract (``tlc_cluster.lef`` is byte for byte 1.0's) and the three mode
  constraints (byte for byte 1.0's).
* Clocks and insertion delays: no clock tree cell was added or moved; the new
  register hangs on an existing ``pclk`` leaf. Flat timing gives the same
  arrivals at the partitions' clock pins and port registers and at the top's
  own ``clk`` registers as in the tables below, within 0.01 ps
  (``build/flat_timing_e1`` against ``build/flat_timing``), and the same
  worst paths (+1.52 ps setup, +11.09 ps hold).
* Power and IR drop: 489.44 mW at TT, and static drop of 1.11% on VDD and
  1.08% on VSS at the same places, in the ECO's sign-off as in top-08's
  (``runs/eco-e1.rst``). The clock arrivals that sign-off gives (table
  below) are equal within 0.1 ps.
* The partition and its views, which are release 1.0's.

Outline
=======

The block's database is the L's bounding box, 1,616.604 by 191.12 um, with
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
partition row   y = 25.008 to 121.128, partition ``k`` at     ``u_chan0`` to
                x = 6.048 + 202.068k                          ``u_chan7``, all in R0
strip           y = 121.128 to 126.12, over partitions 1 to   fabric port buffers
                7
arm             x = 0 to 202.122, y = 121.128 to 191.12       BIST controller, register
                                                              file, counters
notch           x = 202.122 to 1,616.604,                     the home agent (outside
                y = 126.12 to 191.12                          the block)
==============  ============================================  =========================

A band at the foot of the arm, y = 122.12 to 127.12, is kept free of cells
for the wires from the arm's east edge down to partition 0's fabric pins.

A partition is 190.08 by 96.12 um (``build/tlc_chan/tlc_chan.lef``), with a
core of 187.92 by 93.96 um, and neighbouring partitions are 11.988 um apart,
a pitch of 202.068 um. The L covers

.. math::

   1616.604 \times 126.12 + 202.122 \times 65
   = 203{,}886 + 13{,}138 = 217{,}024\ \mu m^2 ,

the row with its corridor and strip plus the arm above the notch edge. The
bounding box is 308,965 um\ :sup:`2`, within the 325,600 um\ :sup:`2` that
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
                             x = 7.260 to 1,609.452)                 east: read data, read command,
                                                                     write
south, x = 808.332           ``clk``                          M5     alone in the gap under the
                                                                     channel between partitions 3
                                                                     and 4
notch edge, y = 125.524      ``fab<k>_*`` for ``k`` = 1 to 7  M5     over partition ``k``, west to
                             (649 each)                              east: write, tag update, read,
                                                                     response
arm's east edge,             ``fab0_*`` (649,                 M6     top to bottom in the partition's
x = 201.494                  y = 127.248 to 190.096)                 west-to-east order
west, y = 1.020 to 23.964    ``rst_n``, ``test_mode``,        M4,    south to north in that order,
                             ``mbist_mode``, ``scan_en``,     M6     then ``scan_in`` and
                             ``scan_in`` and ``scan_out``            ``scan_out`` in ascending order
                             32 to 263
west, y = 60.972 to 67.020   ``scan_in`` and ``scan_out``     M4     inputs then outputs, ascending
                             0 to 31
west, y = 122.124 to         ``pclk``, ``presetn``,           M4     south to north: ``pclk``,
130.092                      ``apb_*``                               ``presetn``, select, enable,
                                                                     write, address, write data, read
                                                                     data, ready, error, interrupt
===========================  ===============================  =====  =================================

The cluster has 11,169 signal pins. Each is listed with its side, layer,
centre and order in ``doc/pins/tlc_cluster.csv``, generated from the final
DEF of commit d7a620f by ``make pin-order``. The partition's 1,422 pins are
in ``doc/pins/tlc_chan.csv``.

Layers
======

* The partitions route on M1 to M6, and their abstract blocks M1 to M6 over
  the whole partition.
* The top routes signals on M2 to M7, with its clock trunk on M6 and M7. M7 is
  vertical in ASAP7, so the top crosses a partition only from north to south.
  Every east-west net of the top runs in the corridor.
* M8 and M9 carry the top's supply mesh and no signals.

No layer over the L is free for the chip's signals. Each pin is reached from
outside the outline on the pin's own layer.


Clocks
======

Clock entry
-----------

``clk`` enters on the south edge on M5, at x = 808.332 um, the M5 track
nearest the middle of the channel between partitions 3 and 4 (x = 802.332 to
814.32). The pin shape is 0.024 by 0.192 um. The channel ports of partition 3
end at x = 801.18 and those of partition 4 begin at x = 815.532, so the
clock pin stands alone in a 14.4 um gap of the south edge.

The schedulers of channels 3 and 4 abut the south edge under their
partitions. They must leave the gap between them free, because the chip's
clock route reaches the pin there from the south, on M5.

Inside the block the pin drives one trunk repeater beside it. The trunk runs
half a pitch west at y = 12.5 um to the root of a balanced binary tree at
x = 709.7 um, the middle of the eight taps. Each tap rises in the channel
west of its partition to the partition's clock pin, and partition 0's in
the middle of the 6.048 um margin. The top's own registers hang on a second
branch beside each tap, behind delay buffers that bring their mean arrival
to that of the partitions' registers at the slow corner. ``pclk`` enters on
the arm's west edge at y = 122.124 um and clocks only the APB domain, which
lies in the arm.

Should the chip not give the gap, the flow can put ``clk`` back at the west
end of the corridor (``clock_entry`` west). That build (run top-07w) added
about 275 ps of insertion at the slow corner, and with the present margins
it missed setup by 30.7 ps and hold by 2.7 ps in flat timing
(runs/top-07.rst, Clock entry).

Insertion delay
---------------

The figures below are flat timing of the final layouts in the functional
mode (``build/flat_timing/func.insertion`` and ``func.arrival``, chan-11 and
top-08 at d7a620f), from the ``clk`` pin to each clock pin, as the
mean of its early and late arrival. The range over the sinks is in
parentheses.

==================================  ======  ========================  ========================  ========================
Sinks                               Count   SS, ps                    TT, ps                    FF, ps
==================================  ======  ========================  ========================  ========================
partitions' clock pins              8       408.3 (393.0 to 420.7)    327.3 (314.4 to 337.8)    279.5 (268.0 to 288.9)
partitions' port registers          19,568  642.9 (623.1 to 660.3)    504.2 (486.6 to 519.6)    423.3 (406.3 to 437.5)
top's own registers on ``clk``      1,411   640.5 (617.1 to 655.2)    496.1 (476.4 to 509.1)    411.3 (393.5 to 424.9)
==================================  ======  ========================  ========================  ========================

The mean arrival at the top's own registers is the reference of the port
budgets. The final stage of the layout reports the same figures
(``build/tlc_cluster/6_final.latency``, 640.5 ps slow and 411.3 ps fast).
Its wires are extracted as sign-off extracts them (runs/top-07.rst,
Extraction). The port registers of the eight partitions lie within 19.9 ps
of their mean at every corner, inside the 30 ps that the plan allows.

Inside a partition the clock takes a further 240.3, 179.9 and 145.3 ps (SS,
TT, FF) from its pin to the mean register, and the partition's port
registers lie within 5.5 ps of that mean at every corner. These are the
figures of the partition's sign-off run of chan-11 at d7a620f
(``clock_arrival_clk_func_*_ns`` and ``port_skew_ns`` in
``build/signoff/tlc_chan/report.json``, verdict PASS).

The cluster's sign-off run of top-08 (``make signoff`` at d7a620f, verdict
PASS) gives the mean arrival at the registers that each clock reaches, and
the skew of ``clk`` (``clock_arrival_*`` and ``clock_skew_ns`` in
``build/signoff/tlc_cluster/report.json``). Sign-off reads the partitions
through their timing views, so its ``clk`` registers are the top's own and
the partitions' clock pins carry the views' insertion.

===================================  ======  ======================
Figure                               Corner  Cluster sign-off, ps
===================================  ======  ======================
``clk``, mean arrival at registers   SS      640.3
``clk``, mean arrival at registers   TT      496.0
``clk``, mean arrival at registers   FF      411.3
``pclk``, mean arrival at registers  SS      515.2
``pclk``, mean arrival at registers  TT      413.1
``pclk``, mean arrival at registers  FF      352.1
``clk`` skew                         SS      44.6
===================================  ======  ======================

Flat timing does not report ``pclk``, so its insertion delay comes from
sign-off alone.


Port budgets
============

The neighbours must meet the budgets below at the cluster's pins. Every delay
counts from the clock edge at the mean arrival of the top's registers in the
built tree, at each corner, which the constraints take by
``at_mean_arrival``. The register whose latency is nearest the mean at every
corner serves as reference pin. On ``clk`` this arrival is 640.5, 496.1 and
411.3 ps (SS, TT, FF) in flat timing of the final layouts. The chip's tree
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

Flat timing of the final layouts across both levels meets the top's budgets
in every mode (``build/flat_timing/*.results``, chan-11 and top-08 at
d7a620f).

=====  ===========  ==========  ===============================================
Mode   Setup, SS    Hold, FF    Worst setup path
=====  ===========  ==========  ===============================================
func   +1.52 ps     +11.09 ps   ``ch6_wr_ready`` into partition 6's encoder
mbist  +1.52 ps     +11.09 ps   ``ch6_wr_ready`` into partition 6's encoder
shift  +209.20 ps   +11.09 ps   ``rst_n`` into relay 0
=====  ===========  ==========  ===============================================

In func and mbist the worst setup path crosses a partition's edge. The five
worst start at ``ch6_wr_ready`` or ``ch7_wr_ready`` and end in that
partition's encoder (1.52 to 2.92 ps), so the cluster keeps only about 1.5 ps over the channel
ready budgets. The worst hold path in every mode is a scan path inside a
partition's fabric input (``in_data[211]`` to ``in_data[210]``), with the
slack that it has in the partition alone.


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
* The ``rst_n`` that ends BIST mode can set ``IRQ.bist_done`` a second time
  (erratum in the BIST and scan description, Restrictions). Software clears
  the bit again once ``STATUS.core_reset`` reads 0. In the directed runs no
  second interrupt was seen where that reset lasted 5 ``pclk`` cycles or
  more, which was sampled at three clock ratios and is not a proven bound.
* ``test_mode`` and ``scan_en`` change only with the clocks stopped. Their
  paths are not timed in any mode.
* After scan, both resets are asserted before the block is used again,
  because every register then holds shifted data.

The Interface document, section Resets, gives what each reset alone does at
the ports.


Supplies
========

The supply pins are the M9 straps of the top's mesh, 149 of ``VDD`` and 150
of ``VSS``, each 1.6 um wide, at a pitch of 10.8 um. ``VSS`` straps are
centred at x = 4.0 + 10.8i um (i = 0 to 149) and ``VDD`` straps at
x = 7.2 + 10.8i um (i = 0 to 148). Over the row they run from the south edge
to y = 125.12 um, and over the arm (x up to 198.4 um) to y = 190.90 um. The
pin lists in ``build/tlc_cluster/6_final.def`` also hold the ends of the M1,
M2 and M8 straps at the west die edge, which take no bump. The abstract
keeps the M9 straps alone.

The mesh runs down through M8 and M7 straps (M7 at 2.7 um over each
partition) to the partitions' M6 supply pins and the top's rails. The M8
straps run east to west, 0.96 um wide, ``VSS`` at y = 4.0 + 10.8j um and
``VDD`` 1.56 um above it, so that both supplies cross the 5 um strip above
the partitions (runs/signoff-01.rst). A
partition's supply pins are 35 horizontal M6 shapes of each supply, 0.288 um
wide and 2.7 um apart, from x = 1.08 to 189.0 um. Sign-off models no bumps.

The specification allows 3% of static drop per rail. Drops at the two levels
add, so the limit is shared as 2.4% for the top and 0.6% for a partition.

===========  =====  ======================  ======================  ======================================
Level        Share  ``VDD``                 ``VSS``                 Run
===========  =====  ======================  ======================  ======================================
top          2.4%   1.11% (7.80 mV)         1.08% (7.56 mV)         cluster sign-off, layout of d7a620f
partition    0.6%   0.49% (3.46 mV)         0.42% (2.96 mV)         partition sign-off, layout of d7a620f
===========  =====  ======================  ======================  ======================================

The percentages are of 0.7 V at the typical corner, with the sign-off
workload's power.

===========  =====================  ======================================
Level        Power, TT workload     Run
===========  =====================  ======================================
cluster      489.44 mW              cluster sign-off, layout of d7a620f
partition    59.33 mW               partition sign-off, layout of d7a620f
===========  =====================  ======================================

The partition's figures are those of ``build/signoff/tlc_chan/report.json``
(chan-11). Its worst ``VDD`` drop lies at a port buffer near the west edge
(``input688``) and its worst ``VSS`` drop at the bank 1 tag macro. The
cluster's worst drops lie over partitions 4 (``VDD``, at 909.4, 72.9 um) and
5 (``VSS``, at 1111.4, 72.5 um), in the strip's supply path between the M9
straps and the partitions' M6 pins. Of the cluster's 489.44 mW, 474.67 mW is
the eight partitions at the 59.33 mW of the partition's own run.
Both analyses are static with ideal supplies at the pins, the M9 pins at the
top and the M6 pins of the partition. Drop in the bumps, the chip's grid
above M9 and the package is in neither figure, and the two shares already
take the specification's whole 3%.


Abstracts and hand-off
======================

``make handoff LEVEL=tlc_chan`` and ``make handoff LEVEL=tlc_cluster`` write
the views of a level into its build folder, and ``make eco-cluster`` those of
ECO e1 into ``build/tlc_cluster_e1``. ``make handoff`` alone builds release
1.1: both levels, ECO e1 and the check of its views, then copies the
partition's views from ``build/tlc_chan`` and the cluster's from
``build/tlc_cluster_e1`` into ``build/handoff/release-1.1/tlc_chan`` and
``tlc_cluster``, named after the level (``tlc_cluster.gds``,
``tlc_cluster.v``, ``tlc_cluster.spef``, ``tlc_cluster.sdc`` in place of the
``6_final`` names below), with ``MANIFEST.sha256``. The partition's files
are those of release 1.0.

================================  ===========================================================
File                              Content
================================  ===========================================================
``tlc_chan.lef``                  partition abstract, 190.08 by 96.12 um, class BLOCK, 1,422
                                  signal pins (M5 north and south, M4 west), ``VDD`` and
                                  ``VSS`` on M6 (35 horizontal shapes each, 2.7 um apart)
``tlc_chan_slow.lib``,            partition timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
``_typical.lib``, ``_fast.lib``   and FF (0.77 V, 0 C)
``tlc_cluster.lef``               cluster abstract, class BLOCK, sized to the bounding box
                                  (1,616.604 by 191.12 um), with the L as two ``OVERLAP``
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
the final layouts it passed with the views between 10.0 ps worse and 4.4 ps
better than flat timing on every judged port, against limits of 20 ps worse
and 5 ps better (``build/check_views``). It failed on a spoiled copy of the
views and abstract (one arc scaled by 0.8 and one pin moved), given by
``CHECK_VIEW_DIR`` and ``CHECK_LEF``. The mode pins and the resets are
reported but not judged. The mode pins are untimed in every mode, and the
reset bounds ignore clock latency, which a Liberty check arc holds inside.

Mode constraints
----------------

Each mode's SDC is the cluster's own constraints with every port budget
resolved to a ``-reference_pin`` option. On ``clk`` that pin is
``u_mbist.cmd_inv$_DFF_P_/CLK``, on ``pclk`` it is
``u_regs.snap_q[170]$_SDFFE_PP0P_/CLK``, both inside the cluster. The mode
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
  On the final layouts (chan-11 and top-08) ``make view-check`` found every
  port group within 4 ps of flat timing, apart from partition 0's scan
  inputs at FF hold and the ready inputs at SS setup, which the views read
  8.2 and 7.2 ps worse. No group read more than 5.0 ps better
  (``build/view_check``).
* The kit has no layout for its SRAMs, so their cells stand empty in both
  GDS files. The SRAMs are present as LEF abstracts and Liberty views only.


Estimates
=========

The SRAM models are abstract and typical-only, with one Liberty view that
serves every corner. Every figure that rests on them is an estimate:

* the timing of every path to or from an SRAM pin (at least 81.4 ps of setup
  slack in the functional mode on the final partition layout, chan-11, ``make
  targets``), for which the partition's constraints derate the SRAMs by 10%
  instead of 5%
* the partition's and the cluster's power
* both IR drop figures
* the BIST session's behaviour on real macros, since the simulations use
  behavioural SRAM models
