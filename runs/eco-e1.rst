ECO e1: BIST interrupt after the exit reset
==========================================

ECO e1 is the cluster of release 1.1: top-08, the routed cluster of release 1.0, with one
register and three gates added. Its sign-off configuration names it ``tlc_cluster-e1``, so that
its figures stand in their own row of ``runs/signoff.csv``.

Cause
-----

The core reset that returns the cluster from BIST mode clears the result toggle of
``tlc_xing_result`` one ``clk`` cycle before the command crossing releases the core's side of
its reset handshake. Both changes pass two-stage synchronizers into ``pclk``, and at 10 ns
against 941 ps they usually arrive at the same ``pclk`` edge. ``apb_block`` then falls in the
cycle in which the synchronized toggle still differs from ``apb_seen_q``, so the clear is
taken for a result: ``IRQ.bist_done`` is set a second time and ``BIST_RESULT`` is loaded again
with the same word. The Interface document sets the bit only when a session finishes
(erratum E1 of release 1.0).

Fix
---

The APB side keeps ``apb_block`` for one more cycle (``apb_block_q``), and the result strobe
needs both low. The toggle can land no later than the block's end, because it changes first
on the core side, so one cycle covers every phase. A result can only follow a command, which
takes many ``pclk`` cycles after the block ends, so none is lost.

- RTL: ``eco/e1.patch`` on a copy of the frozen RTL of 486341d (``make eco-rtl``,
  ``build/eco_e1/rtl``). ``rtl/`` itself stays at the freeze.
- Layout: ``eco/e1.tcl`` on the final database of top-08, written to ``build/tlc_cluster_e1``
  and carried through the usual final stage, GDS and views (``make eco-cluster``). Every other
  cell is locked while the new ones are legalized.

Change
------

Cells added (DEF coordinates in um from the bounding box's south-west corner; rows are
0.27 um high and sites 0.054 um wide). None of the 44,266 placed cells of top-08 moved (sign-off,
frozen placement).

======================================  ======================  ==================  ======  ===========
Instance                                Cell                    Origin (um)         Orient  Row, site
======================================  ======================  ==================  ======  ===========
``u_xing_result.apb_block_q$_DFF_P_``   ``DFFHQNx1_ASAP7_75t_R``  (788.670, 14.310)   FS      53, 14,605
``eco_e1_block_nand``                   ``NAND3x1_ASAP7_75t_R``   (788.778, 13.770)   FS      51, 14,607
``eco_e1_block_inv``                    ``INVx1_ASAP7_75t_R``     (788.616, 14.040)   N       52, 14,604
``eco_e1_strobe_or``                    ``OR2x2_ASAP7_75t_R``     (789.264, 15.120)   N       56, 14,616
======================================  ======================  ==================  ======  ===========

The register sits on the ``pclk`` leaf of ``apb_seen_q`` (``clknet_leaf_24_pclk``). The NAND3
forms the inverted ``apb_block`` from the two block flags (``apb_pend_q`` and the synchronized
``core_pend``) and the APB reset; the inverter turns the register's QN into ``apb_block_q``;
the OR2 joins it to the inverted strobe behind the OR3 that formed it before. The register is a
plain flop and is not on a scan chain: the chains are those of top-08 (264 chains, shifted
intact on the ECO's netlist).

Nets routed again: the 4 new nets (``eco_e1_apb_block``, ``eco_e1_apb_block_q``,
``eco_e1_apb_block_q_n``, ``eco_e1_strobe_n``) and 11 existing ones whose pins changed or lie
beside the new cells (``_01849_``, ``_01852_``, ``_01853_``, ``_03708_``, ``_03910_``,
``_03911_``, ``_03913_``, ``clknet_leaf_24_pclk``, ``net20422``, ``net23266``, ``net23596``),
15 in all, found by comparing the NETS sections of the two DEF files. The router left no
violation (8 after its first pass, 0 after the second). Every other net's wiring is unchanged
in the DEF.

Equivalence
-----------

Sign-off's ``equiv`` proves the ECO's final netlist equal to the synthesis of the patched RTL
(``build/tlc_cluster_e1/1_synth.v``), and its ``rtl`` check the synthesis equal to the patched
RTL, both with ``scan_en`` at 0 and the scan outputs left out: all 5,163 outputs, 1,878 registers (next state, clock and reset) and 5,824 macro inputs proved
equal in both (record run below).

Timing before and after
-----------------------

=========================================  ==================  ==================
Figure                                     top-08              top-08 with e1
=========================================  ==================  ==================
placed cells (without taps and fill)       44,266              44,270
layout flow setup, SS / FF, ps             +6.76 / +255.31     +6.77 / +255.32
layout flow hold, SS / FF, ps              +50.69 / +6.30      +50.69 / +6.29
sign-off setup, ps (worst of 63 items)     +4.12               +4.04
sign-off hold, ps (worst of 63 items)      +7.78               +8.11
flat timing setup / hold, every mode, ps   +1.52 / +11.09      +1.52 / +11.09
``clk`` mean register arrival, SS / FF     640.5 / 411.3       640.5 / 411.3
=========================================  ==================  ==================

The layout flow's figures are from ``6_final.rpt`` of each build, the sign-off's from the
release run of 1.0 (``runs/signoff-02.rst``) and the ECO's record run below, flat timing from
``make flat-timing`` and ``make eco-checks`` on the builds of fb3b1f5.

The register's D pin adds two excepted endpoints (6,014 against 6,012 for top-08). Its paths
start at ``pclk`` registers (``apb_pend_q``, the ``core_pend`` synchronizer's last stage and
the APB reset synchronizer) and are timed as every ``pclk`` path is, in every mode. In the
shift mode alone, where ``test_mode`` bypasses the reset synchronizer (``u_rst_apb.u_bypass``),
``presetn`` reaches the D pin through the NAND3; that path is under the two exceptions that
cover every path from ``presetn`` in ``constraints/tlc_cluster.ports.sdc``, ``set_max_delay
10000 -ignore_clock_latency -from [get_ports presetn]`` and ``set_false_path -hold -from
[get_ports presetn]``, whose reason is the reset crossing's: ``presetn`` is asserted
asynchronously and, outside test mode, released through its synchronizer; in test mode it is a
tester pin held steady while the chains shift. A timer session on the ECO's database found no
other path into the D pin under an exception (none from ``clk``, none from ``rst_n``, none from
``presetn`` in func or mbist). The one D pin under the two exceptions is taken to be what sign-off
counts as the two endpoints; its report gives the total only.

Layout checks
-------------

From the ECO's record run: DRC clean on the deck's 258 rules over 648 of 3,240
windows (0 judged violations; 242,538 markers in 17 rules that stock blocks break too, as for
top-08), the GDS holding every wire, via, pin and cell of the database; LVS by tracing (0 shorts,
0 of 55,566 nets open, every one of the 11,171 ports labelled on its pin, every n-well tapped);
static IR drop 1.1144% on VDD (7.80 mV, in ``u_chan4``) and 1.0801% on VSS (7.56 mV, in
``u_chan5``) against 2.4%, as top-08's 1.11% and 1.08%; power 489.44 mW at TT, as top-08's.

The ECO stage takes about 10 s, and ``make eco-cluster`` with synthesis of the patched RTL, the
final stage, GDS and views about 3 minutes on this machine.

Views
-----

Built by ``make eco-cluster`` in ``build/tlc_cluster_e1`` and collected with the partition's by
``make handoff`` into ``build/handoff/release-1.1``. The abstract (``tlc_cluster.lef``) and the
three mode constraints are byte for byte those of top-08; the pin-order generator finds all
11,169 signal pins on the same side, layer, place and order (``doc/pins``). The Liberty views
are written again from the ECO's layout and differ from top-08's in table values and template
indices, so a chip that takes the ECO's GDS takes its views too. ``make check-views
LEVEL=tlc_cluster CHECK_CLUSTER_DIR=build/tlc_cluster_e1`` passed on them: views between 9.98 ps
worse and 4.39 ps better than flat timing on every judged port (limits 20 ps worse, 5 ps better),
abstract as routed.

Checks
------

- Directed bench on the patched RTL: ``make bist-irq-reset`` 3 of 3 and ``make
  bist-irq-sweep`` 70 of 70 (seven ``pclk`` phases, resets of 4, 9, 17, 40 and 52 cycles, delays
  of 0 and 3 cycles). On the frozen RTL the same runs fail 3 of 3 and 56 of 70 (every reset
  under 52 cycles).
- Own checks on the ECO's final netlist (``make eco-checks``): scan shift 264 of 264 chains,
  no unknown control output after reset, the BIST session in 4 of 4 runs, flat timing in every
  mode at both corners with the same worst paths as top-08 (+1.52 ps setup on
  ``ch6_wr_ready``, +11.09 ps hold), targets 21 of 21, the partitions' views against flat
  timing (no port group read over 5.0 ps better), and the ECO's own views against flat timing
  and its layout.
- Sign-off: ``signoff run signoff/tlc_cluster.toml -D variant=e1 --record``
  (the ECO's record run), in the project's tree at 2c8a16f on the build made at fb3b1f5
  (``runs/signoff/tlc_cluster_e1.txt``): SIGNOFF PASS, 30 checks passed, record not compared
  since the run wrote it (19 figures in ``runs/signoff.csv`` under ``tlc_cluster-e1``). Among
  them frozen 7 of 7 against top-08 (4 cells added, 0 moved, removed or resized, 15 nets
  rerouted; ports, placement, pins, pin order, outline and clock tree unchanged), equiv and rtl
  against the patched RTL, bench with the directed bench as extra bench (16 of 16), gate-level
  bench 24 of 24, coverage 99.7% lines and 99.2% branches, mutants 27 of 30 and 19 of 20,
  slack 63 of 63 items (+4.04 ps setup, +8.11 ps hold), clock arrivals at the registers as
  top-08's (``clk`` 640.3, 496.0, 411.3 ps and ``pclk`` 515.2, 413.1, 352.0 ps at SS, TT and
  FF; ``clk`` skew 44.6 ps), exceptions (21, each with its reason and matching paths), and the
  layout checks above. It took 1 h 57 min with 12 jobs.

History
-------

- The first sign-off attempt stopped in coverage, because the directed bench printed its
  verdict through a string ternary, which the sign-off's simulator printed as a number. The
  bench prints two plain lines since 637a235.
- The first whole sign-off run (in the project's tree at 637a235 on the ECO build of 39b66b8,
  ``signoff run signoff/tlc_cluster.toml -D variant=e1``) passed 30 of 31 checks and failed
  ``record``: the variant still had the base cluster's name, and was compared with its record
  (6,014 excepted endpoints against 6,012). Its summary was ``runs/signoff/tlc_cluster_e1.txt``
  until the record run below replaced it. The variant has had its own name since 0e8e54e.
