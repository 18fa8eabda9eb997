rel13-01: four interface faults at the ports and registers, and new layouts of both levels
=========================================================================================

Release 1.2 (20a87d0) broke four rules of the Interface document at its
ports. Each was shown first by a directed bench that fails on the RTL of
fe262b1, then mended in the RTL (b8e5098), and both levels were laid out
again with the mends.

Faults, mends and benches
-------------------------

========================  =============================================  ==========================================
Fault                     Cause and mend                                 Bench (``make``), RTL of fe262b1 / mended
========================  =============================================  ==========================================
Readies and valids high   The three readies and ``fab_rsp_valid``,       ``reset-handshake``, 2 partition and 3
in the first cycle of a   ``ch_wr_valid``, ``ch_rd_valid`` came from     cluster runs: FAIL in 5 of 5 (93 misses
partition's reset         flops with a synchronous reset, so each fell   per partition run, 20 per cluster run, all
                          one edge late. Each is now its flop ANDed      at edge e+3) / PASS in 5 of 5
                          with ``rst_n`` (``tlc_chan``, PORT GATES).
A CMD write with a        ``tlc_apb_regs`` counted set bits among        ``cmd-decode``, pclk 10 and 3 ns: FAIL in
command bit and a bit     ``pwdata[2:0]`` only. It now counts them over  2 of 2 (7 and 10 misses) / PASS
above bit 2 ran the       all 32 bits. The cluster's unread-input
command                   waiver lost ``apb_pwdata[31:3]``.
``STATUS.cmd_busy`` read  ``cmd_busy`` was the inverse of the            ``cmd-busy``, 12 runs over pclk 3 and
0 one pclk cycle before   handshake's ready, which rises in the cycle    10 ns, phases and gaps: FAIL in 12 of 12
the outcome               in which the outcome loads. It now also        (the read window hit in 7, the write in
                          covers that cycle, and a command written in    the completing cycle taken in all 12) /
                          it is refused.                                 PASS
A stream of tag updates   ``fab_rd_ready`` needed no waiting update,     ``read-wait``, 9 runs: FAIL in 9 of 9 (no
held off a read without   and ``fab_tu_ready`` rose for every waiting    read taken in 3,000 cycles while 37 to
bound                     one. Once a read has waited 16 cycles, no      500 updates were) / PASS, worst waits 83,
                          new update is taken and a waiting update no    39, 169, 22, 61, 87, 43 and 173 cycles
                          longer holds it off (``tlc_fab_in``, READ
                          WAIT).
========================  =============================================  ==========================================

The old RTL was run by giving the targets ``RTL_FILES`` with the files of
fe262b1 (``git show fe262b1:rtl/...`` into a folder of ``build``) and
``DIRECTED_DIR=build/directed-fe262b1``. Each run takes under a second.

The read-wait runs measure the read's wait against a bound derived from
the RTL. A read that rises in cycle R stops new updates from R+16, so the
last update taken is at most at R+16, and the read is taken in the cycle
after that update's lookup ends. An update that needs a refill slot ends at
most L + 5 cycles after it was taken (L from channel command to beat 0): a
slot frees L + 10 cycles after it was reserved, and two reservations are at
least 5 cycles apart. That gives L + 22. A copy can add 8 cycles more, so
L + 30, which no run reached. The park runs reach L + 22 exactly, and a
count limit of 17 in place of 16 fails them. The bench reads two signals
inside the tag update unit for the length of each update.

Checks around the mends
-----------------------

- Port gates: six copies of the mended ``tlc_chan``, each without one of
  the gates, failed all five ``reset-handshake`` runs (not committed).
- The partition's mutant draw on the mended RTL had one new survivor,
  bit 4 of the read wait count stuck at 1 outside reset. Its count runs 17
  to 31 and wraps to 16, so ``rd_due`` rises in the same cycle. It is proved
  equivalent from reset, and its partner with bit 3 proved different
  (``tests/mutant_proofs.tsv``). The whole proof list then passed 15 of 15
  on the mended RTL. The old survivor ``tlc_chan.sv:358`` is now line 379.
- Constraints: ``rst_n`` at the partition gets 300 ps in sign-off and
  200 ps in the layout flow, so that a gate path to a channel output keeps
  198 ps. The partition's port bars give ``rst_n`` 0.300 ns and keep the
  other ports at 0.370 ns or more.

Layout
------

The mends added about 90 um2 of placed cells, most of it from synthesis
(34,124 cells against 32,429 for the RTL of fe262b1 with the same
constraints, while a synthesis with every module kept differs by under 80
cells a unit). The partition's placement then stood at 54.51%, outside the
floorplan check's 54 +- 0.3 points. One row pair more (344 rows) put the
data macros' halo edge across an M6 strap, and the grid stage stopped on
PDN-0110, which it fails on by design. Two pairs more (346 rows, 53.83%)
passed the floorplan check, but ``make targets`` then missed its 2:1 core
(1.975 against 2 +- 0.01). The core is now 185.598 by 92.34 um, 3,437 sites
by the 342 rows of release 1.2, so the partition is 187.758 by 94.5 um and
the cluster's box 9.07 um wider. No pin changed side, layer or order.

On the first layouts with a new outline (346 rows), the cluster's hold
cells on ``ch0_wr_ready`` (an ``HB3xp67`` and an ``HB1xp67``, 129 ps at SS)
left the cluster flow at -0.34 ps and flat timing at +4.15 ps of setup, on
``ch0_wr_ready`` into the encoder's beat registers. The partition flow now
keeps the two ready inputs 135 ps short of their budget, not 100:

=====================================  ==============  ==============  ==============  ==============
Figure                                 346 rows, 100   346 rows, 120   342 rows, 120   342 rows, 135
=====================================  ==============  ==============  ==============  ==============
partition flow, setup / hold, ps       +30.16 / +5.06  +17.13 / +4.80  +43.23 / +5.30  +32.94 / +5.15
cluster flow, setup / hold, ps         -0.34 / +15.48  +0.23 / +15.54  +6.95 / +15.31  +24.52 / +15.13
flat timing, setup SS / hold FF, ps    +4.15 / +5.69   +11.17 / +5.12  +9.86 / +5.30   +24.30 / +5.31
=====================================  ==============  ==============  ==============  ==============

The last column is the release layout (chan-12 and top-09 in
``runs.csv``). A build of it at ``THREADS=6`` and one at the default gave
the same ``6_final.def`` at both levels, byte for byte.

The view check failed on the first layouts, since it took a path through a
port gate by where it entered the partition and compared the test group's
ends at cluster ports by slack, whose budget counts from a different
register in each session. Such a path is now taken where it leaves, and
both sessions take the latest arrival at the edge over a port's 20 worst
paths (the earliest for hold). Through the gate itself the two sessions
read 875.32 and 875.23 ps at ``ch4_rd_valid``. The check then passed at
3.1 ps and failed on a results file with one such arrival moved by 10 ps.

The cluster bench's reset test after the read wait
--------------------------------------------------

The cluster's sign-off failed its gate-level simulation in the locked
bench's ``reset_core`` test with seeds 2 and 3, on the synthesized and the
final netlist. The RTL fails the same way with seeds 2 to 6 (sign-off's
bench check runs seed 1 alone), and the RTL of fe262b1 passes seeds 1 to 6.
With seed 2::

  ERROR at 1643217, cycle 1746: after core reset: POISON_1 = 0, expected 1
  ERROR at 1943217, cycle 2065: after core reset: POISON_6 = 1, expected 2
  ERROR at 2003217, cycle 2128: after core reset: POISON_7 = 0, expected 1

The test queues 400 random requests a partition, asserts the core reset
300 cycles later and checks the counters after the release. At the release
more than a hundred writes and reads and some thirty to fifty tag updates a
partition are still queued, on both RTLs, so traffic goes on after the
release. The
bench then writes a snapshot command and compares the snapshot with its
own count of poisoned responses up to the moment it reads each counter.
With seed 2 the three responses that the bench counts and the snapshot
lacks come at cycles 1569 (partition 6), 1581 (partition 1) and 1586
(partition 7), while the snapshot command is on its way (written at cycle
1554, complete at 1618). The Interface document leaves such responses to
the next snapshot (Configuration and counters against traffic).

On the RTL of fe262b1 no partition answered a read until 370 cycles after
the release, because the queued tag updates held every read off, which is
the fault that the read wait mends. With the mend the first response comes
76 cycles after the release. The test passed on 1.2 only because of that
fault. The bench is locked, so the two gate-level items are listed in
``signoff/pending``, and the cluster's sign-off ends OPEN on them. The
figures come from a copy of the bench with cycle numbers added to its
verbose lines (not committed).

Sign-off
--------

============================  ==============================================================
Run                           Result
============================  ==============================================================
partition, ``--record``       SIGNOFF PASS, 29 checks; setup +40.1 ps, hold +4.9 ps,
                              56.18 mW, IR 0.47% and 0.42% (synth_cells moved 4.8%)
cluster, ``--record``         28 passed, gatesim failed on ``reset_core`` seeds 2 and 3 (now
                              pending); setup +26.2 ps, hold +15.1 ps, 460.17 mW, IR 1.97%
                              and 1.46%
partition, ``--release``      SIGNOFF PASS, 30 checks, record 24 of 24 (runs/signoff-05.rst)
cluster, ``--release``        24 checks passed, gatesim failed on the pending items, not ended
                              before the session landed (runs/signoff-05.rst)
own checks, release clone     all pass; the layouts equal the record runs' byte for byte
CI                            13 of 13 on 2311c51 and on d7a24fe
mutant proof list             17 of 17 rows on the RTL of 876e155
============================  ==============================================================
