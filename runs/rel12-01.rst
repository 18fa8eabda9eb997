rel12-01: clock gating, clock tree and hold repair
==================================================

Release 1.2 recovers power and cells from release 1.1 (1f63c41) with the same
function, ports and latencies. The RTL gains 83 clock gates on the registers
that load on few cycles (doc/plan.rst, Power), erratum E1 is fixed in
``rtl/``, and the flow changes its clock trees and hold repair at both levels.
Every layout below was judged at the tree stage first and then routed to the
end, in scratch build folders, before the final builds of ``build/tlc_chan``
and ``build/tlc_cluster``.

Clock gating alone
------------------

``x_gated`` is the gated RTL of 9bdef4c on release 1.1's flow and outline.
Sign-off's power check on it (``--only power``) read 55.58 mW for the
partition, of which 21.03 mW are standard cells, against 59.33 and 24.78 mW
for release 1.1. The two banks fell from 1.14 to 0.34 mW each, the flops with
an enable from 6.90 to 3.47 mW and the clock tree from 3.97 to 3.09 mW. The
hold buffers rose from 3,937 to 4,831, because the gated branches left more
hold to repair after routing, and the ECO stage padded every end under its
10 ps margin.

Trees and hold repair
---------------------

The partition's tree moved from LVT x4 to x12 buffers to SLVT x12 to x24
with a 45 ps slew aim, which takes a level out of the tree, and clock gates
are copied into the clusters of their registers. Hold repair pads only the
ends that miss its margin and uses the kit's hold cells, which are freed for
hold repair alone. At the top the trunk cells became SLVT on 0.16 um M6 and
M7 wires, the own registers' trees use the partition's SLVT buffers, and each
own root is balanced to its partition's port registers at both corners.

==========================================  ==============  ==============  ==============
Figure                                      1.1 (chan-11,   x_c2 / x_cl2    x_c3 / x_cl3
                                            top-08 + e1)
==========================================  ==============  ==============  ==============
partition cells (placed, no taps or fill)   44,402          37,340          37,639
partition hold buffers                      3,937           661             961
partition port registers, SS / FF, ps       234.6 / 143.8   165.2 / 113.2   as x_c2
top placed cells                            44,270          29,543          26,937
top hold buffers                            18,944          4,292           1,671
clk at the port registers, SS, ps           644             519.8           not measured
own registers from port registers, SS / FF  -0.2 / -10.4    +5.7 / +1.5     not measured
flat timing, setup SS / hold FF, ps         +1.52 / +11.09  +19.83 / +5.23  not run
top setup at the final stage, ps            met             +12.12          -24.70
==========================================  ==============  ==============  ==============

The 1.1 column is from its release run and flat timing; the x_c2 / x_cl2
column is the final stage, ``make flat-timing`` and ``make targets`` on those
folders (27 of 27 targets met). The clock figures of 1.1 are the flat timing
of top-08 (the insertion table of doc/integration.rst).

Hold at one level
-----------------

In x_cl2, 4,230 of the top's 4,292 hold buffers sit on nets that reach the
partitions' input bus pins, so those paths are repaired in the partition
against a 0 ps minimum input delay and again at the top for what the
cluster's clock offset and derates add. x_c3 / x_cl3 tried to move all of it
into the partition: its flow took 20 ps off the minimum delay of every fabric
and channel input. The partition took 300 more hold buffers and the top's
count fell to 1,671, but 1,640 of those still sit on partition input pins,
and the hold cells on ``fab_wr_valid`` cost partition 0's long route over
the arm 24.7 ps of setup (``fab0_wr_valid``, slow corner). The margin was
taken out again, and the final builds use x_c2's flow. Hold on these paths
is still repaired at both levels, which stays open (signoff/pending has no
row for it, since no sign-off check judges it).

Hold margin
-----------

Two trial partitions with the same tree (163 tree buffers each) and hold
margins of 5 and 10 ps at both repairs (x_chan7t3m5 and x_chan7t3m10) took
718 and 975 hold buffers, 36% apart, where the target asks for 10%. Repair of missed ends only removes the padding of ends that already
meet the margin, which made the count swing in 1.1, but a 5 ps wider margin
still moves the ends that lie within it. This target is missed.

Cell routing test
-----------------

``make cell-route`` places six copies of every logic cell of the kit's three
thresholds (606 cells) among each other with the partition's rows, taps,
grid and layers, and routes them. It left no router violation at 60, 75, 85
and 97% utilization (seeds 1 and 2), the hold cells and every fractional
drive among them, so no cell is kept out for pin access or DRC. The
fractional drives stay out of synthesis and repair for their drive.

What was not checked
--------------------

The scratch layouts had no sign-off run. The RTL of the final builds differs
from x_c2's in the naming of four groups of gated registers, which keeps
them out of memory inference for sign-off's RTL reader (the first sign-off
attempt on x_c2's RTL stopped with ``$mem_v2`` cells in the RMW slot fields).
