signoff-01: clean sign-off runs
===============================

``make signoff`` removes both levels' builds, builds them again, runs the sign-off command on
the partition and then on the cluster, and runs the project's own checks beside the cluster's
run. It was run twice from a clean checkout with an empty build folder, with
``SIGNOFF_FLAGS=--record``.

First run, ba87291
------------------

The checkout lay outside the project's tree, so the sign-off's lock check found nothing to
compare and reported N/A at both levels. ``signoff lock`` in the project passed.

The rebuild took 7 minutes for the partition and 12 for the cluster, and gave the layouts
chan-11 and top-07 again: the final stage's clock arrivals (240.3 and 145.3 ps in the
partition, 642.9 and 412.9 ps at the top) and all 22 figures of the partition's record
equalled the earlier ones.

- Partition: SIGNOFF PASS, 27 checks passed, in 21 minutes.
- Own checks: scan shift and four-state reset on both final netlists, the BIST session (four
  runs), flat timing (+11.59 ps setup, +6.51 ps hold), the targets (21 of 21) and the view
  check all passed.
- Cluster: the IR drop check failed, and the run was stopped after it, at 103 minutes, with
  drc, clocks, exceptions, constrained and sdc unfinished.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 6102 s
           fail drop/VDD: 30.655 % (at most 2.4), 215 mV at input3173 (223.533, 123.39)
           note: static, with ideal supplies: VDD over its 149 pin shapes on M9; VSS over its 150 pin shapes on M9

The voltage map put 98,264 pins under 97.6% of VDD, every one in the strip above partitions
1 to 7 (y = 122.31 to 125.01 um) and on a VDD rail. VSS passed. The M8 straps come in pairs at
a 10.8 um pitch, VSS at 4.0 + 10.8k um and VDD 3.2 um above it. The partition's outline had
shrunk from 99.63 to 96.12 um in height since top-06, so the strip moved down 3.5 um to
y = 121.128 to 126.12. The VSS strap at 122.8 um crossed it, and the VDD strap at 126.0 um
fell on the notch edge. The grid generator cut that strap to 0.4 um pieces at 125.316 um,
above the end of the M9 straps (125.12 um), and left out every via to M9 there (124 warnings
PDN-0110 in the grid stage's log, which nothing checked). The strip's M7 straps reached VDD
only through those pieces, so its VDD rails were fed along 1.4 mm of M1 and M2 from the arm.
top-06, on the taller partition, had its VDD strap inside the strip, and its drop was 1.00%.
The sign-off run of top-07 had never reached the IR check.

Fix
---

The M8 straps are now 0.96 um wide at 0.6 um spacing, so that a pair is 2.52 um tall. VSS
lies at 122.8 um and VDD at 124.36 um, both over the strip's M7 straps and under M9, with vias
at every crossing, and the grid stage warns no more.

- A separate narrow VDD strap in the strip, as a second stripe set on M8, was tried first.
  The place-and-route tool built no second set on one layer, without a message.
- Straps of 1.0 um at 0.6 um spacing left 18 M8 spacing violations in the router, because the
  kit asks 1.0 um spacing between runs of 1.0 um wide metal. At 0.96 um the spacing needed
  is 0.5 um.

The grid change moved the layout from placement on (top-08 in runs.csv): placement's
repair sized other cells, and the top's ECO, which repairs hold to its 5 ps margin on the
extracted wires, added 8,012 hold buffers where top-07's had added none. The top now has
44,266 placed cells, 18,944 of them hold buffers, against 36,019 and 10,724 in top-07. In the
flow setup is +6.76 ps and hold +6.30 ps, and the router left no violation.

Second run, d7a620f
-------------------

The checkout lay in the project's tree, so the lock was compared (PASS). The rebuild gave
top-08 again (DEF components and nets equal to the flow's build).

- Partition: SIGNOFF PASS, 28 checks, record equal to the committed one.
- Cluster: SIGNOFF PASS, 29 checks. Setup +4.1 ps and hold +7.8 ps over 63 slack items, IR
  drop 1.11% on VDD and 1.08% on VSS, power 489.4 mW at the TT workload, 27 of 30 and 19 of
  20 mutants caught, 99.7% of lines and 99.2% of branches.
- Own checks: scan shift and reset on both final netlists, the BIST session (4 runs), flat
  timing (+1.52 ps setup on ``ch6_wr_ready``, +11.09 ps hold), targets 21 of 21 and the view
  check all passed.
- The partition's ``signoff run --release`` on the same layout passed, 29 checks. The
  cluster's release run was not made.

Continuous integration
----------------------

The test command on a clean clone of ba87291 failed at the cluster's placement, because
``make views`` no longer built the partition's abstract after the abstract had moved to a rule
of its own (``build/tlc_chan/tlc_chan.lef does not exist``), and the early check of the
cluster failed with it. The views target builds the abstract again since 91feb8b.

The test command (``.ci/run`` with an empty ``HOME``) then passed on a clean clone of 95e1fab,
10 of 10 steps, in 35 minutes while two sign-off runs shared the machine. The commits after it
change documents and records only.
