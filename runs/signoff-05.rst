Release run of release 1.3
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 4fa76e2 inside the project's
tree, so that the lock was compared, with ``build`` linked to an empty folder. It started at
08:23: both levels rebuilt with their views and GDS in about 10 minutes and the partition's
sign-off took about 12, on a machine that also ran the cluster's record run for its first
hour and CI twice for 20 minutes. The cluster's sign-off, with the own checks beside it, was
still running at 10:59, when the session had to land, so the run did not end and has no exit
status.

The rebuild gave the layouts of the record runs again: both levels' ``6_final.def`` and the
flat timing results equal those of the builds in the working tree byte for byte.

====================================  ========================================================
Run                                   Result
====================================  ========================================================
partition sign-off, ``--release``     SIGNOFF PASS, 30 checks; setup +40.1 ps, hold +4.9 ps,
                                      56.18 mW; record 24 of 24
cluster sign-off, ``--release``       not ended; by 10:59: 24 checks passed, gatesim failed
                                      on its two pending items, and routing, ir, goals and
                                      record still running
partition checks                      constraints clean in func, mbist and shift; floorplan
                                      within its band (54.17%); every clock gate's test
                                      enable on ``scan_en``; equivalence of the placed netlist
scan shift and reset                  partition and cluster: every chain shifted intact (32 and
                                      264); no unknown control output
BIST on the final netlists            4 of 4 runs
flat timing                           PASS in func, mbist and shift at both corners (+24.30 ps
                                      setup, +5.31 ps hold)
targets                               27 of 27 met
views against flat timing             ``make view-check`` PASS (at most 2.3 ps better);
                                      ``make check-views`` PASS
directed benches                      erratum E1's bench (3 of 3) and sweep (70 of 70), and
                                      ``cmd-decode``, ``cmd-busy``, ``reset-handshake`` and
                                      ``read-wait``, all PASS
====================================  ========================================================

The clone was made before the cluster's record was committed (b0a1d80), so its record check
would have compared the cluster with the figures of release 1.2, of which ``cell_area_um2``
moved by 2.2%. The cluster's record run on the same layouts (b0a1d80) ran every check and
passed all but gatesim.

Release 1.3 is therefore not signed off: the cluster's sign-off is OPEN on the two gate-level
items of the locked bench's ``reset_core`` test, which ``--release`` does not accept
(runs/rel13-01.rst gives the cause), and its release run did not end. ``make handoff`` was not
run on the clone. The partition's summary is ``runs/signoff/tlc_chan.release-1.3-candidate.txt``.

The release run of release 1.3, after the locked cluster bench's ``reset_core`` test was
mended, is ``runs/signoff-06.rst``.
