Runs
====

``runs.csv`` holds one row for every decisive run of a level, at placement or at the routed end:
the stage reached, setup WNS and TNS, the worst hold slack, the overflow, the design area with
macros, the utilization, the placed cell count without taps and fill, the synthesized cell count
and the router's violations. At placement all figures are at the slow corner (SS, 0.63 V, 100 C)
on ideal clocks and estimated parasitics, and the overflow is the placer's final density
overflow. At the routed end the clocks are propagated, the parasitics extracted, setup is the
worst of the slow and the fast corner and hold the worst of both, and the overflow counts the
gcell edges that global routing left over their real capacity. Every figure has 5% OCV and
28 ps of setup uncertainty, in the functional mode. ``scripts/record_run.py`` adds a row from a
build folder (``--stage final`` for a routed one).

The records below explain the runs that changed the flow.

- ``chan-02.rst``: partition outline fixed from the first full placement.
- ``chan-03.rst``: scan ports in the functional and BIST modes.
- ``chan-04.rst``: pins spread over the partition edges.
- ``top-02.rst``: reset inputs of the cluster.
- ``chan-06.rst``: first routed partition.
- ``top-03.rst``: first routed cluster.
- ``chan-08.rst``: the partition's whole sign-off runs, to SIGNOFF PASS.
- ``top-05.rst``: the cluster's whole sign-off runs.
- ``top-06.rst``: the cluster's grid over the partitions and its setup margin; its whole sign-off runs.
- ``top-07.rst``: partition views with derated checks, extraction as sign-off's, the clock pin on
  the south edge, and the margins set again.
- ``mutants-01.rst``: the surviving mutants, with tests and proofs.
- ``signoff-01.rst``: the clean sign-off runs, the IR drop miss in the strip above the partitions
  and the grid change that followed (top-08, the final cluster).
- ``signoff-02.rst``: the release run of release 1.0.
- ``eco-e1.rst``: ECO e1, the fix of erratum E1 on the cluster's final database, the cluster of
  release 1.1, with its record run.
- ``signoff-03.rst``: the release run of release 1.1.
- ``rel12-01.rst``: release 1.2's clock gating, clock trees and hold repair, judged on trial
  layouts.
- ``rel12-02.rst``: release 1.2's hold repair at one level, the first final builds that
  missed flat timing, and the hold count against the margin.
- ``signoff-04.rst``: the release run of release 1.2.
- ``rel13-01.rst``: release 1.3's four mends at the ports and registers, their directed
  benches, the new layouts and the cluster bench's reset test after the read wait.
- ``signoff-05.rst``: the release run of release 1.3's candidate, which did not end.
- ``signoff-06.rst``: the release run of release 1.3.

``signoff/`` holds the summary lines of the last whole sign-off run of each level, and
``signoff.csv`` the figures that sign-off's ``--record`` wrote, which later runs are compared
with.
