=============
BIST and scan
=============

The cluster's 32 SRAMs are tested by one March C- session at the core clock
(941 ps), run from the memory BIST controller in the top's arm and started
over APB. The logic is full scan with mux-D flops. The partitions contain 32
chains each and the top has eight chains of its own, so the cluster has 264
scan inputs and outputs.

The registers named below are described in the Interface document, sections
Register map and BIST. This note adds what a test engineer needs beyond those
tables.


Memory BIST
===========

Structure
---------

The controller (``u_mbist``) broadcasts one command a cycle. Each partition
gets it through two relay stages and its collar (``u_collar``) registers it
and drives the test multiplexers in front of its four macros. The first-fail
record of each collar returns through two more relay stages, and the
controller takes all eight records at the end of the session.

=====  =======================  ==========================================
Index  Macro                    Instance in partition ``k``
=====  =======================  ==========================================
0      bank 0 data, 64x256      ``u_chan<k>.u_collar.u_data0.u_macro``
1      bank 0 tags, 32x46       ``u_chan<k>.u_collar.u_tag0.u_macro``
2      bank 1 data, 64x256      ``u_chan<k>.u_collar.u_data1.u_macro``
3      bank 1 tags, 32x46       ``u_chan<k>.u_collar.u_tag1.u_macro``
=====  =======================  ==========================================

Running a session
-----------------

A session needs ``mbist_mode`` at 1, which may change only while ``rst_n`` is
asserted. ``test_mode`` and ``scan_en`` stay at 0.

1. Assert ``rst_n``, set ``mbist_mode`` to 1 and release ``rst_n`` at least
   four ``clk`` cycles later. The mode reaches every collar's register three
   edges after the pin, through the relays.
2. Wait until ``STATUS`` reads ``core_reset`` and ``cmd_busy`` at 0.
3. Set ``CTRL.irq_en`` if the interrupt is wanted.
4. Write 0x1 to ``CMD`` (``bist_start``).
5. Wait for ``apb_irq`` or poll ``STATUS`` until ``bist_busy`` falls and
   ``bist_done`` is 1.
6. ``STATUS.bist_pass`` at 1 means that all 32 macros passed. Otherwise
   ``BIST_RESULT`` holds the first failure.
7. Clear ``IRQ.bist_done``, then assert ``rst_n``, set ``mbist_mode`` to 0 and
   release ``rst_n``. On release 1.0 only, clear ``IRQ.bist_done`` again once
   ``STATUS.core_reset`` reads 0 (see Restrictions). Releases 1.1 and 1.2 do
   not set it again, and the second clear does no harm there.

A refused start sets ``STATUS.bist_refused``, sends no command and sets no
interrupt. ``STATUS`` then reads 0x10. After a passing session it reads 0x0C,
after a failing one 0x04, with bit 4 also set when a start was refused during
the session.

March elements and backgrounds
------------------------------

The session runs the six elements of March C- over addresses 0 to 63, once
for each of the four data backgrounds, in the order 0, 1, 2, 3. "0" is the
background itself and "1" its inverse.

=======  =========  ============  ===============
Element  Direction  Operations    Commands
=======  =========  ============  ===============
0        up         w0            64
1        up         r0, w1        128
2        up         r1, w0        128
3        down       r0, w1        128
4        down       r1, w0        128
5        up         r0            64
=======  =========  ============  ===============

Both operations of an element act on one address before the next address.
The background is the same word at every address, 256 bits for a data macro
and the low 46 bits of it for a tag macro.

==========  =============================  ==================
Background  Bit ``i`` of the word          Low byte
==========  =============================  ==================
0           0                              0x00
1           bit 0 of ``i``                 0xAA
2           bit 1 of ``i``                 0xCC
3           bit 2 of ``i``                 0xF0
==========  =============================  ==================

A tag macro has 32 words. While address bit 5 is 1 the collar keeps its
``ce`` low and masks its compare, so each tag macro sees a true March over
addresses 0 to 31 with idle cycles in between.

Session length
--------------

A session is 2,561 commands (one clear, 1,280 writes and 1,280 reads) with no
gaps. The controller waits 16 cycles after the last command and then loads
the result.

=================================================  ============  ===========
Interval                                           ``clk``       Time
                                                   cycles
=================================================  ============  ===========
start taken to first command (the clear)           2             1.9 ns
start taken to last command                        2,562         2.411 us
start taken to result loaded                       2,578         2.426 us
controller output to partition port                2             1.9 ns
``CMD`` write (setup phase) to ``apb_irq``         about 2,604   2.450 us
``CMD`` write to the bench's ``STATUS`` poll       2,635         2.480 us
showing the session over
=================================================  ============  ===========

The first four rows and the ``apb_irq`` row were measured in the simulator
on the RTL at commit 368700c (the RTL of 486341d), with the cluster's bench
``tb/tlc_cluster_tb.sv``, ``+test=bist_pass``, seed 1, ``clk`` at 941 ps and
``pclk`` at 10 ns. A monitor bound into the cluster's top for that run
counted the cycles, and it is not part of the repository. The last row is
the bench's own figure (``FIGURE bist_cycles``), which includes the APB
crossing and the polling. The same figure came from the RTL run and from every BIST run on the
final netlists (see Results).

Compare and record
------------------

A collar registers each command at its ports. The macros are accessed in the
next cycle, and the read data is compared in the cycle after that against
the expected word, which the collar builds from the background and the
invert bit that travel with the command. The result of a read is in the
record from the fourth cycle after the command was at the collar's ports, so
at the controller a failure shows eight cycles after the command left it.
The 16-cycle wait covers this.

* The whole word is compared (256 bits, or 46 for a tag macro).
* The record keeps the first failing read only, with the lowest failing bit
  of that word. Later failures are not recorded.
* When two macros of one partition fail in the same cycle, the lower macro
  index is recorded.
* The controller reports the lowest-numbered failing partition. The records
  of other failing partitions are not readable.
* The clear command at the start of every session empties all eight
  records.

A session therefore reports one failure at most. The record does not say in
which element or background the read failed.

Reading the result
------------------

``BIST_RESULT`` decodes as below, with ``r`` the word read.

=============  ====================  ======================
Field          Bits                  Value
=============  ====================  ======================
fail           31                    ``r >> 31``
partition      2:0                   ``r & 0x7``
macro index    4:3                   ``(r >> 3) & 0x3``
address        10:5                  ``(r >> 5) & 0x3F``
bit            18:11                 ``(r >> 11) & 0xFF``
=============  ====================  ======================

The address is the macro's word address and the bit is its data pin index.
A tag macro reports addresses 0 to 31 and bits 0 to 45.

Worked example
~~~~~~~~~~~~~~

The bench's run ``+test=bist_fault +sram_fault=u_chan2.u_data1,45,200,0``
holds bit 200 of word 45 of partition 2's bank 1 data macro at 0. In
background 0 the element 1 read of address 45 expects 0 and passes, and its
write of 1 is lost. The element 2 read of address 45 expects 1 and fails.
It is command 284 of the session (the clear, 64 writes, 128 commands of
element 1 and 90 of element 2 go before it). In an RTL run of this test,
with the same commit, seed and monitor as above, the controller saw
partition 2's fail bit 293 cycles after it took the start, which is
2 + 283 + 8.

The session ends normally, ``STATUS`` reads 0x04 and ``BIST_RESULT`` reads
0x800645B2:

* bit 31 is 1, so a failure was recorded
* bits 2:0 are 2, partition 2 (``u_chan2``)
* bits 4:3 are 2, bank 1 data (``u_collar.u_data1.u_macro``)
* bits 10:5 are 45, word 45
* bits 18:11 are 0xC8, bit 200

Restrictions
------------

* ``mbist_mode`` changes only while ``rst_n`` is asserted. The collar's mode
  register has no reset, and a change in traffic would switch the macros
  under pending writes.
* A start is refused unless ``mbist_mode`` is 1, no session is running and
  every partition reports ``bist_idle`` (empty buffer, no channel read
  outstanding). Since BIST mode is entered through a core reset, the
  partitions are idle when it ends. A second start during a session is
  refused and the session goes on.
* A core reset during a session stops it. ``STATUS.bist_busy`` falls and no
  result follows.
* The ``rst_n`` that enters and leaves BIST mode clears the error counters
  and empties the pending buffers. Take a snapshot before it if the counts
  are wanted.
* Erratum E1. In release 1.0 the core reset that returns the cluster to
  functional mode sets ``IRQ.bist_done`` again, and reloads ``BIST_RESULT``
  with the same word, when that reset is shorter than the handshake of the
  result crossing. The reset clears the result toggle about one ``clk`` cycle
  before it releases the core side of the handshake, and both changes
  usually reach the APB side at the same ``pclk`` edge, so the clear is taken
  for a result. The Interface document (Register map, ``IRQ``) sets the bit
  only when a session finishes. Release 1.1 fixed it with ECO e1 on 1.0's
  routed database. Release 1.2 has the fix in ``rtl/``: the APB side keeps
  its block for one more ``pclk`` cycle (``apb_block_q`` in
  ``tlc_xing_result``), so that the cleared toggle is taken while the result
  strobe is still held off. The register is a scan flop like every other, on
  the top's ``pclk`` chain 262. ``make directed`` runs the erratum's bench
  (resets of 4 and 40 ``clk`` cycles at 941 ps and 10 ns, and 4 cycles at 2
  ns and 13.3 ns) and its sweep (seven ``pclk`` phases, resets of 4 to 52
  cycles, two delays). On the RTL of 1.2 they pass 3 of 3 and 70 of 70, and
  sign-off runs the bench as an extra bench of the cluster. On release 1.0's
  RTL they failed 3 of 3 and 56 of 70.

What changed for test between releases 1.1 and 1.2: the clock gates (below),
the E1 register on a chain, and the chains themselves, which the layout
stitches again on the new placement. The BIST session, its cycle count
(2,635), the result decoding, the test modes and the shift procedure are
those of 1.1.

Functional traffic
------------------

While ``bist_mode`` is 1 a partition keeps ``fab_wr_ready``, ``fab_rd_ready``
and ``fab_tu_ready`` low, raises neither ``ch_wr_valid`` nor ``ch_rd_valid``,
and stops its drain. No response is sent, because no read is accepted. The
home agent and the schedulers see a partition that is idle for the whole
time that ``mbist_mode`` is 1. After BIST mode the macros hold the last
pattern, which the functional logic never reads, because the buffers are
empty after the core reset.


Scan
====

Chains
------

Every flop apart from the four of the two reset synchronizers is a scan flop
(``SDFH``, mux-D). The layout flow swaps the flops after the floorplan and
stitches the chains by location after the first global placement. The chain
list of a level is ``5_2_stitch.chains`` in its build folder, and the
cluster's list holds the partitions' chains as well as its own. The figures
below are read from the lists of the final layouts of release 1.2, the
builds of commit 0e9f0fa.

=======================  =====  ==========================  ======================  ========
Chains                   Count  Ports                       Flops a chain           Clock
=======================  =====  ==========================  ======================  ========
``tlc_chan``             32     ``scan_in[31:0]``,          263 in chains 1, 3, 6,  ``clk``
                                ``scan_out[31:0]``          8, 11, 13, 16, 18, 20,
                                                            23, 25, 28 and 30, 264
                                                            in the others
partition ``k`` in the   32     bits ``32k`` to ``32k+31``  as ``tlc_chan``         ``clk``
cluster
top, core domain         6      bits 256 to 261             235, except 234 in      ``clk``
                                                            chain 259
top, APB domain          2      bits 262 and 263            233 in chain 262, 232   ``pclk``
                                                            in chain 263
=======================  =====  ==========================  ======================  ========

A partition has 8,435 scan flops and 97 clock gates, which the tree stage
copies into 391 gate cells (``build/tlc_chan/6_final.v``). The top has 1,874
scan flops (1,409 on ``clk``, 465 on ``pclk``) and no clock gate. The
cluster holds 69,354 scan flops in 264 chains, the longest of 264 flops.
Every chain is in one clock domain.

Each scan flop drives the next one's scan input from its ``QN`` output, so a
chain inverts. ``scan_out`` repeats ``scan_in`` after as many shift cycles as
the chain has flops, inverted when that count is odd.

Ports
-----

=============  =====  ===============================================================
Port           Width  Function
=============  =====  ===============================================================
``test_mode``  1      static, passes the resets straight through their synchronizers
``scan_en``    1      static in each mode, selects the scan input of every flop and
                      opens every clock gate
``scan_in``    264    chain inputs, partition ``k`` at bits ``32k`` to ``32k+31``, the
                      top's chains at 256 to 263
``scan_out``   264    chain outputs, numbered as ``scan_in``
=============  =====  ===============================================================

All scan ports are on the cluster's west edge. The positions below are from
``doc/pins/tlc_cluster.csv``, generated from the final DEF of commit 0e9f0fa.

==========================================  ======  ==================
Ports                                       Layer   y, um
==========================================  ======  ==================
``scan_en``                                 M6      1.168
``scan_in[263:32]``, ascending              M4, M6  1.232 to 12.560
``scan_out[263:32]``, ascending             M4, M6  12.624 to 23.964
``scan_in[31:0]``, ascending                M4      59.724 to 62.700
``scan_out[31:0]``, ascending               M4      62.796 to 65.772
==========================================  ======  ==================

The ports of chains 32 to 263 enter at the corridor, above ``rst_n``,
``test_mode`` and ``mbist_mode``, and those of partition 0 beside it. In a
partition the scan ports are on the west edge on M4, ``scan_en`` at
y = 30.684 um, ``scan_in`` from 30.924 to 37.596 um and ``scan_out`` from
37.836 to 44.508 um (``doc/pins/tlc_chan.csv``).

Test mode
---------

* Clock gates. Each of the 97 clock gates of a partition is the kit's
  integrated gate (``ICGx1`` from synthesis, copied by the tree stage and
  resized by the layout's repair), with its test enable taken from ``scan_en``
  through buffers or pairs of inverters. In shift every gated clock runs. In
  capture, with ``scan_en`` at 0 and ``test_mode`` at 1, each gate follows its
  own enable, so a fault on the enable logic reaches the gated registers and
  is observed in the next unload. The layout flow checks the connection at the
  stitch, and ``make check-gates`` checks it on the final netlist, together
  with an enable driven by logic rather than a tie cell (seen failing on a
  netlist with one gate's test enable on ``test_mode`` and on one with an
  enable tied high). It passes on all 391 gate cells of the 1.2 partition.
  Releases 1.0 and 1.1 took the test enable from ``test_mode``, which held
  every gate open in capture and hid its enable logic from scan test.
* Resets. With ``test_mode`` at 1 each reset synchronizer passes its port
  straight through one ``AO22`` gate, so the tester drives ``rst_n`` and
  ``presetn`` directly. No scan flop has an asynchronous reset, so a reset
  acts only at a clock edge and only while ``scan_en`` is 0. The four
  synchronizer flops have asynchronous resets and no scan twin, and they stay
  off the chains. Their outputs are blocked in test mode.
* Synchronizers. The two-stage synchronizers behind ``tlc_sync`` are ordinary
  scan flops. No chain ends on a first stage, so no ``scan_out`` is driven by
  a flop that samples the other clock.
* SRAMs. The macros have no bypass and no scan access. Logic that only feeds
  their inputs is not observed, and their outputs must be taken as unknown in
  capture.
* ``mbist_mode`` is 0 in every scan mode.

``scan_en`` and ``test_mode`` are held by case analysis in every timing mode,
so their own buffer trees are not timed. They reach partitions up to about
1.6 mm away and could not meet the core period. The tester changes them with
the clocks stopped and leaves a full shift period before the next edge. That
margin has not been checked against the layout.

Running a shift
---------------

1. Hold ``rst_n`` and ``presetn`` high and ``mbist_mode`` at 0.
2. Set ``test_mode`` and ``scan_en`` to 1.
3. Run ``clk`` and ``pclk`` at 10 ns (the shift period), in phase.
4. Drive ``scan_in`` at the falling edge of ``clk`` and sample ``scan_out`` at
   the next falling edge, as the scan-shift check does. The ports have 5.5 ns
   (55% of the period) of input and output delay, counted from the mean clock
   arrival of the top's registers, ``pclk`` for bits 262 and 263 and ``clk``
   for the rest.
5. Shift 264 cycles to load or unload every chain (2.64 us).

There is no capture mode of its own in the constraints. A capture pulse at
the shift period with ``scan_en`` at 0 uses paths that the functional mode
times at 941 ps, apart from the reset ports, which reach the logic directly
in test mode and are timed in the shift mode. Hold between ``clk`` and
``pclk`` is not checked in any mode, because the crossings are asynchronous.
A capture therefore pulses one of the two clocks at a time, or masks the
flops that receive a crossing (the synchronizers' first stages, nine flops
named ``u_sync_*.stage_q[0]``, and the words loaded under a synchronized
enable). At-speed capture is not constrained.


Results on the final netlists
=============================

The checks are described in ``tb/gl/README.rst``. They simulate the routed
netlists in four states from an all-X start, without timing. The results
below are those of the own checks on the final netlists of release 1.3,
with the partition's netlist in every ``u_chan<k>`` (``make gate-sim`` at
both levels and ``make gate-bist``, run by ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of d2714fc).

===========  ======================  ========================  ==============================================
Level        Check                   Result                    Detail
===========  ======================  ========================  ==============================================
tlc_chan     ``make scan-shift``     pass                      32 chains of 263 and 264 flops,
                                                               32 of 32 shifted intact, 520 shift cycles
tlc_chan     ``make reset-x``        pass                      15 control outputs known in the 17 ``clk``
                                                               cycles after the release
tlc_cluster  ``make scan-shift``     pass                      264 chains of 232 to 264 flops,
                                                               264 of 264 shifted intact, 520 shift cycles
tlc_cluster  ``make reset-x``        pass                      83 control outputs known in the 171 ``clk``
                                                               cycles after the release
tlc_cluster  ``make gate-bist``      pass                      4 of 4 runs, each with a session of 2,635
                                                               cycles by the bench's count
===========  ======================  ========================  ==============================================

=============================================  ========================  ========================================
BIST run (``make gate-bist``)                  Result                    ``BIST_RESULT`` as the bench expects
=============================================  ========================  ========================================
``bist_pass``                                  pass                      no failure, ``STATUS.bist_pass`` set
``bist_fault-u_chan5.u_tag0-17-33-1``          pass                      partition 5, macro 1, word 17, bit 33
``bist_fault-u_chan2.u_data1-45-200-0``        pass                      partition 2, macro 2, word 45, bit 200
``bist_fault-u_chan7.u_data1-50-187-0``        pass                      partition 7, macro 2, word 50, bit 187
=============================================  ========================  ========================================

The logs are ``build/LEVEL/gate_sim/CHECK/sim.log`` and
``build/tlc_cluster/gate_sim/gate-bist/summary.txt``, with one log per BIST
run beside it. The partition's sign-off in the same run ran
all 12 runs of the partition's bench on the synthesized and the final
netlist, three of them BIST sessions (two with a planted fault), and passed
24 of 24 from four start states (``build/signoff/tlc_chan/report.json``,
check gatesim, verdict PASS). The cluster's sign-off in the same run did the
same with the cluster bench and passed 24 of 24 (check gatesim of the
cluster's ``report.json``, verdict PASS).

Not run
-------

* No ATPG patterns were made, and there is no fault coverage figure. The
  scan checks prove chain integrity only.
* Capture cycles, at the shift period or at speed, were not simulated.
* The BIST runs plant stuck-at faults in the behavioural SRAM models only.
  Coupling, address decoder and retention faults were not modelled.
