ECO e1: BIST interrupt after the exit reset
==========================================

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

- RTL: ``eco/e1.patch`` on a copy of the frozen RTL (``make eco-rtl``, ``build/eco_e1/rtl``).
- Layout: ``eco/e1.tcl`` on the final database of the cluster (top-08), written to
  ``build/tlc_cluster_e1`` and carried through the usual final stage, GDS and views
  (``make eco-cluster``). It adds ``u_xing_result.apb_block_q`` (DFFHQNx1) on the ``pclk`` leaf
  of ``apb_seen_q``, a NAND3 that forms ``apb_block`` from the two block flags and the APB
  reset, an inverter, and an OR2 behind the OR3 that gave the inverted strobe. Every other
  cell is locked while the new ones are legalized, and the 15 touched nets are routed again,
  with no violation left.

=========================================  ==================  ==================
Figure (layout flow, extracted)            top-08              top-08 with e1
=========================================  ==================  ==================
placed cells (without taps and fill)       44,266              44,270
setup, SS / FF, ps                         +6.76 / +255.31     +6.77 / +255.32
hold, SS / FF, ps                          +50.69 / +6.30      +50.69 / +6.29
``clk`` mean register arrival, SS / FF     640.5 / 411.3       640.5 / 411.3
=========================================  ==================  ==================

The ECO stage takes about 30 s, and ``make eco-cluster`` with synthesis of the patched RTL,
the final stage, GDS and views about 7 minutes.

Checks
------

- Directed bench on the patched RTL: ``make bist-irq-reset`` 3 of 3 and ``make
  bist-irq-sweep`` 70 of 70 (seven ``pclk`` phases, resets of 4, 9, 17, 40 and 52 cycles, delays
  of 0 and 3 cycles). On the frozen RTL the same runs fail 3 of 3 and 56 of 70 (every reset
  under 52 cycles).
- Own checks on the ECO's final netlist (``make eco-checks``): scan shift 264 of 264 chains,
  no unknown control output after reset, the BIST session in 4 of 4 runs, flat timing in every
  mode at both corners with the same worst paths as top-08 (+1.52 ps setup on
  ``ch6_wr_ready``, +11.09 ps hold).
- Sign-off: ``signoff run signoff/tlc_cluster.toml -D variant=e1``, with a ``[frozen]`` table
  against top-08 (ports, placement, pins, pin order, outline and clock tree, the new register
  excepted) and the directed bench as an extra bench, in the project's tree at 637a235 on the
  ECO build of 39b66b8 (``runs/signoff/tlc_cluster_e1.txt``). SIGNOFF FAIL, 30 of 31 checks
  passed: setup +4.04 ps and hold +8.11 ps over 63 items, IR and power as top-08 (489.44 mW),
  DRC and LVS clean, frozen 7 of 7 (4 cells added, 0 moved, 15 nets rerouted), equivalence and
  RTL comparison with the patched RTL, 27 of 30 and 19 of 20 mutants. The record check failed
  on ``excepted_endpoints``, 6,014 against the base cluster's 6,012: the variant is compared
  with the base's record, and the new register's two endpoints are excepted like those of its
  neighbours. The miss is listed in ``signoff/pending``. The fix is to name the variant
  (``tlc_cluster-e1``) and record it with a ``--record`` run of its own, which was not done.
- ``make check-views LEVEL=tlc_cluster CHECK_CLUSTER_DIR=build/tlc_cluster_e1``: PASS, views
  between 9.98 ps worse and 4.39 ps better than flat timing, abstract as routed.
- The first sign-off attempt stopped in coverage, because the directed bench printed its
  verdict through a string ternary, which the sign-off's simulator printed as a number. The
  bench prints two plain lines since 637a235.
