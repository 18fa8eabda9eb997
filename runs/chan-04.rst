chan-04: pins spread over the partition edges
=============================================

Up to chan-03 the pins were placed as ordered groups, each packed at the least pin pitch in the
middle of its share of the edge, so the 649 fabric pins took about half of the north edge. The
floorplan now places every pin itself, one to a track, spread evenly over its edge in data-path
order. The cluster takes its fabric and channel pins straight from the partition's, so its strip
and corridor spread the same way.

==========  ============  ===========  ============  ========
Run         Worst setup   Worst hold   Overflow      Cells
==========  ============  ===========  ============  ========
chan-03     +37.6 ps      +19.1 ps     0.0998        46,282
chan-04     +44.2 ps      +14.1 ps     0.0996        45,707
==========  ============  ===========  ============  ========

The RTL also changed between the two runs (41,666 to 41,009 synthesized cells), so the gain is not
the pins' alone.
