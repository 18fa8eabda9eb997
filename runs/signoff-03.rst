Release run of release 1.1
==========================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of 1f63c41 inside the project's
tree, so that the lock was compared, with ``build`` linked to an empty folder. It ran from
00:55 to 03:25, 150 minutes: both levels and ECO e1 rebuilt with their views and GDS in about 10
minutes, the partition's sign-off about 20, and the two cluster sign-offs side by side about
120, with the own checks beside them. It ended with exit 0.

The rebuild gave chan-11, top-08 and top-08 with ECO e1 again, and every figure that sign-off
records equalled the committed record: 24 of 24 for ``tlc_chan``, 21 of 21 for ``tlc_cluster``
and 21 of 21 for ``tlc_cluster-e1``, whose record the ECO's record run wrote
(``runs/eco-e1.rst``).

====================================  ========================================================
Run                                   Result
====================================  ========================================================
partition sign-off, ``--release``     SIGNOFF PASS, 29 checks; setup +33.9 ps, hold +11.0 ps,
                                      59.33 mW
cluster sign-off (release 1.0's       SIGNOFF PASS, 30 checks; setup +4.12 ps, hold +7.78 ps,
cluster), ``--release``               489.44 mW
ECO e1 sign-off (release 1.1's        SIGNOFF PASS, 31 checks; setup +4.04 ps, hold +8.11 ps
cluster), ``--release``               over 63 items, frozen against top-08, the directed bench
                                      as an extra bench, 489.44 mW
partition checks                      constraints clean in func, mbist and shift; floorplan
                                      within its band; equivalence of the placed netlist
scan shift and reset                  partition, cluster and ECO: every chain shifted intact
                                      (32, 264 and 264); no unknown control output
BIST on the final netlists            cluster and ECO: 4 of 4 runs each
flat timing                           cluster and ECO: PASS in func, mbist and shift at both
                                      corners (+1.52 ps setup on ``ch6_wr_ready``, +11.09 ps
                                      hold)
targets                               cluster and ECO: 21 of 21 met
views against flat timing             cluster and ECO: no port group read over 5.0 ps better
ECO's own views                       ``make check-views`` on the ECO build: PASS
erratum E1 on the ECO's RTL           ``make bist-irq-reset`` PASS (3 of 3), sweep PASS (70 of
                                      70)
====================================  ========================================================

The summaries are ``runs/signoff/tlc_chan.release-1.1.txt``,
``runs/signoff/tlc_cluster.release-1.1.txt`` and ``runs/signoff/tlc_cluster_e1.release-1.1.txt``.
``doc/timing.rst`` was written from this run's sign-off folders and flat timing.

The last line of the target, which prints the two cluster logs' ends, failed on ``tail -3``
with two files ("option used in invalid context") and printed nothing; the exit status is set
before it and was 0. The target uses ``tail -n 3`` since.

CI (``.ci/run`` with an empty HOME) passed on 1f63c41: 12 of 12 steps in 1,257 s.

Runs on the way that gave no result:

- A ``make -n signoff`` issued to read the target's commands ran its recipe line that starts
  the cluster sign-offs, since make runs a line that holds ``$(MAKE)`` even under ``-n``. It
  started a ``--release`` sign-off of the base cluster in the development tree's build (stopped
  after 32 minutes, no result kept) and one of the ECO, which the sign-off command refused
  because the ECO's record run held its folder. The record run went on unharmed.
- A first CI run on the commit before 1f63c41 was started twice into the same build folder by
  mistake, and its two halves failed each other (another run using a sign-off folder, missing
  directed results). It was stopped and run again alone: 12 of 12.
