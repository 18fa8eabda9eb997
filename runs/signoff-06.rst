Release run of release 1.3
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of d2714fc inside the project's
tree, so that the lock was compared, with ``build`` linked to an empty folder. d2714fc holds
the layouts of 876e155 (no RTL, constraint, flow or layout script changed since), both levels'
sign-off records of those layouts in ``runs/signoff.csv``, and the locked cluster bench as
mended: its ``reset_core`` test now compares the counters with a snapshot taken once the
traffic queued before the core reset is done, since a snapshot holds no response that comes
after the cycle in which it copies the counters (Interface, Register map). The two pending
rows of that test's gate-level items were removed with it, so the cluster's sign-off had no
pending row of its own.

The run started at 11:53 and ended at 14:04 with exit 0, 131 minutes: both levels rebuilt
with their views and GDS in 6 minutes, the partition's checks and sign-off took until 12:16,
and the cluster's sign-off, with the own checks beside it, took 108 minutes. CI ran on the
same commit from 11:58 to 12:20 (13 of 13 steps passed).

Every figure that sign-off records equalled the committed record (24 of 24 for ``tlc_chan``,
21 of 21 for ``tlc_cluster``), and the figures in ``report.json`` (slack, power, IR drop,
clock arrivals and skews) equal those of the record runs of 876e155 to the last digit.

====================================  ========================================================
Run                                   Result
====================================  ========================================================
partition sign-off, ``--release``     SIGNOFF PASS, 30 checks; setup +40.1 ps, hold +4.9 ps,
                                      56.18 mW, IR drop 0.47% VDD and 0.42% VSS; record 24 of
                                      24; mutants 28 of 30 and 17 of 20; coverage 99.35% lines,
                                      98.99% branches
cluster sign-off, ``--release``       SIGNOFF PASS, 30 checks; setup +26.2 ps, hold +15.1 ps
                                      over 63 items, IR drop 1.97% VDD and 1.46% VSS,
                                      460.17 mW, gatesim 24 of 24 (``reset_core`` among
                                      them), drc on 608 of 3,040 windows; record 21 of 21;
                                      mutants 26 of 30 and 18 of 20; coverage 99.74% lines,
                                      99.2% branches
partition checks                      constraints clean in func, mbist and shift; floorplan
                                      within its band (54.25%); 447 clock gates, every test
                                      enable on ``scan_en``; equivalence of the placed netlist
scan shift and reset                  partition and cluster: every chain shifted intact (32 and
                                      264); no unknown control output
BIST on the final netlists            4 of 4 runs (one passing session of 2,635 cycles, three
                                      injected faults)
flat timing                           PASS in func, mbist and shift at both corners (+24.30 ps
                                      setup, +5.31 ps hold, +9.83 ps hold across an edge)
targets                               27 of 27 met
views against flat timing             ``make view-check`` PASS (at most 2.25 ps better);
                                      ``make check-views`` PASS
directed benches                      erratum E1's bench (3 of 3) and sweep (70 of 70),
                                      ``cmd-decode`` (2 of 2), ``cmd-busy`` (12 of 12),
                                      ``reset-handshake`` (5 of 5) and ``read-wait`` (9 of 9),
                                      all PASS
====================================  ========================================================

Beside the run, the mended bench's ``reset_core`` test passed on the RTL with seeds 2 and 3,
the seeds with which the old test failed (11,581 and 11,623 cycles).

``make handoff`` on the same clone then wrote the 19 files of ``build/handoff/release-1.3``
with their checksums (``MANIFEST.sha256``, first line: built at commit d2714fc), after ``make
check-views`` passed again.

Release 1.3 is commit d2714fc. The summaries are ``runs/signoff/tlc_chan.release-1.3.txt`` and
``runs/signoff/tlc_cluster.release-1.3.txt``.
