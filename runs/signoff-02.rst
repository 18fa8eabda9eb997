Release run of release 1.0
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of ba93a30 inside the project's
tree, so that the lock was compared, with ``build`` linked to an empty folder. It took 251
minutes: both levels rebuilt with their views and GDS in about 20 minutes, the partition's
sign-off about 45, and the cluster's about 160, with the own checks beside it and other runs
sharing the machine. It ended with exit 0.

The rebuild gave chan-11 and top-08 again, and every figure that sign-off records equalled
the committed record (``record`` 24 of 24 for the partition, 21 of 21 for the cluster).

====================================  ========================================================
Run                                   Result
====================================  ========================================================
partition sign-off, ``--release``     SIGNOFF PASS, 29 checks; setup +33.9 ps, hold +11.0 ps,
                                      IR 0.49% VDD, 59.33 mW
cluster sign-off, ``--release``       SIGNOFF PASS, 30 checks; setup +4.12 ps, hold +7.78 ps
                                      over 63 items, IR 1.11% VDD and 1.08% VSS, 489.44 mW,
                                      gate-level bench 24 of 24
partition checks                      constraints clean in func, mbist and shift; floorplan
                                      53.91% within 0.3 points of 54%; equivalence of the
                                      placed netlist in 19 s
scan shift and reset                  32 chains of the partition and 264 of the cluster shifted
                                      intact; no unknown control output at either level
BIST on the final netlists            4 of 4 runs, sessions of 2,635 cycles
flat timing                           PASS in func, mbist and shift at both corners (+1.52 ps
                                      setup on ``ch6_wr_ready``, +11.09 ps hold)
targets                               21 of 21 met
views against flat timing             no port group read over 5.0 ps better than flat timing
====================================  ========================================================

The summaries are ``runs/signoff/tlc_chan.release.txt`` and
``runs/signoff/tlc_cluster.release.txt``. The cluster's summary from the record run of d7a620f
(``runs/signoff/tlc_cluster.txt``) has the same figures.

Not in this run: ``make check-views`` (run on top-08 at d7a620f, PASS), ``make
bist-irq-reset`` (erratum E1, fails on this RTL and is listed in ``signoff/pending``), and the
mutant proof list. ECO e1 came after this commit and is not part of release 1.0.
