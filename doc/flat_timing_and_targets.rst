==============================
Flat timing and layout targets
==============================

The cluster is signed off level by level, with each ``tlc_chan`` seen by the
top as a Liberty view. Two checks of our own look at the routed levels
together. ``make flat-timing`` times ``tlc_cluster`` flat, with the routed
partition netlist in each of ``u_chan0`` to ``u_chan7``, and ``make targets``
measures the targets of the Specification that the sign-off run leaves out.
Both read ``build/tlc_chan`` and ``build/tlc_cluster`` as they stand and never
start a layout stage. Each layout session runs on four threads and is stopped
after ``CHECK_TIMEOUT`` (1,200 s).


Flat timing
===========

One layout-tool session runs for each mode (func, mbist, shift). It reads the
partition's library lists at the slow and the fast corner, links the top's
``6_final.v`` with the partition's ``6_final.v`` and checks that all eight
instances are the partition's netlist. The top's SPEF is read once, and the
partition's SPEF once for each instance with ``read_spef -path``. The top's
SDC of the mode is then read with the clocks propagated, so the port budgets
count from the mean arrival of the whole clock tree.

Setup and hold are reported at both corners. For each mode and corner the
table gives the worst slack, the total negative slack and the number of
violating endpoints, and the five worst paths are listed twice, once over
the whole design and once through the partitions' pins. Full reports go to
``build/flat_timing/MODE.CORNER.CHECK.rpt`` and ``.crossing.rpt``.

The check fails on any negative slack. It also fails, as unable to run, when a
file is missing, the link does not give eight partition netlists, a net that
something reads has no parasitics, a constraint query matches nothing, an
input is rewritten while it is read, or a session stops or runs out of time.
Drivers without parasitics are accepted only on nets that nothing reads, such
as the unused carries of adders (445 in each partition).

The top's SDC derates the SRAMs by 5% like every other cell, while the
partition's SDC gives their typical-only views 10%. Paths through the SRAMs
are therefore held to their margin at the partition level, by ``make
targets``. Pulse width, slew, capacitance and unconstrained endpoints are not
checked flat.


Targets
=======

===========================================  =================  ============================================
Target                                       Limit              Measured from
===========================================  =================  ============================================
partition utilization                        54% +/- 4 points   partition DEF, cells and SRAMs over the core
L utilization                                reported only      cluster DEF, cells and partitions over the L
partition core                               2:1 +/- 0.01       partition DEF rows
channels between adjacent partitions         at most 12 um      cluster DEF placements, partition LEF width
SLVT share of logic cells                    at most 32%        both DEFs, for the partition, the top and
                                                                the whole cluster
port registers' clock arrival                within 30 ps of    flat functional session, slow, fast and
                                             their mean         typical corners
setup slack of paths to and from SRAM pins   at least 47 ps     partition database and SPEF, functional
                                                                SDC, slow and fast corners
===========================================  =================  ============================================

The floorplan check holds the placed partition to 54% within 0.3 points,
one step of the site and row grid. This check measures the routed DEF, in
which the clock tree, the hold buffers and the repairs add 2 to 3 points
(53.9% placed and 56.4% routed on chan-11), and keeps a band of 4 points
around 54% for it. Fill cells are not counted, and taps are. The L is the outline less the notch, the rectangle
blocked on every routing and cut layer, which gives the Specification's
230,437 um\ :sup:`2`. Port registers are those behind a partition's inputs and
in front of its outputs, apart from ``clk``, the static test pins and the scan
ports, and a register's arrival is the mean of its early and late arrival. The
SRAM session reads only the mode's SDC, because the layout flow's own SDC
already adds the 47 ps to the uncertainty. An SRAM pin that no timed path
reaches fails the check.

The clock arrival comes from ``build/flat_timing/func.arrival``. ``make
targets`` runs the functional flat session again when that file is missing
or older than the netlists, SPEF files or SDC that it came from.


Cases
=====

``make flat-timing-cases`` and ``make targets-cases`` run each check on a
copy of one input spoiled as ``tests/cases/*.case`` says. A case passes only
when the check fails with the misses that it names, and when the unspoiled
inputs show none of them. The copies are made at run time under
``build/cases``.

=============================  ================================================  ==========================================
Case                           Spoiled input                                     Seen (22 December)
=============================  ================================================  ==========================================
flat-timing.hold-margin        hold uncertainty of clk in func from 8 to 108 ps  hold miss of -71.03 ps (slow) and
                                                                                 -91.93 ps (fast), exit 2
flat-timing.unlinked           partition netlist's module renamed                link error, mode func reported as unable
                                                                                 to run, exit 2
targets.moved-partition        ``u_chan3`` 5 um further east in a DEF copy       channel ``u_chan2`` to ``u_chan3``
                                                                                 16.988 um, exit 2
targets.slvt-swap              every other logic cell of the partition SLVT      SLVT share 53.7% (partition) and 48.3%
                                                                                 (cluster), exit 2
targets.sram-margin            partition setup uncertainty from 28 to 78 ps      slack from the SRAMs 27.66 ps, exit 2
=============================  ================================================  ==========================================

A layout rewritten during a run was caught as well. The partition's SPEF,
replaced while a flat session read it, left 19,108 drivers with partial
parasitics, and a netlist replaced before the end of a session was reported
as changed while read. Both stopped the check as unable to run.


Results
=======

The final layouts, chan-11 (layout of commit ba87291, rebuilt unchanged) and
top-08 (layout of commit d7a620f), both on the RTL of 486341d, gave the
figures below (slacks in ps) on the routed build of d7a620f. The first runs
of the two checks, on earlier layouts, missed in all three modes (a late
BIST reset path in mbist, the APB chains' port delays counted from ``clk`` in
shift) and on two channels of 12.036 um. Each was fixed in the layout or the
constraints, as the runs' records say.

======  ======  =========  =========  =====  ======  =====  =======  ======  ============
Mode    Corner  Setup      Setup      Setup  Hold    Hold   Across   Across  Run
                worst      TNS        ends   worst   ends   setup    hold
======  ======  =========  =========  =====  ======  =====  =======  ======  ============
func    slow    1.52       0          0      28.86   0      1.52     73.30   132 s, 6.1 GB
func    fast    241.39     0          0      11.09   0      241.39   18.46
mbist   slow    1.52       0          0      28.86   0      1.52     73.30   87 s, 4.6 GB
mbist   fast    241.39     0          0      11.09   0      241.39   18.46
shift   slow    209.20     0          0      28.86   0      2116.12  73.30   81 s, 4.8 GB
shift   fast    464.46     0          0      11.09   0      3304.53  18.46
======  ======  =========  =========  =====  ======  =====  =======  ======  ============

The worst setup path runs from ``ch6_wr_ready`` into the encoder of
``u_chan6``, across the partition's edge. The worst hold path is a scan path
inside a partition's fabric input, with the slack that it has in the
partition alone. Before the views carried the derates (top-05, commit
486341d), flat timing missed by 4.45 ps on 21 endpoints of ``ch3_wr_ready``
and ``ch3_rd_ready``, which the views read 40 ps better (runs/top-07.rst,
Views).

The targets gave the table below.

===========================================  =====================  =======
Target                                       Measured               Verdict
===========================================  =====================  =======
partition utilization, routed                56.4%                  pass
partition core                               2.000 : 1              pass
L utilization (reported, no limit)           69.4%                  figure
channels between partitions                  11.952 to 12.000 um    pass
SLVT share (partition, top, cluster)         2.3%, 0.9%, 2.1%       pass
port registers' arrival, slow                +17.3 / -19.9 ps       pass
SRAM paths, worst at slow (to, from)         98.67 ps, 81.38 ps     pass
===========================================  =====================  =======

The L holds 146,164 um\ :sup:`2` of partitions and 4,483 um\ :sup:`2` of the top's cells over
217,024 um\ :sup:`2`, 69% by the rule that sizes the partition (48.8% of
the bounding box). The Specification gives the L no utilization of its own, so
the figure is reported, not judged.

``make flat-timing`` takes about five minutes and ``make targets`` 12 s with
the arrival file at hand. ``make targets-cases`` took 53 s and ``make
flat-timing-cases`` 92 s.
