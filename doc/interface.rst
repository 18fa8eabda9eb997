=========
Interface
=========

The cluster presents, for each of its eight partitions, a fabric port on the
north side toward the home agent and a channel port on the south side toward
that channel's DRAM scheduler. The top adds an APB slave on its own clock,
the three mode pins and the scan ports. Every fabric and channel port runs on
``clk`` and is a plain valid/ready channel, except the fabric response and
the channel read data, which have no ready.

All signals are active high except ``rst_n`` and ``presetn``. Addresses are
34-bit line addresses of 64-byte lines, and the bank of a line is its address
bit 0.


Partition ports
===============

The table lists the ports of ``tlc_chan``. Every output is driven from a
flop, apart from ``fab_wr_ready``, ``fab_rd_ready``, ``fab_tu_ready``,
``fab_rsp_valid``, ``ch_wr_valid`` and ``ch_rd_valid``. Each of these six is a
flop ANDed with ``rst_n``, so it is low in every cycle in which ``rst_n`` is
low.

.. csv-table::
   :header: Name, Dir, Width, Clock, Side, Meaning
   :widths: 22, 6, 6, 6, 8, 52

   ``clk``, in, 1, , west, core clock
   ``rst_n``, in, 1, clk, west, "synchronous reset, active low"
   ``fab_wr_valid``, in, 1, clk, north, write beat valid
   ``fab_wr_ready``, out, 1, clk, north, write beat accepted
   ``fab_wr_addr``, in, 34, clk, north, "line address, taken from beat 0"
   ``fab_wr_data``, in, 256, clk, north, "bytes 0 to 31 (beat 0) or 32 to 63 (beat 1)"
   ``fab_wr_tag``, in, 2, clk, north, "tags {1, 0} (beat 0) or {3, 2} (beat 1)"
   ``fab_wr_poison``, in, 1, clk, north, "store the line as POISON, taken from beat 0"
   ``fab_wr_last``, in, 1, clk, north, "0 on beat 0, 1 on beat 1"
   ``fab_rd_valid``, in, 1, clk, north, read request valid
   ``fab_rd_ready``, out, 1, clk, north, read request accepted
   ``fab_rd_addr``, in, 34, clk, north, line address
   ``fab_rd_id``, in, 8, clk, north, "request id, returned with the response"
   ``fab_tu_valid``, in, 1, clk, north, tag update valid
   ``fab_tu_ready``, out, 1, clk, north, tag update accepted
   ``fab_tu_addr``, in, 34, clk, north, line address
   ``fab_tu_tag``, in, 4, clk, north, "new tags, tag k in bit k"
   ``fab_rsp_valid``, out, 1, clk, north, response beat valid
   ``fab_rsp_id``, out, 8, clk, north, id of the read
   ``fab_rsp_data``, out, 256, clk, north, "bytes 0 to 31 (beat 0) or 32 to 63 (beat 1)"
   ``fab_rsp_tag``, out, 2, clk, north, "tags {1, 0} (beat 0) or {3, 2} (beat 1)"
   ``fab_rsp_poison``, out, 1, clk, north, "line poisoned, equal on both beats"
   ``fab_rsp_last``, out, 1, clk, north, "0 on beat 0, 1 on beat 1"
   ``ch_wr_valid``, out, 1, clk, south, channel write beat valid
   ``ch_wr_ready``, in, 1, clk, south, channel write beat accepted
   ``ch_wr_addr``, out, 34, clk, south, "line address, held on both beats"
   ``ch_wr_chop``, out, 1, clk, south, "1 for a compressed line (4-beat chopped burst), held on both beats"
   ``ch_wr_last``, out, 1, clk, south, last beat of the line
   ``ch_wr_data``, out, 288, clk, south, channel beat
   ``ch_rd_valid``, out, 1, clk, south, read command valid
   ``ch_rd_ready``, in, 1, clk, south, read command accepted
   ``ch_rd_addr``, out, 34, clk, south, line address
   ``ch_rd_id``, out, 9, clk, south, "{0, fabric id} for a fabric miss, {1, slot, bank, 0, entry} for an RMW read"
   ``ch_rx_valid``, in, 1, clk, south, read data beat valid
   ``ch_rx_id``, in, 9, clk, south, id of the read command
   ``ch_rx_last``, in, 1, clk, south, "0 on beat 0, 1 on beat 1"
   ``ch_rx_data``, in, 288, clk, south, channel beat
   ``test_mode``, in, 1, static, west, "scan test, not read inside the partition"
   ``scan_en``, in, 1, static, west, "scan shift enable, opens every clock gate"
   ``scan_in``, in, ``CHAINS``, clk, west, scan chain inputs
   ``scan_out``, out, ``CHAINS``, clk, west, scan chain outputs
   ``bist_mode``, in, 1, static, west, "SRAM inputs from the BIST collar, fabric and channel stopped"
   ``bist_cmd_valid``, in, 1, clk, west, BIST command valid
   ``bist_cmd_write``, in, 1, clk, west, write the pattern
   ``bist_cmd_read``, in, 1, clk, west, read and compare
   ``bist_cmd_addr``, in, 6, clk, west, macro address
   ``bist_cmd_bg``, in, 2, clk, west, data background
   ``bist_cmd_inv``, in, 1, clk, west, invert the background
   ``bist_idle``, out, 1, clk, west, "buffer empty and no channel read outstanding"
   ``bist_fail``, out, 1, clk, west, "a failure was recorded, sticky until a clear command"
   ``bist_rec_macro``, out, 2, clk, west, first failing macro
   ``bist_rec_addr``, out, 6, clk, west, first failing address
   ``bist_rec_bit``, out, 8, clk, west, lowest failing bit at that address
   ``err_corr``, out, 1, clk, west, "pulse, a line with a corrected error"
   ``err_uncorr``, out, 1, clk, west, "pulse, a line with an uncorrectable error"
   ``err_poison``, out, 1, clk, west, "pulse, a response line with poison set"
   ``cfg_compress_en``, in, 1, clk, west, "allow compressed formats, quasi-static"

``CHAINS`` is a parameter of ``tlc_chan``, set at trial synthesis as the
specification's section Test describes. ``PEND_DEPTH`` (entries per bank, 16
to 32) changes no port.


Cluster ports
=============

The table lists the ports of ``tlc_cluster``. The fabric and channel ports
of partition ``k`` (``k`` = 0 to 7) carry the partition's port names with the
index after the prefix, so ``fab3_wr_valid`` is partition 3's
``fab_wr_valid``. They connect straight to the partition, and their meaning,
width and timing are those of the partition port.

.. csv-table::
   :header: Name, Dir, Width, Clock, Side, Meaning
   :widths: 22, 6, 6, 6, 8, 52

   ``clk``, in, 1, , south, "core clock, under the channel between partitions 3 and 4"
   ``rst_n``, in, 1, clk, west, "core reset, active low, asynchronous assertion"
   ``pclk``, in, 1, , west, APB clock
   ``presetn``, in, 1, pclk, west, "APB reset, active low, asynchronous assertion"
   ``apb_paddr``, in, 12, pclk, west, "byte address, word aligned"
   ``apb_psel``, in, 1, pclk, west, select
   ``apb_penable``, in, 1, pclk, west, access phase
   ``apb_pwrite``, in, 1, pclk, west, write
   ``apb_pwdata``, in, 32, pclk, west, write data
   ``apb_prdata``, out, 32, pclk, west, read data
   ``apb_pready``, out, 1, pclk, west, "high in the access phase, no wait states"
   ``apb_pslverr``, out, 1, pclk, west, access refused
   ``apb_irq``, out, 1, pclk, west, "interrupt, ``CTRL.irq_en`` and any ``IRQ`` bit"
   ``test_mode``, in, 1, static, west, "scan test, passes the resets straight through their synchronizers"
   ``mbist_mode``, in, 1, static, west, "BIST mode, changes only while ``rst_n`` is asserted"
   ``scan_en``, in, 1, static, west, scan shift enable
   ``scan_in``, in, 8 ``CHAINS`` + 8, clk, west, "partition ``k``'s chains from bit ``k`` ``CHAINS`` up, the top's own eight chains in the highest bits"
   ``scan_out``, out, 8 ``CHAINS`` + 8, clk, west, "as ``scan_in``"
   ``fab<k>_wr_*``, , , clk, notch, partition ``k``'s fabric write port
   ``fab<k>_rd_*``, , , clk, notch, partition ``k``'s fabric read port
   ``fab<k>_tu_*``, , , clk, notch, partition ``k``'s tag update port
   ``fab<k>_rsp_*``, , , clk, notch, partition ``k``'s response port
   ``ch<k>_wr_*``, , , clk, south, partition ``k``'s channel write port
   ``ch<k>_rd_*``, , , clk, south, partition ``k``'s read command port
   ``ch<k>_rx_*``, , , clk, south, partition ``k``'s read data port

The fabric ports of partitions 1 to 7 lie on the notch edge above their
partition, and those of partition 0 on the arm's east edge. The channel ports
lie on the south edge below their partition, in the partition's pin order.


Beat layouts
============

A fabric beat carries half a line, little endian, with byte ``b`` of the half
at bits ``8b+7:8b``.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``*_last``
     - Data
     - Tags
   * - 0
     - 0
     - bytes 0 to 31
     - tag 0 in bit 0, tag 1 in bit 1
   * - 1
     - 1
     - bytes 32 to 63
     - tag 2 in bit 0, tag 3 in bit 1

Tag ``k`` covers bytes ``16k`` to ``16k+15``. A channel beat is 288 bits and
carries a header and two 137-bit codewords, or two codewords alone. Its
fields, the formats, the compressed payloads and the SEC-DED codes are given
in the specification, sections Line format, SEC-DED codes and Compression,
and a testbench can build every channel beat bit for bit from them.


Handshakes
==========

A transfer takes place in a cycle in which valid and ready are both high at
the rising edge of ``clk``. The sender keeps valid and the payload stable
until the transfer, and never waits for ready before raising valid. The
partition's readies are flops ANDed with ``rst_n`` (Partition ports), and
none depends on the same cycle's valid.

Fabric write
------------

A write is two beats, beat 0 then beat 1, each with its own handshake. Any
number of idle cycles can separate them. The address and poison are taken
from beat 0, and the home agent holds them equal on beat 1.

``fab_wr_ready`` is high in a cycle only if, at the end of the cycle before,
the partition was out of reset and out of BIST mode, no write beat was
waiting inside the partition, no tag update was given the port, accepted or
still waiting for its new entry, and, when the next beat is a beat 0, both
banks had a free entry.

Fabric read
-----------

A read is a single transfer. ``fab_rd_ready`` is high in a cycle only if, at
the end of the cycle before, all of these held:

* the partition was out of reset and out of BIST mode
* no read was accepted in that cycle, so at most one read is accepted every
  two cycles
* no write line was half accepted (its beat 0 taken and its beat 1 not)
* no tag update was accepted or in progress, and none was waiting
  (``fab_tu_valid`` high) unless a read had been presented and not accepted
  in each of the 16 cycles before that one
* no write beat was waiting inside the partition
* no read was parked on an RMW entry or being replayed from there
* no bank's drain or refill had lost that bank's data-macro port in 16
  consecutive cycles without winning it since
* the read-miss queue had room, and the response schedule had room for a
  hit from five cycles later on

With read misses only and no tag updates, a read is accepted every second
cycle for any channel round trip. That is the read throughput.

Tag updates hold a presented read off for at most 16 cycles, and then for
the update in progress. With L the channel's read latency from command to
beat 0, and a channel that takes commands and writes at once, a read that
meets only tag updates is therefore accepted within L + 22 cycles, or within
L + 30 when the update in progress copies a line. Writes accepted during a
copy can stretch it by two cycles for each free entry of its bank. The other
conditions above add their own cycles, each bounded by the home agent's
second beat or by the channel.

Tag update
----------

A tag update is a single transfer, and one is in progress at a time.
``fab_tu_ready`` rises only for a waiting update, so it is high at the
earliest in the cycle after ``fab_tu_valid`` rises, and it is never high in a
cycle in which ``fab_wr_ready`` or ``fab_rd_ready`` is high. A waiting update
takes the next free cycle, at a line boundary for writes. ``fab_tu_ready`` is
low while the partition is in reset or BIST mode, while a write line is half
accepted, while another update is in progress, while a read accepted in the
three cycles before is still being looked up, while a read is parked, and
once a read has been presented and not accepted in 16 consecutive cycles,
from the second cycle after them until the read is accepted. A stream of
updates therefore holds a read off for no longer than Fabric read gives.

Fabric response
---------------

A response is two beats in consecutive cycles with the same ``fab_rsp_id``,
``fab_rsp_last`` on beat 1 and ``fab_rsp_poison`` equal on both beats. There
is no ready, and the home agent must accept every beat. Responses to
different reads can return in any order, and the id tells them apart. The
beats of two responses never interleave.

Channel write
-------------

A FULL or POISON line is two beats with ``ch_wr_chop`` = 0, and
``ch_wr_addr`` and ``ch_wr_chop`` held on both. A compressed line is a single
beat with ``ch_wr_chop`` = 1. ``ch_wr_last`` marks the last beat. Each beat
has its own handshake, and lines never interleave.

Channel read
------------

A read command is a single transfer on ``ch_rd_*``. The scheduler always
returns two beats for it, in consecutive cycles, with the command's id on
both and ``ch_rx_last`` on beat 1. Lines do not interleave, and ``ch_rx`` has
no ready. Beat 1 of a compressed line carries nothing and is ignored.


Read responses
==============

The data of a response is the line as expanded and corrected. The tags and
poison follow from where the line was found.

.. list-table::
   :header-rows: 1

   * - Line
     - ``fab_rsp_poison``
     - ``fab_rsp_tag``
     - Data
   * - clean, or with corrected single errors
     - 0
     - as stored
     - corrected line
   * - uncorrectable header (double error or reserved format)
     - 1
     - zero
     - the four codewords read as a FULL line, single errors corrected
   * - any codeword uncorrectable
     - 1
     - as stored
     - as read, with single errors corrected in the other codewords (a
       compressed line's payload so taken, expanded by its format)
   * - format POISON, from the buffer or DRAM
     - 1
     - zero
     - as stored
   * - never written (all-zero beats)
     - 0
     - zero
     - zero

A read that hits the buffer returns the youngest matching entry, with any
tag update merged into it, and never errors.

Each line read from the channel counts once in the partition's error
pulses. A fabric line pulses with response beat 0. An RMW line pulses at
R+6, with R as under Latencies, and it counts even when its data is dropped.

* ``err_corr`` pulses when at least one header or codeword of the line was
  corrected. A header that corrects to a reserved format counts only as
  uncorrectable, and so does a line whose header is uncorrectable, since its
  layout is unknown and single errors in its codewords are not counted.
* ``err_uncorr`` pulses when the header or a codeword was uncorrectable.
* ``err_poison`` pulses with beat 0 of every response with poison set, from
  the channel or the buffer.

Beat 1 of a compressed line counts no error.


Latencies
=========

A read accepted in cycle T that hits a pending write has beat 0 at the port
(``fab_rsp_valid`` high) no later than T+6, and normally at T+5. A channel
line whose beat 0 is at ``ch_rx`` in cycle R has response beat 0 no later
than R+7, and normally at R+5. Beat 1 follows in the next cycle in both
cases. The bounds hold for every accepted read, under any traffic.

The hit bound does not apply to a read that hits an RMW entry, because that
entry holds a pending tag update and not a pending write. Such a read is
parked until the refill completes and then answered from the buffer. Its
latency has no fixed bound, because the refill waits for the DRAM read and
then for the bank's port behind any write beats. A read is never accepted
while a tag update is in progress, so no accepted read meets an unfinished
copy, and every hit on a copy keeps the bound.


Register map
============

The registers are 32 bits wide, with word-aligned addresses. Every access
completes without wait states, with ``apb_pready`` high in its access phase.
``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` are flops loaded at the end
of the setup phase, so a read returns the register as it stood then, and
the APB ports have no path from input to output. A write to ``CMD`` is also
taken at the end of its setup phase, and writes to ``CTRL`` and ``IRQ`` take
effect at the end of the access phase. Unmapped addresses read 0 without
error, and writes to read-only registers are ignored without error.
An access whose setup phase falls while ``presetn`` is asserted or ends at
one of the first two ``pclk`` edges after it rises also completes without wait states, with ``apb_pslverr`` and no
effect, since the handshake flops have no reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Bits
     - Field
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x544C4301
     - 0x544C4301
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``compress_en``, drives every ``cfg_compress_en``
     - 1
   * -
     -
     -
     - 1
     - ``irq_en``
     - 0
   * - 0x008
     - ``CMD``
     - WO
     - 0
     - ``bist_start``
     - 0
   * -
     -
     -
     - 1
     - ``cnt_clear``, clears all 24 counters
     - 0
   * -
     -
     -
     - 2
     - ``cnt_snapshot``, copies all 24 counters at once
     - 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - ``cmd_busy``, a command is on its way, or the handshake is not yet
       armed after a reset of either domain
     - 1
   * -
     -
     -
     - 1
     - ``bist_busy``, a session is running, cleared by the result and by a
       core reset
     - 0
   * -
     -
     -
     - 2
     - ``bist_done``, the last session finished, cleared by the next
       ``bist_start``
     - 0
   * -
     -
     -
     - 3
     - ``bist_pass``, ``bist_done`` and no failure found
     - 0
   * -
     -
     -
     - 4
     - ``bist_refused``, the last start was refused
     - 0
   * -
     -
     -
     - 5
     - ``core_reset``, the core domain is in reset or has not yet cleared
       its side of the handshake
     - 1
   * - 0x010
     - ``BIST_RESULT``
     - RO
     - 2:0
     - failing partition
     - 0
   * -
     -
     -
     - 4:3
     - failing macro
     - 0
   * -
     -
     -
     - 10:5
     - failing address
     - 0
   * -
     -
     -
     - 18:11
     - failing bit
     - 0
   * -
     -
     -
     - 31
     - ``fail``
     - 0
   * - 0x014
     - ``IRQ``
     - W1C
     - 0
     - ``bist_done``, set when a session finishes
     - 0
   * -
     -
     -
     - 1
     - ``snapshot_done``, set when a snapshot is complete
     - 0
   * - 0x100 + 16p
     - ``CORR_p``
     - RO
     - 15:0
     - corrected-line count of partition ``p``, from the last snapshot
     - 0
   * - 0x104 + 16p
     - ``UNCORR_p``
     - RO
     - 15:0
     - uncorrectable-line count, from the last snapshot
     - 0
   * - 0x108 + 16p
     - ``POISON_p``
     - RO
     - 15:0
     - poisoned-response count, from the last snapshot
     - 0

Bits not listed, and ``CMD``, read 0. ``apb_irq`` is ``CTRL.irq_en`` and the
OR of the ``IRQ`` bits. An event in the same ``pclk`` cycle as the write that
clears its bit leaves the bit set.

A write to ``CMD`` carries one command. A write with more than one bit set,
or one made while ``STATUS.cmd_busy`` is 1, completes with ``apb_pslverr``
and is dropped. A write while the core domain is in reset does the same. A
write of zero, or of a single bit above bit 2, does nothing.

The counters are 16 bits wide and saturate at 0xFFFF. They are cleared by
``cnt_clear`` and by ``rst_n``. A snapshot copies all 24 counters in one
cycle, and the copies can be read once ``STATUS.cmd_busy`` falls. The copies
and ``BIST_RESULT`` are held in the APB domain, so they are cleared by
``presetn`` and kept across a core reset.


BIST
====

The controller broadcasts one command a cycle to every partition's collar.
Each collar drives its four macros.

==================  ==================  =================  ===================================
``bist_cmd_valid``  ``bist_cmd_write``  ``bist_cmd_read``  Command
==================  ==================  =================  ===================================
1                   1                   either             write the pattern to
                                                           ``bist_cmd_addr`` in all four macros
1                   0                   1                  read ``bist_cmd_addr`` and compare
                                                           against the pattern
1                   0                   0                  clear the first-fail record
0                   either              either             none
==================  ==================  =================  ===================================

The pattern for background ``bg`` has bit ``i`` equal to 0 for ``bg`` = 0,
bit 0 of ``i`` for 1, bit 1 of ``i`` for 2 and bit 2 of ``i`` for 3. It is 256
bits wide for a data macro and 46 bits for a tag macro (bits 45:0 of the
same pattern), and it is inverted when ``bist_cmd_inv`` is 1. Commands act on
the macros only while ``bist_mode`` is 1, and a clear takes effect in order
with the compares before it. While ``bist_cmd_addr[5]`` is 1 the tag macros
are not enabled and their compare is masked.

.. list-table:: Macro index
   :header-rows: 1

   * - Index
     - Macro
   * - 0
     - bank 0 data, 64x256
   * - 1
     - bank 0 tags, 32x46
   * - 2
     - bank 1 data, 64x256
   * - 3
     - bank 1 tags, 32x46

A collar registers each command, and a failure of a read command shows in
its record from the fourth cycle after the command was at its ports. It
keeps the first failure only. ``bist_fail`` stays high until a clear command,
and ``bist_rec_macro``, ``bist_rec_addr`` and ``bist_rec_bit`` hold the first
failing macro, its address and the lowest failing bit. All four read zero
after a reset and after a clear. When two macros fail in the same cycle, the
lower macro index is recorded.

A session runs March C- over 64 addresses for each of the four backgrounds,
with "0" the pattern and "1" its inverse::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10 x 64 = 640 commands per background and 2,560 in all, one a
cycle with no gaps, after a clear command. The commands reach every
partition two cycles after they leave the controller, and the records
return in two more. The controller waits 16 cycles after the last March
command and then takes all eight records at once. A session therefore takes
1 + 2,560 + 16 + 1 = 2,578 cycles (2.43 us) from the start command to the
result.

A start is refused, with ``STATUS.bist_refused`` set and no command sent,
unless ``mbist_mode`` is 1, no session is running and every partition's
``bist_idle`` is 1. At the end of a session ``STATUS.bist_done`` and
``IRQ.bist_done`` are set, ``STATUS.bist_pass`` is 1 when no partition
failed, and ``BIST_RESULT`` holds the record of the lowest-numbered failing
partition, or zero.


Requests that meet
==================

Where two requests can meet on one line or one resource, the outcome is
given below, or the order is stated to be free.

Write, read and tag update on one line
--------------------------------------

Requests to one address take effect in the order the partition accepts them.

.. list-table::
   :header-rows: 1

   * - First
     - Then
     - Outcome
   * - write
     - read
     - the read returns the written line and tags
   * - read
     - write
     - the read returns the older line
   * - write
     - tag update
     - the line keeps its data with the new tags, and later reads see both
   * - tag update
     - write
     - the write's own tags replace the update's
   * - tag update
     - read
     - the read returns the new tags
   * - read
     - tag update
     - the read returns the older tags
   * - write
     - write
     - DRAM ends with the younger line, and a read between them returns the
       line written before it
   * - tag update
     - tag update
     - the younger update's tags remain
   * - any
     - tag update on a POISON line
     - the line stays POISON and reads return zero tags

A read accepted in the same cycle as a write's beat 0 is ordered before that
write. ``fab_rd_ready`` and ``fab_tu_ready`` are low until the write's beat 1
is accepted, so nothing else can meet a half-received line, and a read or
tag update accepted later is ordered after the write. A read that meets an
RMW entry returns the tags that were pending when it was accepted, because
no tag update is accepted while it is parked.

Same-cycle requests
-------------------

A tag update is never accepted in the same cycle as a read or a write beat.
A read accepted in the same cycle as a write's beat 0 is ordered before that
write. Requests to different addresses are independent, and their order is
free.

Response port
-------------

A buffer hit and a channel line that want the port at once are served
earliest deadline first. Which of them goes first is otherwise free, within
the latency bounds. Two responses never interleave their beats.

Bank data macro
---------------

Read hits take the bank's data port first, then fabric write beats, then
refills, then the drain. A write beat that loses the port waits in a
one-beat register, and ``fab_wr_ready`` and ``fab_rd_ready`` are low while it
waits. A refill or drain that has lost the port in 16 consecutive cycles
holds ``fab_rd_ready`` low until it wins, as listed under Handshakes. A bank
that fills with writes stops taking them, so refills and drains always make
progress.

Refill buffer
-------------

The refill buffer holds two lines, one per slot, and serves both RMW reads
and in-bank copies. An RMW read is issued only against a reserved slot, so
its data always has a place. Refill data for a slot that is not waiting for
that bank and entry, which can only follow a reset outside the assumptions,
is dropped.

Drain against a waiting read miss
---------------------------------

While a read miss waits for ``ch_rd_ready``, the drain holds every entry to
the same address, so the read returns the line as it was before any younger
write. An RMW channel read to an address is issued only after every older
write to it has been accepted by the channel.

BIST start against traffic
--------------------------

A start is refused unless ``mbist_mode`` is 1 and every partition is idle,
and ``mbist_mode`` changes only while ``rst_n`` is asserted. While
``bist_mode`` is 1 a partition accepts no fabric request and issues no
channel command, so a session never meets traffic. A second start during a
session is refused and leaves the session running.

APB against a core reset
------------------------

While the core domain is in reset, ``STATUS.core_reset`` is 1 and a write of
a command to ``CMD`` completes with ``apb_pslverr`` and no effect. A command
caught in flight by a core reset is dropped and never runs after the
release. A session in progress stops, ``STATUS.bist_busy`` falls and no
result follows. Every register can still be read, because all of them are
held in the APB domain.

``presetn`` against a command in flight
---------------------------------------

A command that the core domain has not yet executed when it sees the APB
reset is dropped. A command already executed stays done, and a completion or
BIST result that reaches the APB side while the handshake is blocked is lost.
No command runs twice, and none runs without a write to ``CMD``.

Configuration and counters against traffic
------------------------------------------

A write to ``CTRL.compress_en`` reaches the partitions within five ``clk``
cycles of the end of the access phase, through a synchronizer and the relays,
and applies to the lines that drain after it arrives. At most two lines whose
first beat is offered on ``ch_wr`` after ``cfg_compress_en`` changes keep the
old value. An error
pulse that is still in the relays when a snapshot or a clear is taken is
counted after it.

Interface assumptions
=====================

The schedulers:

* keep the order of the commands they accept to one address, so a read
  accepted after a write to the same line returns the written data
* are in the ``rst_n`` reset domain, so no channel read is outstanding across
  a core reset
* return the two beats of a read in consecutive cycles, without interleaving
  lines

The home agent:

* accepts every response beat, because it reserves room for every read it
  issues
* holds ``fab_wr_addr`` and ``fab_wr_poison`` equal across the two beats of a
  write

RMW stall
---------

A tag update that misses the buffer takes an RMW entry, which waits for its
DRAM read. When that entry reaches the head of its bank, it holds the bank's
drain until the refill arrives. With writes alternating banks at one beat
per cycle, a bank takes a line every four cycles, so with ``PEND_DEPTH``
entries and a DRAM read of L cycles the write stream stops for about
L - 4(``PEND_DEPTH`` - 1) cycles. At 16 entries and a loaded read of about
150 cycles, the bank fills after 60 cycles and writes stop for about 90. That
figure is an estimate and not a bound, because the RMW read, the refill and
the drain add fixed cycles of their own: the partition's sign-off bench, with
its own DRAM model, measured 111 stalled cycles where the estimate gives 90
(``bench_rmw_stall_cycles``, ``make signoff`` at d7a620f). This is accepted,
and the throughput figure is measured without tag-update misses in flight.

A read that meets an RMW entry stalls the fabric side in the same way.
While it is parked, the partition accepts no read and no tag update, so
both wait for about one DRAM read.


Resets
======

A partition's readies are low while its ``rst_n`` is low and in the cycle
after, and in those cycles it raises neither ``ch_wr_valid``, ``ch_rd_valid``
nor ``fab_rsp_valid``. Its buffer contents are lost.

``rst_n`` alone
  Every partition's ``rst_n`` falls at the second rising edge of ``clk``
  after the port falls, and rises at the fourth edge after the port is
  released, the same cycle for all eight. The counters are cleared, a BIST
  session in progress stops, and ``STATUS.core_reset`` reads 1. The APB
  registers keep their values. The schedulers are reset with it.

``presetn`` alone
  The APB registers return to their reset values, so ``CTRL.compress_en``
  becomes 1 and the counter copies and ``BIST_RESULT`` read zero. Traffic in
  the partitions continues. ``STATUS.cmd_busy`` reads 1 until both sides of
  the handshake are clear again. ``STATUS.bist_busy`` is cleared. A session
  in progress runs on, and its result sets ``bist_done`` and
  ``IRQ.bist_done`` if it reaches the APB side after the handshake is armed
  again.

Both
  Each domain leaves reset on its own release, and commands are accepted
  again once both sides of the handshake read zero.
