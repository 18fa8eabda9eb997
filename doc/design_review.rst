=============
Design review
=============

The plan was reviewed against the requirements before design work began,
and a second review later worked six more cases through it. A third review
worked the move of the top's ``clk`` pin from the west edge to the south
edge through the changed plan (cases 20 to 25). Cases 26 to 30 are those
of the power and area recovery of release 1.2. Every case below held for
the plan as it then stood, and the plan now carries the fix.
Runs of the partition testbench are named ``tlc_chan_tb test=...`` and those
of the cluster testbench ``tlc_cluster_tb test=...``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A read hit accepted one cycle after a channel line's beat 0 found the
       response port held by that line and left at T+7. Back-to-back channel
       lines could hold a hit until T+36.
     - serious
     - Channel beat 0 leaves at R+5. The port schedule places a hit ahead of
       a channel line, and ``fab_rd_ready`` admits a read only when the
       schedule has room for its hit.
     - ``tlc_chan_tb test=latency``, latency assertions in every run, the
       protocol models (make model)
   * - 2
     - A read of a line whose write had only beat 0 accepted waited for beat
       1 without bound. A read after a tag update on a draining line waited
       for a DRAM read.
     - serious
     - The readies stay low while a write is half accepted. A tag update on
       a draining entry copies the line inside the bank. A read that meets an
       RMW entry is parked and is outside the hit bound, as the Interface
       document states.
     - ``tlc_chan_tb test=ordering``, ``tlc_chan_tb test=latency``
   * - 3
     - March C- over 64 addresses wrapped onto the 32-word tag macros at
       address 32, so all 16 tag macros failed on a good die.
     - serious
     - While address bit 5 is 1, the collar disables the tag macros and
       masks their compare.
     - ``tlc_chan_tb test=bist``, ``tlc_cluster_tb test=bist_pass``,
       ``tlc_cluster_tb test=bist_fault``
   * - 4
     - A read hit in the cycle after a tag-update merge read the old tags,
       and an update matched in the cycle its entry was picked for draining
       was lost.
     - serious
     - Reads are held off until a tag update is written, and the drain skips
       an entry while its merge is in flight.
     - the protocol models (make model), ``tlc_chan_tb test=ordering``
   * - 5
     - RMW data that returned while read hits held the bank's data macro had
       no macro slot and no storage.
     - serious
     - A two-line refill buffer, with an RMW read issued only against a
       reserved slot. Refills rank after write beats, since ahead of them a
       refill could delay a line's last beat past a following hit's read.
     - ``tlc_chan_tb test=ordering``, ``tlc_chan_tb test=stalls``
   * - 6
     - A core reset with an RMW read outstanding let the old data return into
       a reused entry with the same id and drain to another address with
       valid check bits.
     - serious
     - The schedulers share the ``rst_n`` domain, as an interface
       assumption, and the partition drops refill data for an entry that is
       not waiting for it.
     - ``tlc_chan_tb test=reset``, ``tlc_cluster_tb test=reset_core``
   * - 7
     - A core reset alone replayed the last APB command after the release,
       and an APB reset alone invented one.
     - serious
     - Each reset is passed to the other domain, which blocks execution and
       clears both flags (see 17). An access caught by a core reset
       completes with ``apb_pslverr``.
     - ``tlc_cluster_tb test=reset_core``, ``tlc_cluster_tb test=reset_apb``
   * - 8
     - At about 2.8 W/mm\ :sup:`2` the top drops about 2.1% to 2.4%, above
       its planned 2.0%, while a partition drops about 0.35% of its 1.0%.
     - serious
     - The 3% is shared as 0.6% in a partition and 2.4% in the top. The
       chip has given no bump map, so the top's check feeds its grid at the
       M9 supply pins (1.11% and 1.08% on top-08).
     - the sign-off drop check
   * - 9
     - Raising ``mbist_mode`` with writes pending switched the macros to the
       collar, and the drain sent stale data to DRAM with fresh check bits.
     - minor
     - ``mbist_mode`` changes only under ``rst_n``. In BIST mode the
       partition stops its readies and drain, and a start is refused unless
       every partition is idle.
     - ``tlc_cluster_tb test=bist_pass``, ``tlc_chan_tb test=bist``
   * - 10
     - An RMW entry at a bank's head holds the drain for a DRAM read of about
       150 cycles, so alternating writes stop for about 58 cycles.
     - minor
     - None. The stall is rare and bounded by the DRAM read. It is stated in
       the Interface document, and throughput is measured without tag-update
       misses in flight.
     - ``tlc_chan_tb test=workload``, ``tlc_chan_tb test=rmw_stall``
   * - 11
     - A read miss waiting for ``ch_rd_ready`` was overtaken by a younger
       write to the same line, and returned the newer data.
     - minor
     - The drain holds every entry whose address matches a read miss not yet
       accepted by the channel.
     - ``tlc_chan_tb test=ordering``, ``tlc_chan_tb test=protocol``
   * - 12
     - Scan flops alone take about 2,400 um\ :sup:`2`, so the first outline
       of 158 by 79 um would sit at 62% to 67%. The longest BIST path is
       about 1.5 mm, not 1.2.
     - minor
     - The first estimate became 170 by 85 um, and the outline is now set
       from placement (a 187.92 by 93.96 um core on chan-11). Cells are counted as
       placed with the top's port buffers apart, and the relays and trunk are
       planned for the whole row.
     - placement runs in runs/, the floorplan check in CI
   * - 13
     - Bank 1's macros, mirrored as first drawn, turned their pin edge onto
       the east core boundary.
     - minor
     - Bank 0's macros are in MY and bank 1's in R0.
     - the floorplan check in CI
   * - 14
     - With bank 0 full, reads polling a flag in it hit every two cycles and
       took the data macro's port every cycle. The drain never ran, the
       write that changes the flag never entered, and the polling never
       ended.
     - serious
     - After 16 cycles in which the drain or refill lost the port,
       ``fab_rd_ready`` stays low until it has made its accesses.
     - ``tlc_chan_tb test=latency``, the protocol models (make model)
   * - 15
     - A tag update accepted with a write's beat 0 matched a filling entry,
       which no rule covered, and beat 1 could overwrite two of its tags. A
       read accepted then waited for beat 1 past its bound.
     - serious
     - A read accepted with beat 0 is ordered before the write, a tag update
       is never accepted with a write beat, and ``fab_rd_ready`` and
       ``fab_tu_ready`` stay low until beat 1.
     - ``tlc_chan_tb test=ordering``, ``tlc_chan_tb test=latency``,
       ``tlc_chan_tb test=protocol``
   * - 16
     - With writes streaming and an odd channel round trip, the hold for a
       half-accepted write and the hold after each channel beat 0 fell on
       alternate cycles and halved read throughput.
     - serious
     - The fixed hold after a channel beat 0 is replaced by a check of the
       port schedule, so a stream of misses is accepted every second cycle
       for any round trip.
     - ``tlc_chan_tb test=workload``, ``tlc_chan_tb test=workload_even``,
       the protocol models (make model)
   * - 17
     - The realignment of 7, applied while ``presetn`` is held, sent a toggle
       round the handshake again and again, and the core ran the command for
       as long as the reset lasted.
     - serious
     - Execution is blocked before the flags are cleared, and commands are
       accepted again only when both sides read zero.
     - ``tlc_cluster_tb test=reset_apb``
   * - 18
     - A tag update that missed on a line with an uncorrectable header
       refilled the entry with new tags and fresh check bits, so the lost
       line read back as good with valid tags.
     - serious
     - The refill keeps the decoder's poison, and the entry drains as POISON
       with zero tags. POISON lines return zero tags from the buffer and from
       DRAM alike.
     - ``tlc_chan_tb test=ordering``, ``tlc_chan_tb test=protocol``
   * - 19
     - The plan gave a tag update on a draining entry both an RMW entry and a
       copy, and with either a read that followed returned at T+8 or later.
     - serious
     - The RMW rule for draining entries is gone. A refill slot makes the
       copy while the source stays allocated, and reads are held off until
       the update is done, so no accepted read meets an unfinished copy.
     - ``tlc_chan_tb test=latency``, ``tlc_chan_tb test=ordering``, the
       protocol models (make model)
   * - 20
     - The schedulers abut the south edge, and the channel ports fill it under
       every partition. The moved ``clk`` pin stands in the 12 um gap under
       the channel between partitions 3 and 4, so the chip's clock can reach
       it only between the schedulers of channels 3 and 4. The plan named no
       such route and no pin layer.
     - serious
     - The plan and the integration notes state the pin's layer (M5) and
       position, and that the schedulers of channels 3 and 4 must leave that
       gap to the chip's clock route. The west entry stays available as a
       flow setting (``clock_entry``) should the chip not give the gap.
     - not covered by a check of the block. The generated pin order gives
       the pin's position.
   * - 21
     - The gain claimed for the move did not follow from the plan. The
       trunk above the root is common to both ends of a register path, so
       its derates cancel there, and only port paths, whose budgets count
       from the mean arrival, gain, by about 13 to 25 ps.
     - moderate
     - The gain was measured rather than estimated. With the same partition
       and flow, the west entry missed setup by 30.7 ps and hold by 2.7 ps
       in flat timing and placed 56,445 top cells, against +4.2 ps, +11.3 ps
       and 43,762 cells with the south entry (top-07w and top-07a). The
       derate cost on the worst input port path fell from 112 to 87 ps at
       the slow corner.
     - ``make flat-timing``, runs/top-07.rst
   * - 22
     - The plan did not say where the top's own registers branch off the tree
       or what bounds their skew against the partitions' registers.
     - moderate
     - The plan states the second branch beside each tap, balanced by delay
       cells to the partitions' mean register arrival at the slow corner.
     - flat timing in every mode, sign-off clocks check
   * - 23
     - The pin's position was given relative to an undefined x0.
     - minor
     - The plan gives x = 6.048 + 4(W + 11.988) - 5.994 on M5.
     - the generated pin order (doc/pins)
   * - 24
     - Tap 0 was said to rise in the channel west of partition 0, which has
       none.
     - minor
     - The plan states that tap 0 stands in the middle of the 6 um margin, as
       the flow places it.
     - sign-off routing and DRC of the top
   * - 25
     - The plan did not say whether the port budgets count from the built
       tree or from a fixed latency, which moved by about 200 ps.
     - minor
     - The plan states that the budgets count from the propagated tree's mean
       arrival at each corner, and the hand-off views and integration notes
       carry the new latency.
     - sign-off port checks, the integration notes
   * - 26
     - A register with a reset that moves behind a clock gate is cleared
       only when its gate opens. A core reset alone, in mid-traffic, would
       leave a bank's entry states as they were.
     - serious
     - The gate of a register with a reset opens on ``enable | !rst_n`` (the
       bank's entry states). With the reset term taken out, the reset test
       fails, and the partition's sign-off plants that fault
       (``tests/faults/state_gate_without_reset.patch``).
     - ``tlc_chan_tb test=reset``, sign-off faults check, ``make reset-x``
   * - 27
     - Clock gates whose test enable is ``test_mode`` stay open in capture as
       well as in shift, so their enable logic is never observed by scan test.
     - moderate
     - Every gate takes its test enable from ``scan_en``. The stitch stage
       and ``make check-gates`` on the final netlist check it, and the
       Test document says so.
     - ``make check-gates`` (seen failing with one gate on ``test_mode``),
       the stitch stage
   * - 28
     - The top's registers were balanced at the slow corner alone, and to all
       of a partition's registers. At the fast corner they came 12 ps early
       against the port registers, which the port budgets are timed against.
     - moderate
     - Each own root is balanced to its partition's port registers at both
       corners with a mix of two delay cells, and the partition's layout
       writes the port registers' latency for each corner.
     - ``make targets`` (balance at SS and FF, seen failing on an arrival
       file with the fast corner 16 ps off)
   * - 29
     - A power target judged against a breakdown that leaves part of the
       total out, such as the SRAM power that the limits add, would pass
       with power missing.
     - moderate
     - The power breakdown fails unless its rows add up to sign-off's total,
       macro, clock, sequential and combinational figures within 0.1%.
     - ``scripts/power_breakdown.py`` (seen failing on a table with a row
       dropped or raised)
   * - 30
     - ECO e1's patch applied to an ``rtl/`` that already holds the fix would
       add the register twice or fail to apply.
     - minor
     - The fix is in ``rtl/``, and the ECO's patch, script, configuration and
       record are gone from the tree. Releases 1.0 and 1.1 are rebuilt from
       their commits.
     - CI and ``make signoff`` on the release 1.2 tree, the erratum's
       directed bench (``make directed``)
   * - 31
     - Hold on a path into a partition repaired at both levels, against two
       budgets: the partition against a 0 ps minimum input delay, the top
       again for its clock offset, derates and port wire. The top's hold
       cells on a handshake pin also delay every deep branch behind it (flat
       timing missed by 7.4 ps on ``ch3_rd_ready`` on the first 1.2 layouts).
     - moderate
     - Each input path is repaired at one level. The partition repairs its
       fabric and channel inputs against -51 ps, what the top delivers at
       worst plus the difference of the two levels' hold margins. Paths into
       the registers that ``fab_wr_valid``, ``fab_wr_last``, ``ch_wr_ready``
       and ``ch_rd_ready`` reach are left to the top, which repairs them
       against the views' hold arcs, because padding them in the partition
       lands on those inputs' deep branches.
     - ``make targets`` (hold buffers at each level), ``make flat-timing``
       (hold and setup across the partitions' edges), cluster sign-off
