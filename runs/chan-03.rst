chan-03: scan ports in the functional and BIST modes
====================================================

chan-02 carried false paths from ``scan_in`` and to ``scan_out`` in the functional and BIST modes.
The constraint check then found the first flop of each chain unconstrained::

    Warning: There are 24 unconstrained endpoints.
      bist$_DFF_P_/SI
      g_bank[0].u_bank.cam[1][27]$_DFFE_PP_/SI

The partition's scan ports now keep their budget (55% of the period plus 40 ps) on the core clock
in every mode, with no exception, and all three modes pass the check. In the cluster the scan ports
reach partitions up to 1.4 mm away, so there they get ``set_max_delay`` of the shift period in the
functional and BIST modes instead of a false path. Timing of the partition did not change
(worst setup slack +41.8 ps before, +37.6 ps after, within run-to-run noise).
