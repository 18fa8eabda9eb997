================================
Tagged-memory line codec cluster
================================

The tagged-memory line codec cluster (``tlc_cluster``) sits between the
coherent fabric's home agent and the DRAM schedulers. It serves eight DRAM
channels, and the processor holds two clusters. Each channel has its own
partition (``tlc_chan``, instances ``u_chan0`` to ``u_chan7``), which encodes
64-byte lines carrying four capability tag bits, compresses zero-tag lines
into chopped bursts, and keeps writes in flight in a two-bank pending buffer.
The top holds the shared memory BIST controller, the APB slave with the
register file, and the error and poison counters.

We harden ``tlc_chan`` once and place it eight times, so the design has two
sign-off levels, ``tlc_chan`` and ``tlc_cluster``. The kit is ASAP7. The core
clock runs at 1.0625 GHz (941 ps) at the slow corner (SS, 0.63 V, 100 C), and
hold is also checked at the fast corner.

What is seen at the ports and registers, with the latency bounds and the
outcome of requests that meet, is given in the Interface document. The
ordering rules and the bank pipeline are model-checked, and the Protocol
models document says what the models cover and what they leave out.


Clocks, resets and modes
========================

==========  ====================================  =============================================
Clock       Period                                Domain
==========  ====================================  =============================================
``clk``     941 ps in func and mbist, 10 ns in    partitions, BIST controller, counters, core
            shift                                 side of the register file
``pclk``    10 ns in every mode                   APB slave and register file
==========  ====================================  =============================================

``clk`` and ``pclk`` are asynchronous. Every crossing is in the top, between
the register file and the core-domain logic. A partition has one clock and no
crossing. ``pclk`` may stop while ``clk`` runs. Traffic and counting go on,
and a command completes once ``pclk`` runs again.

The three mode pins are static inputs on the west edge of the top, and the
constraints hold them by case analysis.

========  =============  ===========  ==============  ==========================================
Mode      ``test_mode``  ``scan_en``  ``mbist_mode``  Timed paths
========  =============  ===========  ==============  ==========================================
func      0              0            0               functional paths, SRAMs driven by the data
                                                      path
mbist     0              0            1               BIST paths to every SRAM at 941 ps, fabric
                                                      and channel ports idle but timed
shift     1              1            0               scan chains, both clocks at 10 ns
========  =============  ===========  ==============  ==========================================

``mbist_mode`` reaches every partition as ``bist_mode`` and selects the SRAM
inputs from the BIST collar. It may change only while ``rst_n`` is asserted.

Both resets are active low, asserted asynchronously and released
synchronously. ``rst_n`` is synchronized once in the top and reaches every
partition through the same number of pipeline stages, so all eight
partitions leave reset in the same cycle. Inside a partition ``rst_n`` is a
synchronous input, and it also gates the three readies and three valids of
the handshake ports (Channel partition). ``presetn`` resets the APB domain alone. The ASAP7 scan
flops have no reset pin, so every flop uses a synchronous reset, and only the
two reset synchronizers use asynchronous flops.

Each domain can be reset alone. The handshakes between the domains survive
it, because each reset is passed to the other domain, where command execution
is blocked first and both toggle flags are then cleared. Commands are
accepted again only when both sides read zero, so no command is replayed or
invented. The outcome at the ports of each reset alone is given in the
Interface document, section Resets.


Channel partition
=================

Line format
-----------

A line is bytes 0 to 63, little endian, with 64-bit words ``w0`` to ``w7``
(bytes ``8i`` to ``8i+7``) and 128-bit words 0 to 3 (bytes ``16k`` to
``16k+15``). Tag ``k`` covers 128-bit word ``k``. Addresses are 34-bit line
addresses.

A line goes to DRAM as a 12-bit header and codewords of 137 bits. The header
holds the tags (bits 3:0), the format (bits 6:4) and a 5-bit check (bits
11:7). A codeword holds 128 data bits (bits 127:0) and a 9-bit check (bits
136:128).

====  ======  ==============================  ==============================================
Code  Format  Channel beats                   Payload
====  ======  ==============================  ==============================================
0     FULL    2 (``ch_wr_chop`` = 0)          128-bit words 0 to 3
1     ZERO    1 (``ch_wr_chop`` = 1)          zero
2     REPEAT  1                               ``w0`` in payload bits 63:0, the rest zero
3     DELTA   1                               ``w0`` in bits 63:0, and for ``i`` = 1 to 7
                                              the low 24 bits of ``wi - w0`` from bit
                                              ``64 + 24(i-1)`` up, the rest zero
4     POISON  2                               128-bit words 0 to 3 as written, header tags
                                              zero
====  ======  ==============================  ==============================================

Codes 5 to 7 are reserved and decode as an uncorrectable header.

The channel beat is 288 bits wide.

=========================  ==============  =================  =================  ==========
Beat                       Bits 11:0       Bits 148:12        Bits 285:149       287:286
=========================  ==============  =================  =================  ==========
FULL or POISON, beat 0     header          codeword 0         codeword 1         zero
compressed, single beat    header          payload codeword   payload codeword   zero
                                           P0                 P1
=========================  ==============  =================  =================  ==========

Beat 1 of a FULL or POISON line carries codeword 2 in bits 136:0 and
codeword 3 in bits 273:137, with bits 287:274 zero.
The compressed payload is 256 bits, with P0 carrying payload bits 127:0 and
P1 bits 255:128.

SEC-DED codes
-------------

Both codes are extended Hamming codes. Data bit ``i`` takes the ``(i+1)``-th
integer from 3 upward that is not a power of two (3, 5, 6, 7, 9 and so on) as
its position.

* Codeword (137,128). Check bit ``j`` (``j`` = 0 to 7) is the XOR of every
  data bit whose position has bit ``j`` set. Check bit 8 is the XOR of the 128
  data bits and check bits 0 to 7, so the XOR of all 137 bits is zero.
* Header (12,7). The data is ``{format, tags}``, at positions 3, 5, 6, 7, 9,
  10 and 11. Check bits 0 to 3 are built as above and check bit 4 is the
  overall parity.

The decoder forms the syndrome ``s`` (recomputed check bits XOR the stored
ones) and the overall parity ``p`` of the whole codeword.

=====  ================================  ==============================================
``p``  ``s``                             Result
=====  ================================  ==============================================
0      0                                 clean
1      0                                 overall parity bit in error, corrected
1      a power of two                    check bit in error, corrected
1      the position of data bit ``i``    data bit ``i`` flipped, corrected
1      any other value                   uncorrectable
0      nonzero                           uncorrectable
=====  ================================  ==============================================

A header that corrects to a reserved format is uncorrectable. An all-zero
beat pair is a valid FULL line of zeros with zero tags, which is what a
never-written line reads as.

Compression
-----------

The reducer classifies each incoming write line as its two beats arrive,
and the code is kept with the entry. The format is chosen when the line
drains. A line is compressed only when the reducer found it reducible with
zero tags, its tags are still zero, it is not poisoned and
``cfg_compress_en`` is 1 at that time. The formats are tried in the order
ZERO, REPEAT, DELTA, and a line that fits none goes out as FULL.

* A ZERO line has all 512 bits zero.
* A REPEAT line has all eight 64-bit words equal.
* A DELTA line has every ``wi - w0`` (modulo 2\ :sup:`64`, read as signed)
  in -2\ :sup:`23` to 2\ :sup:`23` - 1.

A compressed line is written as one channel beat, a 4-beat chopped burst on
the DRAM. Reads are always full bursts, and the decoder ignores beat 1 of a
compressed line, including any error in it.

A write with ``fab_wr_poison`` set is stored as POISON. A POISON line reads
back poisoned with zero tags, from the buffer and from DRAM alike, whatever
tag updates follow it.

Units
-----

=========================  ===========================================================
Unit                       Function
=========================  ===========================================================
``tlc_fab_in``             registers the three request channels, drives the readies,
                           orders requests, assembles write lines and their tag words
``tlc_pend_bank`` (two)    circular queue of ``PEND_DEPTH`` entries, address CAM in
                           flops, youngest-hit select, entry states, arbiters of its
                           two macros, one-beat write register, starvation watch
``tlc_reducer``            classifies a write line as ZERO, REPEAT, DELTA or none
``tlc_tag_update``         merges, replaces, copies or starts a read-modify-write for
                           one tag update at a time
``tlc_rmw``                two refill slots for RMW reads and in-bank copies
``tlc_drain``              takes the older of the two bank heads by allocation stamp,
                           reads its tag word and data, feeds the encoder
``tlc_encoder``            header and codeword check bits, format choice, chopped
                           packing, channel write port
``tlc_decoder``            SEC-DED correction, format decode, expansion, poison
``tlc_read_path``          hit pipeline, parked read, read-miss queue, channel read
                           commands, response schedule, error pulses
``tlc_bist_collar``        command registers, test multiplexers in front of the four
                           SRAMs, expected data, compare, first-fail record
wrappers                   ``tlc_sram_64x256``, ``tlc_sram_32x46``, ``tlc_icg``,
                           ``tlc_sync``
=========================  ===========================================================

The bank of a line is its address bit 0, so a sequential stream alternates
banks. Each bank holds line data in one ``fakeram7_64x256`` (entry ``e`` at
words ``2e`` and ``2e+1``, one fabric beat each) and a tag word per entry in
one ``fakeram_32x46``. The tag word holds the address in bits 33:0, the tags
in 37:34, the reduction code in 39:38 and poison in bit 40, with bits 45:41
zero. Valid bits, entry states and the address CAM are flops. Entries free in
allocation order, one cycle after the channel accepts their last beat, so
the youngest hit is the matching entry nearest the tail. After a reset each
bank allocates from entry 0.

Every partition output is driven from a flop, apart from ``fab_wr_ready``,
``fab_rd_ready``, ``fab_tu_ready``, ``fab_rsp_valid``, ``ch_wr_valid`` and
``ch_rd_valid``. Each of these is a flop ANDed with ``rst_n``, so that no
port takes or offers a transfer in a cycle in which the logic behind it is
reset. Every input is registered
before use, apart from ``clk``, ``rst_n``, the static test pins, the two
channel readies and the fabric valids. The valids (with ``fab_wr_last``)
reach the D inputs of the three ready flops through two or three gates,
because a ready for cycle N+1 must know what was accepted in cycle N. A ready
that ignored them would have to stay low through every write stream, and the
read throughput would be lost.

Ordering rules
--------------

The partition keeps the order of the requests it accepts to one address. The
rules below say how a request finds its entry, and the Interface document
gives the outcome seen at the ports for every pair of requests that can
meet.

* A write always takes a new entry. An entry can be read from the cycle
  after its last beat is accepted, and the rules below make sure its beats
  and tag word are in the macros before any read can reach them, so there is
  no forwarding from the write registers.
* A read that hits an entry holding a write is answered from the buffer. A
  read whose youngest match is an RMW entry, or one being refilled, is parked
  until the entry is complete and then takes the hit pipeline as a new read.
  A miss goes to the channel with ``ch_rd_id`` = {0, fabric id}.
* A tag update that hits a complete entry not yet draining rewrites its tag
  word with the new tags, keeping address, code and poison. One that hits an
  entry still being written waits until it is complete. One that hits an RMW
  entry still waiting for data replaces the pending tags, and one whose data
  has arrived waits for the refill and then merges.
* A tag update that hits a draining entry takes a new entry, which a refill
  slot fills by copying the source's tag word and data with the new tags, the
  source's code and its poison. No DRAM read is needed. The source stays
  allocated until it has been read and its channel write accepted.
* A tag update that misses, or whose entry the channel has already accepted,
  takes a new RMW entry and a refill slot. Its channel read carries
  ``ch_rd_id`` = {1, slot, bank, 0, entry}. Refill data that no slot waits for
  is dropped.
* An RMW line read back poisoned (uncorrectable, or format POISON) is stored
  with poison set and drains as POISON with zero tags, so a lost line stays
  lost.
* The reduction code comes only from fabric writes. A merge or a copy keeps
  it, and an RMW line has code 0 (FULL).
* The drain takes each bank's entries in order. An entry at the head that is
  not complete (filling, RMW, refilling, merging, or waited on by a parked
  read) holds its bank's drain. Between the banks the older head by a 7-bit
  allocation stamp goes first.
* A line whose address matches a read miss that the channel has not yet
  accepted waits at the encoder input, so a younger write never overtakes an
  older read.
* A read accepted with a write's first beat is ordered before that write.
  Reads and tag updates are held off until the write's last beat is
  accepted, so nothing can meet a half-received line.
* Tag updates are taken one at a time and never in the same cycle as a read
  or a write beat. Writes wait from an update's acceptance until its new
  entry is allocated, and reads until the update is done (merge written, RMW
  entry written or copy complete). No accepted read can therefore hit an
  unfinished copy.

The schedulers keep the order of accepted commands to one address and share
the ``rst_n`` domain. Both are interface assumptions.

The protocol models checked these rules and added the following.

* A read parked on an RMW entry keeps that entry out of drain selection, or
  the entry could drain, free and be reused before the read is replayed.
* A parked read returns the tags that were pending when it was accepted.
  The design meets this by accepting no tag update while a read is parked.
* Every poisoned refill becomes a POISON entry, whether the tags were kept
  (an uncorrectable word) or cleared.
* A read or tag update that is ordered before a write accepted in the same
  cycle must not match the entry that the write's beat 0 allocates.
* A drained entry frees only when no read hit between its match and its last
  SRAM read still refers to it.
* Forwarding an in-flight merge to a read hit returns the tags of the wrong
  update, and back-to-back updates would need a second merge register. The
  design forwards nothing. It takes one tag update at a time and accepts no
  read until the update is written, and no update while a read is being
  looked up.
* A hit must never read a word whose write beat still waits in the write
  registers, which the readies ensure by staying low while such a beat
  waits.

The Protocol models document lists the counterexamples, and the partition
testbench replays each of them (``test=protocol``).

Pipeline and fixed latencies
----------------------------

T is the cycle in which a fabric read is accepted, and R the cycle in which
the first channel read beat is at ``ch_rx``.

=====  =============================================  ===========================================
Cycle  Read hit                                       Channel line
=====  =============================================  ===========================================
+1     CAM match and youngest select, index           beats registered
       registered
+2     entry state read, read classed as hit, parked  syndromes, line placed in the port
       or miss, port slot chosen, tag word (and word  schedule
       0 for a T+5 slot) read through the BIST
       multiplexer
+3     SRAM data registered, next word read           correction, format
+4     response register loaded                       expansion, decoder output register
+5     beat 0 at the port, or at +6 when the port is  beat 0 at the port, or at +6 or +7
       taken
=====  =============================================  ===========================================

Beat 1 follows beat 0 in the next cycle. The hit index is registered before
it reaches the BIST multiplexer, to keep the test multiplexing off the
one-cycle CAM match. Against the latency bounds in the Interface document, a
hit has one spare cycle and channel data two.

The response port has no ready, because the home agent reserves room for
every read it issues. The port schedule looks seven cycles ahead. A hit
takes T+5 or T+6 and a channel line R+5, R+6 or R+7, and a hit is placed
before a channel line placed in the same cycle because its bound is
tighter. ``fab_rd_ready`` admits a read only when the schedule already holds
room for its hit, so no accepted read can miss its bound. This check of the
schedule replaces the fixed hold after each channel beat 0, which halved the
read rate for odd channel round trips. The rules are listed in the Interface
document, section Handshakes, and the schedule is part of the pipeline
model.

Bank port and throughput
------------------------

Each data macro has a single port. The bank arbiter gives it to read hits
first, then fabric write beats, then refills, then the drain. A write beat
that loses waits in the one-beat register, and the readies stop until it is
written. Write beats rank ahead of refills because a refill ahead of them
could keep a line's last beat in that register past the first SRAM read of a
hit accepted right after the line, which would return stale data. Refills
cannot overflow, because an RMW read is issued only against a reserved slot,
and a bank full of writes stops taking them. A drain or refill that has lost
the port in 16 consecutive cycles throttles reads until it wins, so the
drain makes progress under a stream of polling reads.

The tag macro's port is ordered read hits, line tag words, tag updates,
refills, then the drain's pick.

The specification asks for one 32-byte beat per cycle in each direction when
successive writes alternate banks. The argument is as follows.

* Writes arrive at one beat per cycle, so each bank takes a two-beat line
  every four cycles. Its data macro spends two of those cycles on the write
  beats and two on draining an older line, which is one access a cycle.
* The drain feeds the encoder a line every two cycles, and a FULL line is
  two channel beats, so ``ch_wr`` carries one beat a cycle. A compressed line
  needs one.
* A read is accepted every second cycle, in the cycle of each write's beat
  0, and each returns two beats, so the response port carries one beat a
  cycle. Read misses use no bank port.
* Nothing in this depends on ``PEND_DEPTH``.

The throughput figure is measured with alternating-bank writes and a stream
of read misses, with odd and even channel round trips and no tag-update
misses in flight. An RMW entry at the head of a bank holds that bank's drain
until its refill, and the Interface document states the stall it causes.


Cluster top
===========

=============================  ===========================================================
Unit                           Function
=============================  ===========================================================
``tlc_apb_regs``               APB slave on ``pclk``, register file, interrupt
``tlc_xing_cmd``,              toggle handshakes for commands, counter snapshots and the
``tlc_xing_result``            BIST result, with synchronizers behind ``tlc_sync``
``tlc_err_count``              corrected, uncorrectable and poison counters of every
                               partition, saturating, on ``clk``
``tlc_mbist``                  March C- controller for all 32 SRAMs in one session
``tlc_relay``                  pipeline stages on the buses to and from each partition
``tlc_reset_sync``             ``rst_n`` and ``presetn`` synchronizers
=============================  ===========================================================

Crossings
---------

Every crossing goes through ``tlc_sync`` (two stages, no reset). A command
written over APB travels as a toggle of a request flag, with its code held
stable, and the core side answers by toggling an acknowledge flag. Counter
snapshots and the BIST result come back as a toggle with a held word. The
snapshot copies and the result are held in the APB domain, so every register
can be read while the core domain is in reset.

Each reset is also passed across. The side that sees the other's reset
blocks command execution first, clears its own flags and then answers, and
the reset side clears its flags only after that answer. Each side arms
again only when it reads zero on both flags, and the APB side also waits
until the core side is armed, so no frequency ratio is assumed. A command
in flight when either reset starts is dropped.

======================================  =============  ==========================
Crossing                                Direction      Scheme
======================================  =============  ==========================
``rst_n``, ``presetn``                  port to clock  reset synchronizer
command request, APB reset, APB answer  to ``clk``     toggle or level, two flops
acknowledge, core reset, core answer,   to ``pclk``    level, two flops
core armed
BIST result toggle                      to ``pclk``    toggle, two flops
``CTRL.compress_en``                    to ``clk``     static level, two flops
command code                            to ``clk``     held, loaded under the
                                                       synchronized request
counter snapshot, BIST result word,     to ``pclk``    held, loaded under the
refusal flag                                           synchronized acknowledge
``mbist_mode``, ``test_mode``           static pins    case analysis
======================================  =============  ==========================

No chain ends on a synchronizer's first stage, and every crossing path
carries a written exception in the constraints.

Counters
--------

Each partition pulses ``err_corr``, ``err_uncorr`` and ``err_poison`` once per
line. The top counts them in 24 saturating counters on ``clk``. A snapshot
command copies all 24 in one cycle and carries the copy to the APB side, so
the values read belong to one cycle.

BIST session
------------

A session is started over APB and runs March C- on all 32 macros at 941 ps.
The controller refuses a start unless ``mbist_mode`` is 1, no session is
running and every partition reports an empty buffer and no outstanding
channel read. It broadcasts a clear command and then one March command a
cycle, and every collar drives its four macros. After the last command the
controller waits 16 cycles, which covers the relays both ways and the
collar's compare, and then takes the eight first-fail records at once. The
lowest-numbered failing partition is reported. The commands, patterns, the
sequence and the records are given in the Interface document, section BIST.

Relays and reset pipeline
-------------------------

The broadcast and return buses run up to about 1.6 mm from the arm to
partition 7's bank 1. Each partition gets two relay stages each way, placed
along the corridor at about 0.5 mm a stage at the far end. The count is the
same for every partition, so every collar sees a command in the same cycle. The
eight downward chains carry identical data, so synthesis must keep them
apart for each to be placed along its own route.

The downward relay carries the partition's ``rst_n``, ``bist_mode``,
``cfg_compress_en`` and the BIST command. The upward relay carries
``bist_idle``, the first-fail record and the three error pulses. The BIST,
configuration and error ports of a partition are registered at both ends.

``rst_n`` is synchronized near its port by two flops with asynchronous
assertion, then passes the two relay stages. Every partition's ``rst_n``
therefore falls at the second rising edge of ``clk`` after the port falls,
and rises at the fourth edge after the port is released, in the same cycle
for all eight. While ``test_mode`` is 1 both synchronizers pass their reset
port straight through.


Test
====

Scan is full scan with mux-D flops and chains of at most 300 flops, each in
one clock domain. ``scan_en`` opens every clock gate in shift, and in capture
each gate follows its own enable, so the enable logic is tested too.
``test_mode`` takes resets from the port. No chain ends on a synchronizer's
first stage.

A partition has ``CHAINS`` chains, set at trial synthesis with 10% spare, so
``CHAINS`` = ceil(1.1 F / 300) for F scan flops. The first estimate of 2,400
um\ :sup:`2` of scan flops at 0.36 um\ :sup:`2` each, about 6,500 flops, which
gave 24. Trial synthesis found 9,351 flops at ``PEND_DEPTH`` 24 and 8,663 at
16, which need 35 and 32 chains. The top has ``TOP_CHAINS`` = 8 chains of its
own, so the top-level ``scan_in`` and ``scan_out`` are 8 ``CHAINS`` + 8 bits
wide.

BIST is a March-type test at the core clock. Each collar owns the test
multiplexers in front of its four macros. In functional mode the bank's
registered signals reach the macro pins through one 2:1 multiplexer and no
register. The collar registers ``bist_mode`` and drives the multiplexer
selects from that flop, so case analysis does not reach the SRAM pins and
both multiplexer inputs are timed in every mode. While address bit 5 is 1, a
collar holds ``ce_in`` low on its two 32x46 macros and masks their compare,
so each tag macro sees a true March over its 32 words. While ``bist_mode`` is 1, a partition holds every fabric
ready low and stops its drain and channel commands.


Floorplan
=========

Partition outline
-----------------

A partition is a 2:1 rectangle at 54% utilization, counting standard cells
and macros over the core. The macros are

.. math::

   2 \times 33.25 \times 46.8 + 2 \times 6.08 \times 11.2
   = 3112.2 + 136.2 = 3248.4\ \mu m^2 .

The first estimate was about 4,500 um\ :sup:`2` of cells after placement,
hold buffering and the clock tree. The core then needs (4,500 + 3,248) / 0.54 =
14,350 um\ :sup:`2`, and a 2:1 rectangle of that area is sqrt(14,350 / 2) =
84.7 um high, which gave the first estimate of 170 by 85 um.

The first placement of the full design (``PEND_DEPTH`` 24) filled that core
to 71%, with 7,040 um\ :sup:`2` of cells, and the outline was set from it at
194.94 by 97.47 um. At depth 16, with the final port margins, the placed
cells take 6,267 um\ :sup:`2`, which left that core 50.1% full. The same rule
gives (6,267 + 3,248) / 0.54 = 17,620 um\ :sup:`2`, and in whole sites (0.054
um) and rows (0.27 um) the core is 187.92 by 93.96 um, 3,480 sites by 348
rows, at 53.9%. At this size a row
pair (0.54 um) moves the utilization by 0.30 points and a site column by
0.015 points, so the floorplan check holds the placed partition to 54% within
0.3 points, one step of a 2:1 outline on the grid. A 1.08 um margin around it
makes the partition W = 190.08 by H = 96.12 um. The placed cell areas are
recorded in runs/, and the outline is set again if the depth changes.

Both macro types have every signal pin on the LEF's left edge, on M4, and
block M1 to M4.

* The data macros stand in the north corners and the tag macros in the south
  corners, on the channel side, each flush with the core edges.
* Bank 0's macros are at the west end in MY and bank 1's at the east end in
  R0, so every pin edge faces the centre.
* Logic fills the centre, 187.92 - 2 x 33.25 = 121.4 um wide between the data
  macros. The fabric input and response register lie at the north, the
  encoder and decoder at the south, and each bank's CAM beside its macros.
* Every macro has a 2 um halo, which keeps room on its pin edge for the hold
  buffers.

Pins are on M5 on the north and south edges and on M4 on the west edge. The
pins of an edge are spread evenly over it, in the order below, with the bits
of a bus in ascending order. M5 passes over the macros, so the north and
south pins use the whole edge.

===========  ===================  =====  ==============================================
Edge         Pins                 Count  Order
===========  ===================  =====  ==============================================
north        fabric               649    west to east: write, tag update, read,
                                         response
south        channel              670    west to east: read data, read command, write
west         test and             103    south to north: BIST commands, BIST
             configuration               records, error pulses, ``clk``, reset and
                                         mode pins, ``scan_in``, ``scan_out``
===========  ===================  =====  ==============================================

Both macro types block M4 along the west edge, so the west pins lie only
between the tag and data macros. With the halos this window runs from 13.2
to 48.67 um above the core's south edge, and ``clk`` sits in the middle of
the pins (y = 30.25 um on the die).

Top outline
-----------

The top is an L. Its database is the bounding box, with the notch over
partitions 1 to 7 blocked for placement and on every routing and cut layer,
because the home agent fills it.

* The partitions sit in one row along the south edge, all in R0, 11.988 um
  (222 sites) apart. Partition ``k`` is placed at x = 6.048 + k(W + 11.988),
  y = 25, so that every position is on the site grid and no channel is wider
  than 12 um.
* A 25 um corridor runs under the row. It holds the channel port buffers,
  the clock trunk, the relays and every east-west top-level net. ASAP7's M7
  is vertical, so no east-west net can cross a partition on M7.
* A 5 um strip above partitions 1 to 7 holds their fabric port buffers. Their
  fabric ports lie on the notch edge straight above the partition's pins, and
  the channel ports on the south edge straight below them.
* The arm, W + 12 wide, rises 70 um above the row over partition 0. It holds
  the BIST controller, the register file and the counters. Partition 0's
  fabric ports lie on the arm's east edge on M6, and a 5 um band along the
  foot of the arm, kept free of cells, carries their wires to the partition.
* ``clk`` enters on the south edge under the channel between partitions 3
  and 4. ``rst_n`` and the mode pins enter on the west edge at the corridor,
  the scan ports beside partition 0, and APB on the arm.
* Cells keep a 1 um halo from the partitions, and the rows stop 1 um short of
  the notch.

The row is 6.048 + 8W + 7 x 11.988 + 6 = 8W + 95.964 long, and the die is
25 + H + 70 high. The L covers the row up to the strip plus the arm above it.

==========================  ==================  ====================
Figure                      First estimate      As placed
==========================  ==================  ====================
partition, W by H           170 by 85 um        190.08 by 96.12 um
row length, 8W + 96         1,456 um            1,616.604 um
die height, H + 95          180 um              191.12 um
arm, to mid-channel         182 um              202.122 um
L area                      0.179 mm2           0.217 mm2
==========================  ==================  ====================

With the placed partition the L covers

.. math::

   1616.604 \times (25 + 96.12 + 5) + 202.122 \times 65
   = 203{,}886 + 13{,}138 = 217{,}024\ \mu m^2 ,

where the first term is the row with its strip and the second the arm above
the notch edge. The first estimate gives 1,456 x 115 + 182 x 65 = 179,270
um\ :sup:`2`, the 0.18 mm\ :sup:`2` first planned. The longest BIST path, from
the arm to partition 7's bank 1, is now about 1.6 mm.

Power grid and IR drop
----------------------

The partition grid has M1 rails, M2 rails over them, M5 vertical and M6
horizontal straps, and supply pins on M6. M5 straps at 5.4 um cross every
macro's M4 supply pins at 1.8 um. The M6 straps run at 2.7 um, because at
5.4 um the 11.2 um tall tag macros met only two M6 straps of each supply, and
their few M5 to M6 cuts dropped 0.71% (routed partition, sign-off ir check). The top adds M7, M8 and M9 straps over the L and is fed from
bumps on M9.

Drops in the two levels add, so the specification's 3% per rail is shared
out as 0.6% in a partition and 2.4% in the top. A partition fed over all its
M6 pins drops 0.49% on VDD and 0.42% on VSS at the sign-off workload's
59.3 mW (chan-11, ``make signoff`` at d7a620f). The top, at about 2.8 W/mm\ :sup:`2`,
was estimated at 2.1% to 2.4% when fed from bumps 50 um apart, so it takes the
larger share. Fed at its M9 pins, it drops 1.11% on VDD and 1.08% on VSS in
sign-off (top-08).
Sign-off's drop check feeds the top's grid at every one of its M9 supply pins
(149 of VDD and 150 of VSS), not at bump positions, which the chip has not given, so the
top's figure leaves out the drop between the bumps and those pins. Macro power is taken as
9 mW per 64x256 and 2 mW per 32x46, so both drop figures are estimates.

Clock structure
---------------

The partition's clock pin is on the west edge, in the middle of its pins, and its tree is built by the clock tree step, with the SRAM clock
pins on the register tree.

The top's ``clk`` enters on the south edge on M5, under the middle of the
channel between partitions 3 and 4, at x = 6.048 + 4(W + 11.988) - 5.994.
The channel ports fill the south edge under each partition, so the chip's
clock must reach the pin through the gap that the schedulers of channels 3
and 4 leave under that channel. A short trunk in the corridor runs half a
pitch west to the root of a balanced binary tree. Each of the eight taps
rises in the channel west of its partition, at x = k(W + 12), and the tap of
partition 0 in the middle of the 6 um margin. The root is at the middle of
the taps, x = 3.5(W + 12), and each path from the root runs 2(W + 12) + (W +
12) + (W + 12)/2 = 3.5(W + 12) to its tap, so every tap sees the same wire.

The top's own registers hang on a second branch beside each tap, the one
nearest to them in x, so the counters, the BIST controller and the register
file in the arm are clocked from the tap of partition 0. Delay cells ahead of
each of these branches bring the mean arrival of its registers to the mean
arrival at the partitions' registers at the slow corner. The port registers
of all eight partitions must arrive within 30 ps of their mean at every
corner. The port budgets count from the mean arrival of the built tree at
each corner, which the constraints take from the propagated clock, and the
partitions' timing views carry the partitions' own latency.

The pin stood first at the west end of the corridor, 3.5(W + 12) from the
root, so the trunk was as long as the tree. Its repeaters, one every 105 um
of M6 and M7 at about 42 ps each at the slow corner, put 300 ps ahead of the
root, and the insertion delay at the partitions' registers was about 880 ps
there (runs/top-07.rst). A port path's budget counts from the top's own
registers, and a capture inside a partition shares only the trunk and tree
above its tap with them, so the 5% derates took about 5% of the whole
insertion from both ends of every path across a partition's edge. With the
pin beside the root, the trunk is (W + 12)/2 long and one repeater, which
removes about six stages and their share of that derate cost. The pin lies
under a channel because the channel ports fill the south edge under each
partition.


Budgets
=======

================================================================  ======================
Item                                                              Budget
================================================================  ======================
fabric ports of the top, input and output delay                   330 ps
channel ports of the top, input and output delay                  375 ps
fabric ports of a partition                                       370 ps
channel ports of a partition                                      415 ps
APB ports                                                         5 ns
scan ports                                                        55% of 10 ns (5.5 ns)
setup and hold uncertainty                                        28 ps and 8 ps
on-chip variation                                                 5%
setup slack on every path to or from an SRAM pin in func          47 ps
SLVT cells                                                        at most 32%
================================================================  ======================

A partition's port sees the top's budget plus the top's port buffer and its
wire. At the slow corner a port buffer takes about 25 ps, and the wire,
which is 5 um through the strip, 25 um across the corridor or up to 70 um
through the arm, adds up to 15 ps with its slew. We therefore add 40 ps to
the top's budgets (330 + 40 = 370 ps and 375 + 40 = 415 ps). The flat timing
across both levels checks the sum.

Every partition port is registered inside, so a port path holds one flop and
the buffer. The fabric valids are one exception, since they pass two or
three gates into the ready flops, well inside the 941 - 370 - 28 = 543 ps
that the budget leaves. ``rst_n`` is the other, since it passes the AND gate
of each of the six handshake outputs. It comes from the top's last relay
register, so the partition gives it 300 ps, which leaves 941 - 300 - 415 -
28 = 198 ps for the gate and its wires to a channel output. The BIST, configuration and error ports are
registered at both ends and carry no budget of their own. The APB outputs
are flops loaded at the end of the setup phase, because 5 ns in and 5 ns
out of a 10 ns period leave nothing for a path from port to port.

The paths through SRAM pins keep 98.7 ps into and 81.4 ps out of the SRAMs
on the final partition (``make targets`` at d7a620f), above the 47 ps needed. That figure rests on the abstract SRAM models, so it
is an estimate.


Sizes
=====

Both levels came out far from the specification's first estimates of 27,000
cells a partition and 12,000 cells of top logic, so we plan with the sizes
that synthesis and layout give at ``PEND_DEPTH`` 16. The design is neither
padded nor cut to reach a size. Cell counts leave out macros, taps and fill.

===========================  =================  =============  ======================
Level                        Synthesized cells  Placed cells   Macros
===========================  =================  =============  ======================
``tlc_chan``                 35,808             44,402         2 x 64x256, 2 x 32x46
``tlc_cluster`` top alone    6,258              44,266         8 x ``tlc_chan``
===========================  =================  =============  ======================

The counts are those of the final layouts on the RTL of 486341d, chan-11
(built at ba87291 and again, unchanged, at d7a620f) and top-08 (layout of
commit d7a620f). The
synthesized counts are of their flat netlists (35,812 and 6,266 instances
with the macros).

Cells by unit
-------------

Synthesis at the slow corner with every module kept (``make sizes``, RTL of
486341d) gives each unit's own cells, flops and area. The kept borders cost
0.9% more cells in the partition and 2.6% in the top than the flat netlists.
A clock gate is counted in the unit that holds it.

=============================================  ======  =====  ============
Partition unit                                 Cells   Flops  Area (um2)
=============================================  ======  =====  ============
fabric input (``u_fab_in``)                    1,154   443    180.1
reducer (``u_fab_in/u_reducer``)               2,425   135    286.4
pending bank 0 (``g_bank[0].u_bank``)          4,243   875    583.3
pending bank 1 (``g_bank[1].u_bank``)          4,221   875    581.7
read path (``u_read_path``)                    4,178   1,397  656.0
tag update (``u_tag_update``)                  391     95     55.3
read-modify-write (``u_rmw``)                  2,938   1,161  546.8
drain (``u_drain``)                            2,804   999    479.4
encoder (``u_encoder``)                        5,006   1,060  721.1
decoder (``u_decoder``)                        5,925   1,307  877.6
BIST collar (``u_collar``)                     2,768   85     303.7
``tlc_chan`` itself                            85      3      7.3
total                                          36,138  8,435  5,278.7
=============================================  ======  =====  ============

The codec units (reducer, encoder, decoder and collar) take 16,124 cells,
and the two pending banks 8,464. The four SRAMs add 3,248.4 um\ :sup:`2`.

=============================================  ======  =====  ============
Top unit                                       Cells   Flops  Area (um2)
=============================================  ======  =====  ============
error and poison counters (``u_count``)        3,152   768    418.6
register file (``u_regs``)                     1,613   425    230.3
relays, 16 (``g_relay[k].u_down``, ``u_up``)   1,152   576    193.2
BIST controller (``u_mbist``)                  272     48     36.3
command crossing (``u_xing_cmd``)              99      30     13.7
result crossing (``u_xing_result``)            78      24     11.2
compression enable synchronizer                4       2      0.7
reset synchronizers, 2                         14      4      2.1
``tlc_cluster`` itself                         29      0      2.1
total                                          6,413   1,877  908.1
=============================================  ======  =====  ============

The two crossings include their eight synchronizers. The counters and the
register file hold 1,193 of the top's 1,877 flops, and the relays 576.

Placed cells by kind
--------------------

``scripts/cell_census.py`` sorts the instances of a routed DEF by the names
and masters that each step of the flow gives them. The figures below are
from the final layouts of chan-11 and top-08 (``6_final.def`` against
``1_synth.v`` of each level), and they change with every layout.

=============================================  ============  ===============
Kind                                           ``tlc_chan``  ``tlc_cluster``
                                                             top alone
=============================================  ============  ===============
logic from synthesis                           26,743        4,341
scan flops                                     8,435         1,873
flops off the chains (reset synchronizers)     0             4
clock tree and trunk                           490           295
hold buffers                                   3,937         18,944
port buffers                                   1,416         10,678
repair buffers                                 2,952         8,091
gates rebuilt by repair                        425           31
tie cell copies                                4             9
cells                                          44,402        44,266
taps and end caps                              1,630         11,336
fill and decap                                 256,861       1,978,592
=============================================  ============  ===============

The partition keeps 35,178 of its 35,808 synthesized cells, and repair
resized 4,875 of them. The rest of its 44,402 cells are hold buffers (8.9%),
repair buffers and rebuilt gates (7.6%), port buffers and the clock tree.

The top keeps 6,218 of its 6,258 synthesized cells, which are only 14% of
the placed top. Hold buffers (43%) and port buffers (24%) make up most of
it, because hold at the partitions' input pins takes a buffer or two on most
of them, and repair buffers (18%) follow. The repairs after clock tree
synthesis added 10,932 of the hold buffers. The ECO found hold at -0.0 ps
on the extracted wires, under its 5 ps margin on 13 endpoints, and added the
other 8,012 (``6_1_cts.log`` and ``6_5_eco.log`` of top-08). On top-07 hold
stood at +6.5 ps there and the ECO added none, so the count swings with
where the last repair leaves hold against that margin.

Buffer depth
------------

``PEND_DEPTH`` is the number of entries per bank. Trial synthesis at depths
16, 24 and 32 (RTL of chan-04) gave 37,737, 41,009 and 44,745 cells with
8,663, 9,351 and 10,039 flops, and every depth met the clock by the estimate.
All were far above 27,000, so we took 16, the nearest. The partition at 16
has since been routed and signed off (chan-09 to chan-11), which shows that the
one-cycle CAM match closes at that depth. ``PEND_DEPTH`` changes no port,
and the top instantiates ``tlc_chan`` without a parameter override.


Power
=====

Release 1.2 recovers power and cells before the chip's final netlist, with the
function, ports, latencies, modes and test features of release 1.1. The
figures of 1.1 come from the sign-off runs of its release run (clean checkout
of 1f63c41), split by ``scripts/power_breakdown.py``, whose rows add up to
sign-off's total within 0.1% or the script fails. Power is the typical corner
at the workload of the locked bench (``test=workload``).

Where the power went in 1.1
---------------------------

======================================  =======  ========
Kind, partition (``tlc_chan``)          Cells    mW
======================================  =======  ========
flops with an enable                    4,370    6.895
flops behind a clock gate               3,612    2.937
flops with a free clock                 453      0.996
clock gates                             14       0.082
clock tree                              490      3.969
hold buffers                            3,937    0.960
port buffers                            1,416    0.776
repair buffers and rebuilt logic        3,377    2.533
other logic                             26,733   5.636
SRAMs (Liberty and the limits' 22 mW)   4        34.552
total                                            59.334
======================================  =======  ========

The cluster's 489.44 mW was eight partitions and 14.77 mW of top cells, of
which the top's 18,944 hold buffers took 5.73 mW, its port buffers 4.58, its
clock tree 1.95 and its flops 1.88.

Load rates
----------

``make load-rates`` runs the workload with a probe bound into each partition
and counts the cycles in which each register group loads. The rates below are
over the whole run, which is the window of sign-off's power, and the cluster's
bench gives the same within two points.

=======================================================  =====  ==========  ========
Group (enable)                                           Flops  Load rate   1.1, mW
=======================================================  =====  ==========  ========
bank address rows (``alloc && tail == i``), 2 banks      1,056  1.5%        1.344
bank entry states (any update of entry ``i``)            96     9.3%        0.132
encoder spare half line                                  256    0%          0.330
encoder line state (``take_first``)                      178    47%         0.293
decoder held payload (``fix_valid && !fix_last``)        166    47%         0.252
fabric lookup, assembly, reducer and line info           261    47 to 52%   0.424
read FIFO entries (``push && fifo_wr == i``)             172    12%         0.221
drain line info entries                                  164    12%         0.210
RMW slot fields and tag update registers                 186    0%          0.240
decoder syndrome, correction and output stages           841    94%         1.622
encoder beat and output stages                           622    94%         1.294
=======================================================  =====  ==========  ========

Clock gating
------------

Every group that holds its value on most cycles now loads through
``tlc_icg`` instead of a recirculating multiplexer. The address rows and
entry states of a bank have a gate per entry, the read FIFO and the drain's
line info one per entry, and the other groups one each: 83 gates more than
1.1, 97 in all. The smallest group behind its own gate is an entry state of
three flops, which is kept because at a 9% load rate its gate still clocks
less than its flops did, and because it takes the reset. A gate that drives
a register with a reset opens on ``enable | !rst_n``, so that a core reset
alone clears it (the bank's entry states). Every gate takes its test enable
from ``scan_en``.

The decoder's three stages and the encoder's beat and output stages load on
94% of cycles and keep their enables, because a gate would save under a tenth
of their clock power. The encoder's output stage also follows
``ch_wr_ready``, the latest input of the partition. Groups of fewer than 20
flops with a late enable (the read path's parked and hit registers, whose
enables come from the bank state query) keep their enables too.

The gates' enables meet their own clock, which arrives ahead of the
registers', with at least 49 ps at the slow corner (the bank entry states,
whose enables follow ``in_valid``). The stage reports list every gate's slack
(``Clock gate enables`` in ``6_final.rpt``).

Clock and hold
--------------

* The partition's tree uses SLVT buffers of x12 and up, aims at 45 ps of
  slew, and copies each clock gate into the clusters of its registers. Its
  port registers are clocked 176.8 ps (SS) and 119.3 ps (FF) after its pin (final stage of the 1.2 layout),
  against 234.6 and 143.8 ps in 1.1.
* The top's trunk uses SLVT cells on 0.16 um M6 and M7 wires. In 1.1 the
  seven trunk cells took 70% of the 408 ps to the partitions' pins.
* The top's own registers are balanced to the partitions' port registers,
  which the port budgets are timed against, at the slow and the fast corner
  at once. Each own root takes a chain of two delay cells (BUFx2 LVT and
  BUFx12f SLVT) whose counts meet both corners. In 1.1 the balance was to all
  of a partition's registers at the slow corner alone, which left the top's
  registers 12 ps early at FF and cost 12 ps of hold on every input across a
  partition's edge.
* Hold repair uses the kit's hold cells, freed for hold repair alone, and pads
  only the ends that miss the margin. In 1.1 the ECO stage padded every end
  under its margin once one missed, so the top's count swung from 10,724 to
  18,944 with where the last repair left hold.
* Hold on a path into a partition is repaired at one level. Before the top's
  repair, an input that the partition had padded to +5 ps against its 0 ps
  budget read -11 to -36 ps at the top: the top's reference register is
  clocked up to 27 ps earlier than the partition assumes, the top pays about
  30 ps of clock derates where the partition pays 6, its port wire adds 13
  to 17 ps, and it repairs to 15 ps where the partition repairs to 5. So the
  partition now repairs its fabric and channel inputs against -51 ps, the
  worst the top delivers plus the 10 ps between the margins, and the top
  finds nothing left to repair on them. Six handshake inputs are the
  exception: padding for them lands on their deep branches into the ready and
  encoder registers, so the top repairs them against the views' hold arcs,
  and the partition adds no hold cells on them (they meet their 0 ps sign-off
  budget by +7.3 ps and more without any). runs/rel12-02.rst gives the
  split and the attempts. Shift paths into ``scan_in`` are still repaired at
  both levels.

Power and cells in 1.2
----------------------

The partition's record run of release 1.2 (``signoff run signoff/tlc_chan.toml
--record`` on the builds of 0e9f0fa) read 55.91 mW, of which 21.37 mW are
standard cells (target 21.8 mW), split by ``make power-breakdown
LEVEL=tlc_chan``. The rows add up to sign-off's total, macro, clock,
sequential and combinational figures within 0.1%.

======================================  =========  ========  =========  ========
Kind, partition (``tlc_chan``)          1.1 cells  1.1 mW    1.2 cells  1.2 mW
======================================  =========  ========  =========  ========
flops with an enable                    4,370      6.895     1,834      3.472
flops behind a clock gate               3,612      2.937     6,148      3.744
flops with a free clock                 453        0.996     453        0.962
clock gates                             14         0.082     391        1.099
clock tree                              490        3.969     158        3.306
hold buffers                            3,937      0.960     1,624      0.257
port buffers                            1,416      0.776     1,415      0.776
repair buffers and rebuilt logic        3,377      2.533     2,757      1.771
other logic                             26,733     5.636     23,669     5.987
SRAMs (Liberty and the limits' 22 mW)   4          34.552    4          34.533
total                                              59.334               55.906
======================================  =========  ========  =========  ========

The gates save 3.4 mW on the registers that load on few cycles and cost 1.0
mW themselves, the clock tree 0.7 mW less, and hold repair 0.7 mW less. The
391 gate cells are the 97 gates of synthesis and the copies that the tree
builder makes of them in the clusters of their registers.

The cluster's record run (every check but drc and lvs) read 458.28 mW
(target 465 mW, 1.1: 489.44): eight partitions at their own run's 55.91 mW
and 11.03 mW of top cells, against 14.77 mW in 1.1 (``make power-breakdown
LEVEL=tlc_cluster POWER_RUN_DIR=build/so_rec/cluster``). The top's port
buffers take 5.17 mW (1.1: 4.58), its clock tree 3.10 mW (1.95), its flops
1.89 mW (1.88) and its 1,173 hold buffers 0.15 mW (18,944 and 5.73 mW). Its
placed cells fell from 44,270 to 26,433.

Release 1.3 keeps this plan. Its release run (commit d2714fc) read
56.18 mW a partition and 460.17 mW for the cluster, with 39,512 placed
partition cells and 25,457 placed top cells (110 of them hold buffers).

Risks
=====

* The partition synthesizes to 35,808 cells, a third more than the
  specification's 27,000, and places to 44,402.
  The codec units alone (reducer, encoder, decoder and collar) come to about
  16,000, and the fixed decoder latency and the encoder's spare half-line
  register account for most of their flops. The outline, the chain count and
  the top's row grow with it.
* The CAM match with youngest select in one cycle is the first timing risk.
  The hit index is registered before the BIST multiplexer to keep the test
  multiplexing off it.
* Each SRAM input needs about 50 ps of hold, so hold buffers crowd the macro
  pin edges. The halos are sized for them.
* About 650 fabric pins crowd each partition's north edge, and partition 0's
  must cross the arm, where 70 um of edge gives them a pitch of about
  0.11 um over M4 and M6.
* BIST and test nets run up to about 1.6 mm, so they are relayed and use
  only the corridor and the channels.
* The ready inputs have the least setup slack across a partition's edge: flat
  timing of the final layouts meets them by 1.5 ps (``ch6_wr_ready`` into
  partition 6, top-08).
* Figures that rest on the abstract SRAM models (macro timing, power and IR
  drop) are estimates.
