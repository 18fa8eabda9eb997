Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 20a87d0 inside the project's
tree, so that the lock was compared, with ``build`` linked to an empty folder. It ran from
19:04 to 21:47, 163 minutes: both levels rebuilt with their views and GDS in about 10 minutes, the
partition's sign-off in about 20, and the cluster's sign-off with the own checks beside it
in about 130 minutes, on a machine that also ran CI on the same commit for the first
half hour. It ended with exit 0.

The rebuild gave the layouts of the record runs again: the cluster's ``6_final.def`` and the
flat timing results equal those of the builds in the working tree byte for byte, and every
figure that sign-off records equalled the committed record (24 of 24 for ``tlc_chan``,
21 of 21 for ``tlc_cluster``).

====================================  ========================================================
Run                                   Result
====================================  ========================================================
partition sign-off, ``--release``     SIGNOFF PASS, 30 checks; setup +24.6 ps, hold +5.0 ps,
                                      55.91 mW
cluster sign-off, ``--release``       SIGNOFF PASS, 30 checks; setup +13.6 ps, hold +6.2 ps
                                      over 63 items, IR drop 1.15% VDD and 1.45% VSS,
                                      458.28 mW, drc on 605 of 3,021 windows
partition checks                      constraints clean in func, mbist and shift; floorplan
                                      within its band (54.15%); every clock gate's test
                                      enable on ``scan_en``; equivalence of the placed netlist
scan shift and reset                  partition and cluster: every chain shifted intact (32 and
                                      264); no unknown control output
BIST on the final netlists            4 of 4 runs
flat timing                           PASS in func, mbist and shift at both corners (+13.25 ps
                                      setup, +1.40 ps hold)
targets                               27 of 27 met
views against flat timing             ``make view-check`` PASS (at most 2.6 ps better);
                                      ``make check-views`` PASS
erratum E1                            ``make bist-irq-reset`` PASS (3 of 3), sweep PASS (70 of
                                      70)
====================================  ========================================================

``make handoff`` on the same clone then wrote the 19 files of ``build/handoff/release-1.2``
with their checksums, after ``make check-views`` passed again.

The summaries are ``runs/signoff/tlc_chan.release-1.2.txt`` and
``runs/signoff/tlc_cluster.release-1.2.txt``. CI (``.ci/run`` with an empty ``HOME``) passed
13 of 13 steps on the same commit.

Not covered by this run: the hold count against the margin, the shift paths into ``scan_in``
repaired at both levels, and the smaller hold margins against 1.1, which signoff/pending
lists, and the two mutant survivors that stay open (runs/mutants-01.rst).
