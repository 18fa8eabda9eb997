top-05: cluster sign-off
========================

The cluster went through whole sign-off runs on three layouts. Each run's
failures came from a different cause.

First run (9576ecf, top-04 layout)
----------------------------------

===========  ================================================  ==========================================
Check        Seen                                              Fix
===========  ================================================  ==========================================
structure    31 APB address and data bits unread               listed: word addresses, fields in bits 2:0
gatesim      every read of an unwritten line came back         bench: a channel-memory key is read only
             poisoned under a random start, in every run       once it exists. Verilator evaluated both
                                                               arms of a conditional and created the key
                                                               with the run's start value (all ones)
gatesim      BIST passed with a planted fault                  SRAM model: the fault tag also matches the
                                                               flattened name ``u_u_chan5``
crossings    ``scan_in`` into the partitions listed as         listed for func and mbist: scan_en holds
             asynchronous (it has a maximum delay)             the scan inputs deselected
crossings    in mbist, ``rst_n`` reached ``u_mbist.state_q``   reset bypass built from an inverter and an
             as if it were a synchronizer's first stage        AO22 of the kit, so that test_mode at 0
                                                               blocks the port at one gate
slack        hold at FF -1.4 ps on ``ch3_rx_data[250]`` into   the top's ECO stage repairs hold up to
             ``u_chan3``, 119 endpoints (the flow read         20 ps
             +12.5 ps on the same layout)
===========  ================================================  ==========================================

Sign-off's fast corner reads the clock trunk about a fifth slower than the
flow's own timing on the same layout (``clk_trunk_1`` 34.7 ps late against
28.9 ps), with the same libraries and nearly the same wire capacitance (15.3
against 14.1 fF), so the margin between them is kept in the ECO.

Second run (94f0b47)
--------------------

Setup and hold passed in every mode at every corner, as did structure,
crossings, electrical and DRC. Two checks failed:

- gatesim: the stalls run from seed 2 never finished. Partition 1 kept
  ``fab_wr_ready`` low for 12,567 cycles with 13 lines undrained. A tag update
  that missed waited for room in its full bank while it locked the entry at its
  match index; that entry was the drain pick, so nothing drained. The lock now
  covers a waiting update only when it hit (486341d). The fault is in the
  partition's RTL and showed at the top only because the gate-level runs draw
  other seeds.
- mutants: 25 of 30 in the all-modules draw (bar 26). The new survivor is the
  reset bypass's inverter input stuck at 0, which changes nothing while the
  synchronizer's flops clear with the port. Better tests went into the cluster
  bench for the others.

Third run
---------

The third run (layout of 486341d, configuration of 1e1a53e) passed every check that reported
before the session ended: lock, size, structure, design, equiv, rtl, bench, gatesim (22 of 22),
coverage, placement, mutants, grid, macros, crossings, power, parasitics, electrical, corners,
slack (63 of 63, every mode at every corner), DRC (672 windows), clocks, exceptions,
constrained and SDC. It failed IR drop, 3.52% on VDD and 3.48% on VSS against 2.4%, at the
centre of partition 3 with each partition at its own run's 59.7 mW. Routing, LVS, levels,
goals and record had not reported after 97 minutes.
The summary lines are in ``signoff/tlc_cluster.txt`` under this folder.

Flat timing of this layout misses setup by 4.45 ps in func and mbist on the ready inputs of
partition 3, behind four hold buffers of the ECO stage (``signoff/pending``).
