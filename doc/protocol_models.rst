===============
Protocol models
===============

The pending buffer orders writes, reads, tag updates, RMW refills, copies and
drains, and its bank pipeline reads that state in one cycle and writes it
several cycles later. We check both in Murphi before the bank RTL is written,
with two models under ``model/``:

* ``tlc_messages.m`` takes one message at a time (fabric requests, channel
  commands and returns, refills, copies) and checks ownership, data, order
  and deadlock. A message that meets an entry in a state with no rule for it
  is an error.
* ``tlc_bank_pipe.m`` steps one bank and the response port cycle by cycle,
  with the CAM and youngest select, the merge register, the drain pick, the
  refill buffer, the write-beat registers, the bank port arbiter, the
  response arbiter and the ``fab_rd_ready`` throttle. It checks the fixed
  latencies, the response port, tags and data, and drain progress.

``make model`` builds each model with rumur, compiles the generated C with
``cc -O2 -mcx16`` and runs it with four threads. It fails when a model
reports an error or deadlock, or runs past five minutes. It is not part of
CI. ``make -C model rules`` switches off, one at a time, each rule that a
counterexample showed to be needed, and fails unless every such run finds
its counterexample again.


Messages model
==============

One bank holds two entries, the smallest size at which a write meets a
second request for its line (a copy beside its draining source, an RMW entry
beside a write, a read miss beside a younger write). Two line addresses map
to that bank, and two fabric read ids may be outstanding.

========================  ===================================================================
Part                      Contents
========================  ===================================================================
fabric                    write beat 0 and beat 1 as separate messages, tag update, read
bank                      circular queue, entry states free, filling, complete, draining,
                          drained (copy source kept), RMW waiting, copying
channel                   write accept, read-miss accept, RMW read accept, RMW data return
DRAM                      one line per address, with a word error (tags kept) or header
                          error (tags zero) injected while the address is idle
reference                 the line each address holds in request order
========================  ===================================================================

A line is one data bit, one tag value for all four tags, and a poison kind.
Write data and tags are chosen freely, so a stale value differs from the
ordered one on some path. A request is ordered when it is accepted: a write
at its last beat, and a read or tag update at its own acceptance. The
scheduler keeps the order of accepted commands to one address, so a channel
read takes its data when it is accepted. Fields of idle entries, reads and
refills are undefined.

Properties:

* Every read returns the data of the youngest write ordered before it and
  the tags of the latest tag update ordered before it, with poison as in
  settled case 5 (a POISON line reads with tags zero).
* Once an address has no entry and no outstanding read, DRAM holds its
  ordered line.
* Refill data lands only in an entry waiting for it, a waiting read's entry
  is still its own line when the read is answered, there is at most one RMW
  entry per address, and the refill slots in use equal the RMW reads issued.
* No channel write is accepted while a read miss of the same line waits for
  ``ch_rd_ready``, and an RMW read is accepted only after every older write
  of its line.
* From every reachable state the bank, the reads and the half-written line
  can all empty (rumur liveness), and no state is stuck.

The model leaves out:

* a third entry and the second bank. With three entries the run did not
  finish in five minutes (more than 240 million states in 30 minutes).
  Cases that need three live entries of one bank, such as two copies in a
  row, are not covered.
* the channel command queue. Commands execute at acceptance, which is
  equivalent under the same-address order of the scheduler but does not
  exercise lines returning out of order across addresses.
* refill-slot pressure, since two entries never need more than the two slots.
* reset, BIST mode and the line's four data words and four tag pairs. A tag
  update that met a half-received line would need the tag pairs, and the
  model reports it as an unexpected message instead.


Bank pipeline model
===================

The model is bank 0 of one partition. Reads and tag updates go to one line X
of that bank or to a line that was never written, and write lines go to X or
to bank 1, which takes no bank 0 port cycle but still half-accepts a line.
Bank 0 holds two entries.

========================  ===================================================================
Table or register         Behaviour in the model
========================  ===================================================================
address CAM               match at T+1 on the registered request, youngest entry nearest
                          the tail, the entry allocated by a beat 0 in cycle T masked
merge register            loaded at U+1, tag word written at U+4, one per bank, taken by a
                          hit at its own match (T+1) together with an update matched in
                          that cycle
drain pick                head entry only, both words written, no merge in flight, decided
                          from the same state as the tag-update match
write-beat registers      input register and one-beat register, ``fab_wr_ready`` low when
                          both are full, a waiting beat forwarded to a hit that reads its
                          word
drained entries           leave the CAM when the drain's last word is read, free when no
                          hit still reads them
refill buffer             a returning RMW line needs two port writes, at most two lines per
                          drain
bank port                 read hits, then refills, then write beats, then the drain
response port             earliest deadline first, a hit due by T+6 and a channel line by
                          R+7
``fab_rd_ready``          one read in two cycles, low while a line is half accepted, while
                          a response is late, while a hit and a channel line are both
                          waiting, in the cycle after a channel beat 0 when a hit or late
                          response is in flight, and while the drain, a refill or a write
                          beat is starved
``fab_tu_ready``          low while a line is half accepted and while the merge register
                          is busy
========================  ===================================================================

Channel lines return a fixed round trip after the read is issued. We run
round trips of 3 and 4 cycles, scaled down from the real value but of both
parities, and a starvation limit of 4 cycles in place of 16. Read misses
take the line's DRAM tags when they are issued.

Properties:

* A hit's beat 0 is at the port by T+6 and a channel line's by R+7, and the
  port never carries two responses in one cycle.
* A hit reads each SRAM word from the line version it matched, and returns
  the tags of the latest tag update ordered before it.
* Once line X has no entry and no tag update in flight, DRAM holds its
  ordered tags.
* The drain never loses the bank port in 16 cycles in a row (drain
  progress). With the starvation limit scaled to 4, no run reaches that
  bound.
* ``fab_rd_ready`` is never low in two cycles in a row for no listed reason
  (no read accepted in the cycle before, no hit or late response in flight,
  no starvation hold, and no half-accepted line beyond its shortest window),
  which is the read rate of one in two cycles needed for the throughput.

The model leaves out:

* copies and RMW entries. A tag update that would start either is cut from
  the run (a rumur assumption), and refills arrive as free port traffic. The
  messages model covers their order.
* reads that wait on an RMW entry, whose latency is outside the bound.
* the tag macro port. Tag words are read and written at the cycles above
  without arbitration.
* the channel's own ready signals (``ch_wr_ready`` and ``ch_rd_ready`` are
  high) and bank 1's port.
* data values. Tags stand in for line contents, with every write and tag
  update choosing a value that differs from the line's current one.

The variant with misses allows two reads outstanding, because three made the
run exceed five minutes. With two, hits can take at most two port cycles in
three, so the starvation rules are checked in a third variant, with three
reads outstanding and no misses.

The plan has since chosen some fixes other than those checked here. It
forwards no merge (one tag update at a time, reads held until it is
written), ranks write beats ahead of refills with reads held while a beat
waits, orders the tag macro port, and admits a read against a seven-cycle
port schedule instead of the hold after a channel beat 0. The pipeline model
does not yet contain these rules, and must be brought up to them before the
bank RTL is signed off.


Decisions
=========

Writing the models forced the following choices, which the bank RTL must
follow.

* A bank drains from its head only, and the drain picks the older of the two
  bank heads. A head that is filling, waiting for a refill, being copied or
  held by a read miss holds its bank's drain.
* A tag update that hits an entry whose copy is still running merges into
  the copy's tag word. That word is written when the copy entry is
  allocated, and the copy moves only data.
* A read waiting on an RMW entry keeps that entry out of drain selection
  until the read is answered.
* A tag update that needs a new entry (a miss, or a hit on a draining entry)
  waits in the fabric input while its bank is full. One that merges needs no
  entry.
* A copy source frees when both its channel write has been accepted and the
  copy has finished.
* Poison in the bank has one kind. A refill of any poisoned line, whether
  the word error kept its tags or the header error cleared them, becomes a
  POISON entry with tags zero.
* A read or tag update registered in cycle T+1 masks, in its CAM match, the
  entry allocated by a write beat 0 accepted in cycle T.
* A tag update that meets the entry the drain picks in the same cycle is a
  hit on a draining entry, so it starts a copy.
* Once the drain has sent an entry to the channel, the entry leaves the CAM,
  and new reads of its line miss. Without this, reads of the line every
  third cycle kept the drained entry pinned (next item) and the head never
  freed.
* A drained entry frees only when no hit between its match and its last
  SRAM read refers to it.
* The starvation hold counts every cycle in which the drain, a refill or a
  held write beat wanted the bank port and lost it to any higher user, and
  is released only when none of them is waiting. Releasing it at the first
  grant below the hits let the drain keep losing to write beats.


Counterexamples
===============

Each counterexample is a directed test of the partition testbench. M1 and
P1 to P4 are faults of the plan as written. M2 to M4, P5 and P6 show that a
rule of the plan or of the settled cases is needed: with that rule switched
off, the model finds the case again. P4 was found while a drained entry
still stayed in the CAM. Once it leaves the CAM, a hit can match it only
before the drain's last word read, and hits outrank the drain, so the rule
is no longer needed in the model, though the RTL keeps it. P7 was reasoned
and not found, because the model bounds the drain's waiting but not that of
a held write beat. ``make -C model rules`` leaves the trace
of each one in its log under ``build/model/rules``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Case
     - Rule checked
     - Test
   * - M1
     - A read waits on an RMW entry for X. A later tag update of X replaces
       the pending tags, and the read is answered after the refill with the
       tags of the update that followed it.
     - The waiting read keeps the pending tags it matched (zero if the
       refill is poisoned).
     - Tag update of X (miss), read of X, second tag update of X, refill
       held back by ``ch_rd_ready``; the response carries the first tags.
   * - M2
     - With the readies high between write beats, a tag update of X meets
       X's entry while it is still filling, a state with no rule.
     - Settled case 2.
     - A tag update and a read in the cycle after each write beat.
   * - M3
     - Without the drain hold, a line of X reaches the channel ahead of an
       older read miss of X still waiting for ``ch_rd_ready``.
     - The drain holds an entry matching an unaccepted read miss.
     - Read miss of X under ``ch_rd_ready`` low, then a write or RMW of X.
   * - M4
     - A tag update of a line with an uncorrectable word refills a clean
       entry, and later reads return the corrupt data unpoisoned.
     - Settled case 5.
     - Tag update of a line with a word error and of one with a header
       error, then reads.
   * - P1
     - A merge forwarded at T+4 gives a hit the tags of an update accepted
       at T+1 or T+2, after the read, and misses updates accepted at T-2 or
       T-1, which wrote the tag word after the hit read it at T+2.
     - The hit takes the merge register, or an update matched in the same
       cycle, at its own match (T+1) and keeps those tags.
     - Read of X at T with a tag update of X at each of T-3 to T+2.
   * - P2
     - Two tag updates to one bank two cycles apart need two merge
       registers.
     - ``fab_tu_ready`` is low while the merge register is busy.
     - Tag updates of one line in consecutive and alternate cycles, each
       followed by a read.
   * - P3
     - A hit accepted right after a write line reads an SRAM word whose
       write beat still waits in the write-beat registers behind a refill.
     - The hit takes the word from the write-beat registers.
     - Write of X with a refill in the same cycles, then a read of X in the
       cycle after the last beat.
   * - P4
     - A hit matches an entry that the drain finishes in the same cycle.
       The entry frees and the hit reads a freed entry at T+2.
     - A drained entry frees only when no hit still reads it.
     - Reads of X in each cycle around the drain's last word read of X,
       with a write waiting for the freed entry.
   * - P5
     - With the hold after every channel beat 0, ``fab_rd_ready`` is low in
       the cycle a line is half accepted and in the next, after a beat 0,
       with no hit in flight.
     - Settled case 3.
     - The throughput workload with round trips of both parities.
   * - P6
     - Without the starvation hold, polling hits every second cycle keep
       the drain off the bank port.
     - Settled case 1.
     - Polling reads of a line in a full bank, with a write of that line
       waiting.
   * - P7
     - A held write beat loses the bank port to the same polling hits, and
       settled case 1 names only the drain and refills.
     - The held write beat counts for the starvation hold.
     - A write to the polled bank; it must complete within the starvation
       limit and two accesses.


Runs
====

``make model`` on the project machine, four verifier threads, rumur 2025.02.02
(the Debian package), with the machine shared by other jobs:

==========  ===============================================  =========  ===========  =====
Run         Size                                             States     Rules fired  Time
==========  ===============================================  =========  ===========  =====
messages    2 entries, 2 lines, 2 read ids, 2 refill slots   3,065,128  18,228,288   114 s
pipe_rt3    2 entries, 2 reads outstanding, round trip 3     5,054,097  58,394,106   147 s
pipe_rt4    as pipe_rt3, round trip 4                        6,100,101  67,689,308   170 s
pipe_hits   2 entries, 3 reads outstanding, no misses        2,005,876  23,949,182   74 s
==========  ===============================================  =========  ===========  =====

No run reports an error, a deadlock or a failed liveness property. The
messages time includes the liveness proof, which takes about half of it.
A second run on the loaded machine took 122 s, 138 s and 70 s for messages,
pipe_rt3 and pipe_hits, with the same state counts.

Earlier sizes that we cut down:

* messages with three entries and a two-deep channel queue passed 240
  million states in 30 minutes without finishing.
* pipe with three reads outstanding and read misses passed 6.8 million
  states in four minutes without finishing.

``make -C model rules`` switches off each rule in turn and expects a
counterexample:

===========  ========================  =================================
Run          Rule switched off         Result
===========  ========================  =================================
messages     ``HALF_WRITE_HOLD``        M2 found
messages     ``DRAIN_HOLDS_MISS``       M3 found
messages     ``REFILL_KEEPS_POISON``    M4 found
messages     ``READ_KEEPS_RMW_TAGS``    M1 found
pipe_rt3     ``HOLD_ONLY_IN_FLIGHT``    P5 found
pipe_rt3     ``MERGE_AT_MATCH``         P1 found
pipe_rt3     ``TU_WAITS_FOR_MERGE``     P2 found
pipe_rt3     ``HIT_FORWARDS_BEATS``     P3 found
pipe_hits    ``STARVE_HOLD``            P6 found
pipe_rt3     ``FREE_AFTER_HITS``        none, full run (P4 above)
pipe_hits    ``STARVE_COVERS_WRITES``   none, no bound on write beats
===========  ========================  =================================
