chan-02: partition outline
==========================

The first full netlist (PEND_DEPTH 24) placed in the planned 170 by 85 um core at 71%
utilization (chan-01), with 7,040 um2 of cells against the 4,500 um2 that the plan estimated.
The core was set from that figure: 7,040 um2 of cells and 3,248 um2 of SRAMs at 54% need
19,050 um2, which as a 2:1 rectangle of whole sites and rows is 194.94 by 97.47 um.

==========  ===============  ===========  ==========  ========
Run         Core (um)        Utilization  Worst setup  Cells
==========  ===============  ===========  ==========  ========
chan-01     170.00 x 85.05   71.1%        met          46,393
chan-02     194.94 x 97.47   54.3%        +41.8 ps     46,359
==========  ===============  ===========  ==========  ========

Paths through SRAM pins keep +58.9 ps in chan-02, above the 47 ps that the functional mode
needs. The partition is 197.1 by 99.6 um with its margin, so the cluster's row grows from the
planned 1,460 um to 1,673 um.

Synthesis at the three buffer depths gave these counts, all far above the planned 27,000:

==========  ===============  =========
PEND_DEPTH  Cells            Registers
==========  ===============  =========
16          38,412           8,641
24          41,666           9,329
32          45,643           10,017
==========  ===============  =========

Unchecked: the floorplan check still fails on the scan chains, because 9,329 flops on 24 chains
give 389 flops a chain, over the limit of 300. The design needs 32 chains (35 with the 10% spare).
