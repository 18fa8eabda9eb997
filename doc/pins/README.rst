==========
Pin orders
==========

The pin order of each level is read from its routed DEF by
``scripts/pin_order.py`` and kept here beside the layout it came from. Every
file in this folder except this note is generated, and its first line names
the script and the DEF. The files are rewritten whenever a level is routed
again, and never edited by hand.

* ``tlc_chan.csv`` and ``tlc_cluster.csv`` list one signal pin a line.
* ``tlc_chan.rst`` and ``tlc_cluster.rst`` give the outline, a count per
  interface group and side, and one line per bus.

The supply pins (``VDD``, ``VSS``) are straps over the core and are left out.


Columns
=======

==========  ================================================================
Column      Meaning
==========  ================================================================
port        port name, one line per bit of a bus
direction   input or output
group       interface group, taken from the port name (table below)
side        edge of the outline that the pin lies on
layer       metal layer of the pin shape
x_um, y_um  centre of the pin shape in um, from the die origin
order       position along its side, counted from 1
==========  ================================================================

The order counts from the west end of a north, south or notch side and from
the south end of a west, east or arm side. Rows are sorted by group, then by
side, then by order.


Sides
=====

The partition is a rectangle with the four usual sides. The cluster is an L
(see the specification, section Top outline), and its database is the
bounding box with the notch blocked on every metal layer. The script finds
the notch as the blocked rectangle in a corner of the die and names the two
edges it adds:

* ``notch``, the horizontal edge above partitions 1 to 7, which carries
  their fabric ports
* ``arm east``, the vertical edge of the arm above partition 0, which carries
  partition 0's fabric ports

The other sides keep their compass names, so ``north`` is the top of the arm
and ``east`` is the short edge at the end of the row. Pins on the two notch
edges stand 0.5 um clear of the blockage, because the pin placer needs that
clearance, and the script accepts them up to that far inside the edge. On
every other side a pin must touch the die edge.


Groups
======

=========================  ===================================================
Group                      Ports
=========================  ===================================================
fabric                     ``fab_*``, and ``fab<k>_*`` at the cluster
channel                    ``ch_*``, and ``ch<k>_*`` at the cluster
APB                        ``pclk``, ``presetn``, ``apb_*``
clock, reset and mode      ``clk``, ``rst_n``, ``test_mode``, ``mbist_mode``,
                           ``bist_mode``
scan                       ``scan_en``, ``scan_in``, ``scan_out``
BIST                       ``bist_*`` other than ``bist_mode``
error and configuration    ``err_*``, ``cfg_*``
=========================  ===================================================


Checks
======

The script stops with an error, and writes nothing, when a port matches no
group, when its shape touches no side or two sides at once, when its centre
lies outside the outline or in the notch, or when it has other than one shape
and one placement. The pin count must also match the DEF's own ``PINS`` count.
We saw it fail on a copy of the partition's DEF in which one pin was moved
5 um inside the west edge and another renamed outside every group.


Regenerating
============

The script takes each DEF with the commit of its layout, which it writes into
the files, for example::

    scripts/pin_order.py --def build/tlc_chan/6_final.def CHAN_COMMIT \
        --def build/tlc_cluster/6_final.def CLUSTER_COMMIT --out-dir doc/pins

Reading both DEFs takes about two seconds.

``make pin-order`` also passes ``--since 1f63c41`` (``PINS_SINCE``), so that
each ``.rst`` ends with what moved against the lists of release 1.1: pins
added or removed, and for each group and side the pins now on another side,
another layer or at another place in their side's order, and the largest
shift of a pin's centre. The script stops when that commit has no list for
the level or the list has an unreadable row (seen with a commit that does
not exist).
