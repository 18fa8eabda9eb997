Runs
====

``runs.csv`` holds one row for every placement run of a level: the stage reached, setup WNS and
TNS, the worst hold slack, the placer's final density overflow, the design area with macros, the
utilization, the placed cell count without taps and the synthesized cell count. All figures are at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty, on ideal clocks and
estimated parasitics, in the functional mode. ``scripts/record_run.py`` adds a row from a build folder.

The records below explain the runs that changed the flow.

- ``chan-02.rst``: partition outline fixed from the first full placement.
- ``chan-03.rst``: scan ports in the functional and BIST modes.
- ``chan-04.rst``: pins spread over the partition edges.
- ``top-02.rst``: reset inputs of the cluster.
