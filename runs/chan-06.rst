chan-06: first routed partition
===============================

The flow now goes on from placement through the clock tree, global and detailed routing, fill
and the GDS, with the scan chains stitched by location after a first global placement. The RTL
had PEND_DEPTH 16 and 32 chains (37,504 synthesized cells, 8,666 flops), so every chain holds
270 or 271 flops. The run met timing at both corners and routed without a violation.

==================  ============  ============  =============  ============
Stage               Setup (SS)    Hold (FF)     Area (um2)     Cells
==================  ============  ============  =============  ============
placement           +53.2 ps      +19.5 ps      9,528           40,270
tree, no repair     -2.0 ps       -32.3 ps      9,621           40,793
tree, repaired      +21.0 ps      +9.6 ps       9,842           43,621
global route        +12.3 ps      +10.4 ps      9,917           44,383
routed, extracted   +19.2 ps      +9.3 ps       9,917           44,383
==================  ============  ============  =============  ============

Sign-off read the same layout as met (``--only slack,electrical,clocks``), with the worst setup
slack at +35.7 ps and hold at +8.2 ps, but failed the clock slew at the typical corner::

    fail slew/func/TT: 80.961 ps (at most 60), u_decoder.out_data[209]$_DFFE_PP_/CLK; 168 of 8435 pins over

The tree was built for 60 ps at the slow corner by the placement's estimate, and the routed
leaves came out well over it. The tree now aims at 30 ps with clusters of at most 20 sinks.
Two more changes went in before the next run:

- The SRAM clock pins hung on the nearest leaf of the register tree were clocked 60 to 80 ps
  after the registers, and slow (109 ps of slew at ``u_data0``). Each SRAM now has its own
  buffer beside the macro, driven from the level above that leaf. Hold buffers fell from about
  3,000 to 1,500.
- The SRAM paths kept +34.9 ps, short of the 47 ps that the specification asks for. The flow
  now reads ``constraints/tlc_chan.flow.sdc``, which adds 47 ps to the setup uncertainty at
  every capture of an SRAM path.

Unchecked here: the rest of sign-off, and the chain list against the routed netlist, since
another build of placement overwrote ``5_2_stitch.chains`` after this run.
