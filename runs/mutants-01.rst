mutants-01: surviving mutants
=============================

The sign-off mutants check of commit 6654ea2 (partition) and 2b7aec8 (cluster) left three
survivors in the partition draw and four in the cluster draw, and the README listed one more
from an earlier cluster draw. The RTL of 486341d is unchanged. Each survivor was taken from
the check's own mutant list (``mutants/mutants.csv`` of those runs), which gives the line, the
operator and the net that the mutant changes.

How the survivors are made
--------------------------

==========  =========================  ================================================================
Draw, no.   Place                      Change
==========  =========================  ================================================================
chan 10     ``tlc_chan.sv:358``        ``park_bank == 1'(b)`` stuck at 0 for bank 0, so bank 0 never
                                       sees the parked read
chan 93     ``tlc_fab_in.sv:192``      ``beat1_entry[li_bank] == li_entry`` stuck at 1 in
                                       ``data_written``
chan 98     ``tlc_rmw.sv:214``         ``phase[s] == COPY`` stuck at 1 in the enable of ``read_done``
                                       alone (``tag_read`` keeps the COPY term)
cluster 12  ``tlc_reducer.sv:86``      register ``code_valid`` of ``u_chan7`` stuck at 1 at its output
cluster 22  ``tlc_reset_sync.sv:24``   input A of ``u_rst_apb.u_mode_n`` stuck at 0
cluster 28  ``tlc_read_path.sv:330``   ``res_bank`` of ``u_chan4`` stuck at 1 in ``hit_first &&
                                       res_bank``, bit 1 of ``hit_tag_req`` alone
cluster 95  ``tlc_decoder.sv:178``     ``fix_valid`` of ``u_chan2`` stuck at 1 as the load enable of
                                       ``out_data`` alone
earlier     ``tlc_mbist.sv:117``       ``element_q == 3'd0`` stuck at 0 in ``cmd_write``, so element 0
                                       sends clears instead of writes
==========  =========================  ================================================================

Proofs
------

``scripts/mutant_proofs.sh tests/mutant_proofs.tsv DIR`` runs every row of the list through
``tools/mutant_equiv.sh``. A row names the module that bounds the proof, the lines to edit and
the expected verdict. The mutated copy is written under DIR, never into ``rtl/``, and the edit
must match its line exactly once. Each equivalent row has a partner row whose mutation does
change an output, and the driver passes only when that partner ends DIFFERENT, so every engine
is seen to fail on a bad input in the same run. A proof that ends without an answer fails the row.

The equivalence checker proves a mutant one way with each design as the golden, registers free
and no reset. Where it reports no relation between the registers, the two references are
joined in a miter and proved by property-directed reachability (``pdr`` rows). That proof
starts from zeros, as the sign-off's own proofs do, and leaves every input free, the reset and
the handshakes among them, so it needs no interface rule.

- Reset bypass (cluster 22). With ``test_mode`` low the mutant is the design. With it high the
  mutant ORs ``rst_in_n`` with ``stage_q[1]``, and the synchronizer's flops clear as soon as
  ``rst_in_n`` falls, so the output still follows the port. The checker proved
  ``tlc_reset_sync`` equivalent both ways, and the partner row (input stuck at 1) ends
  DIFFERENT.
- Reducer ``code_valid`` (cluster 12). ``li_valid`` and ``code_valid`` are set by the same
  beat, and ``li_has_code`` takes over a cycle later, so ``li_req`` never waits on the pulse.
  ``li_code`` follows ``code`` in both designs whenever ``li_has_code`` is set. The checker
  found no relation between the registers (exit 2), and the property proof of ``tlc_fab_in``
  with both readers of ``code_valid`` tied high passed in 242 s. The partner row (readers tied
  low in ``li_req``) ends DIFFERENT.
- RMW ``read_done`` (chan 98). ``read_done`` is read only in COPY, and a slot enters COPY only
  through a reservation, which clears it, so its steps in WAIT and WRITE are never seen. The
  property proof of ``tlc_rmw`` passed in 545 s, near the 600 s budget of that run, so the
  script's default budget is now 900 s. The partner row leaves COPY after one word.

Tests
-----

The March mutant of the earlier draw is caught by the present cluster bench. A copy of the RTL
with ``(element_q == 3'd0)`` replaced by ``1'b0`` in ``cmd_write`` was simulated by a direct
build of ``tb/tlc_cluster_tb.sv``. ``test=bist_pass`` fails (STATUS 4, BIST failed on fault-free
SRAMs), and so do ``test=bist_fault`` and ``test=bist_cells``, whose BIST_RESULT then reads
``80001000``. The two-cell fault of ``test=bist_cells`` is not needed for it, since element 1
reads a background that element 0 never wrote.

Summary
-------

==========  ================================  =====================================  ==========
Mutant      Verdict                           Test or proof                          Run
==========  ================================  =====================================  ==========
chan 10     timing only, open                 none (drain pick one cycle early)      direct
chan 93     equivalent under the fabric       ``fab_in_beat1_any_entry``, pdr        list run
            write rule (fabric input, banks)
chan 98     equivalent (two-way miter)        ``rmw_read_done_any_phase``, pdr       long run
cluster 12  equivalent (two-way miter)        ``reducer_code_valid_high``, pdr       long run
cluster 22  equivalent (``tlc_reset_sync``)   ``reset_sync_mode_n_low``, checker     list run
cluster 28  timing only, open                 none (bank 1 tag port one cycle late)  direct
cluster 95  equivalent (decoder, valid data)  ``decoder_out_data_any_cycle``, pdr,   list run
            and a written step for readers    and the readers' enables
earlier     caught                            ``test=bist_pass``, ``bist_fault``,    direct
                                              ``bist_cells``                         simulation
==========  ================================  =====================================  ==========

The list run is ``scripts/mutant_proofs.sh tests/mutant_proofs.tsv build/hM_work/proofs`` on
the RTL of 486341d. The proofs do not enter the sign-off's draw, whose figures stay as they
were. On the partition, ``signoff run signoff/tlc_chan.toml --only mutants`` caught 29 of 30
and 18 of 20 with survivors 10, 93 and 98 (``build/hM_chan_mut``), and ``--only
bench,coverage,mutants`` passed all three checks, with 12 of 12 runs, 99.358% of lines and
99.034% of branches, and the same mutant figures (``build/hM_chan_all``). No bench file was
changed, so the cluster's figures of 2b7aec8 (27 of 30 and 19 of 20) stand. Its sign-off runs
were started but stopped unfinished for lack of time, and were not repeated.

Second pass on the open four
----------------------------

We made our own copy of each mutant in ``build/hN_work``. The partition mutants are edits of
``tlc_chan.sv`` and ``tlc_fab_in.sv``. The cluster mutants sit in one partition only, so the
partition bench was run on a copy of the partition with the edit, which is that partition's
RTL, and the channel write and response ports were logged against the unmutated RTL. A whole
cluster mutants run was not made, because it takes far longer than the time we had at three
threads. No bench file was changed in the end, so the sign-off figures above stand.

Chan 10. Keeping a parked read's entry out of drain selection matters only while the entry is
COMPLETE and the replay is held off, and the replay cannot be held off. From a read's
acceptance in cycle T until its replay no read is accepted: its own lookup hit lowers
``schedule_ok`` at T+1, ``park_new`` holds ``read_path_ok`` low at T+2 and ``park_valid``
from T+3, and no tag update is taken while a read is parked. So ``res_read`` stays low. A
late channel line needs a hit placed in the cycle before, and that hit, or a line arriving
against it, lowers ``schedule_ok`` in the cycle before the read could be accepted. With the
two beats of a line in consecutive cycles, channel lines alone are never late, so
``inject_ok`` is high when the refill completes and ``inject`` fires in the first cycle the
entry reads COMPLETE. The only change is that bank 0's drain may pick the entry in that same
cycle, one cycle earlier than the design. The mutant is therefore not equivalent, and the
Interface document fixes no drain timing that a port check could hold it to.

- ``test=ordering`` passes on the mutated copy. Its channel write log first differs at line
  ``000040010``, whose beats are taken at cycles 161 and 162 on the RTL and 158 and 161 on
  the mutant (the bench's write ready is random, so later beats move further).
- A sweep was tried in ``test=ordering``: a hit three cycles before a read parked on a bank 0
  RMW entry, then a run of five channel lines and the refill. It passed on both designs, and a
  trace showed ``inject`` in the first COMPLETE cycle each time, with the mutant's pick in the
  same cycle. It was removed, since it catches nothing.

Chan 93. Before the line's own beat 1 is written, no other beat 1 can be written in
``li_bank``, because each bank writes the beats in order and a waiting beat holds the
readies low. The mutant is equivalent only under the fabric write rule of the Interface
document (beat 1 follows its beat 0 and carries its address). With beat 1 sent to the other
bank, the line's bank sees a younger line's beat 1 and the mutant completes the wrong line
info, so a proof from free inputs must end DIFFERENT. A proof over ``tlc_fab_in`` and both
banks with that rule as a constraint was not run.

Cluster 28. A bank 0 hit also takes bank 1's tag port for one cycle, so line info, a tag
update, a refill's tag write or the drain's pick in bank 1 waits one cycle. Every reader of
``t_rd[1]`` waits for its own grant, and the read-hit bound is untouched, because the hit
pipeline keeps its own bank's port first. All 12 partition runs pass on the mutated read
path. The channel write log of ``test=stalls +seed=1`` first differs at cycle 226 (line
``000070013``, bank 1), and ``test=ordering``, ``latency`` and ``workload`` show no
difference. The Interface document bounds neither line info nor the drain, so no port check
can catch it, and it is not equivalent.

Cluster 95. A reset that meets a beat in the syndrome stage loads the correction stage without
``fix_valid``, and the mutant then reloads ``out_data`` from it while ``out_valid`` is low.
The proof row ``decoder_out_data_any_cycle`` edits the decoder to load ``out_data`` every
cycle and every other output under ``fix_valid`` as before. Its top,
``tests/mutant_tops/tlc_dec_valid_data.sv``, shows ``out_data`` only while ``out_valid`` is
high, as its readers take it, and the property proof passed in 118 s. The partner row, which
loads the output stage from the syndrome stage, ends DIFFERENT. The readers then need no more
than that:

- the refill slots take ``dec_data`` only under ``rx_hit``, which includes ``dec_valid``
- the read path's delay registers are clocked through a gate enabled by ``dec_valid``
- the response register takes ``dec_data`` only in an ``SRC_DEC`` slot, which a line's beat 0
  at ``ch_rx`` places four and five cycles on, when both beats leave the decoder, because the
  schedulers return the two beats in consecutive cycles (Interface assumptions), and a reset
  in between clears the slots

This last step is a written argument under that assumption, not a proof. A property proof of
the decoder, read path and refill slots together was stopped unfinished after 7 minutes, and
it ran on a wider edit (every output of the stage loaded each cycle), so it counts for
nothing. All 12 partition runs pass with the edit, and the response, error and channel write
logs of ``test=reset``, ``formats``, ``stalls +seed=1``, ``workload`` and ``ordering`` match
the RTL line for line.

The list run of the two new rows is ``scripts/mutant_proofs.sh`` on a list of those rows
(``build/hN_work/proofs``), 2 passed and 0 failed. The driver now also reads a top named in
``tests/mutant_tops`` with the RTL. The four older rows were not run again.

Still open
----------

- Chan 10 and cluster 28 change only the timing of the drain (and of line info in bank 1), for
  which the Interface document gives no bound. A port-level kill needs such a rule, or a check
  of the drain order against a cycle model, which the bench does not have.

Both directions
---------------

The miter of the property proofs was built so that a golden bit that is unknown ignores the
mutant's bit. Once undefined bits are tied to zero, as the proof needs, that test reads a
golden 0 as unknown, so the property failed only where the golden output was 1 and the
mutant's 0. A wrapper of the fabric input with the write rule taken out was then proved
equal to its mutant, which a simulation shows to differ (``line_done`` golden 0, mutant 1).
The miter now compares both ways (``tools/mutant_equiv.sh``, commit c31426a), and the whole
list was run again on the RTL of 486341d:
``scripts/mutant_proofs.sh tests/mutant_proofs.tsv DIR`` with ``RTL_FILES`` and ``LIB_FILES``
from the Makefile, 9 passed and 2 failed, in 45 minutes.

- The decoder row still proves (``Property proved``, 291 s), and every partner row ends
  DIFFERENT.
- The reducer's ``code_valid`` (cluster 12) and the RMW's ``read_done`` (chan 98) now end
  undecided at the 900 s budget, at frame 7 and frame 13. Their earlier proofs checked one
  direction only, so both mutants are open again, and both rows stay in the list as misses.
- Chan 93 is proved with ``tests/mutant_tops/tlc_fab_in_write_rule.sv`` as its top. It wires
  the fabric input to both banks as the partition does, drops a write beat of the wrong kind,
  and gives beat 1 the address and poison of its beat 0, which is the fabric write rule of the
  Interface document. A reset clears the filter's half-line flag, as it clears the fabric
  input's. The property proof passed in 9 s. The partner row (the same term stuck at 0) ends
  DIFFERENT, and the same edit on the fabric input alone ends DIFFERENT from reset in the
  equivalence checker, so the rule is what makes it equivalent. The top compares the readies
  and the line info (``li_req``, ``li_bank``, ``li_entry``, ``line_done``), the outputs through
  which line completion shows, and leaves the banks' room flags free, since with the 16-entry
  state tables in the loop the proof did not finish in 25 minutes.

Longer budget
-------------

The two undecided rows were run again, each alone, with a budget of 7,200 s
(``EQUIV_BUDGET=7200 scripts/mutant_proofs.sh LIST DIR`` with the row of each, on the RTL of
486341d, with the two-way miter of c31426a). Both proved:

====================================  =======================  ===========
Row                                   Verdict                  Time
====================================  =======================  ===========
``reducer_code_valid_high``           EQUIVALENT, pdr          1,573 s
``rmw_read_done_any_phase``           EQUIVALENT, pdr          2,202 s
====================================  =======================  ===========

Chan 98 and cluster 12 are therefore proved equivalent, and the script's default budget is now
3,600 s. Chan 10 and cluster 28 remain open.


Release 1.2
-----------

The clock gates of release 1.2 moved lines in the fabric input, the RMW unit and the decoder,
so the partition's record run numbers its mutants afresh. It left four survivors in the
partition draw. Three are the survivors of release 1.1 at their new lines, and one is new.

==========  =========================  ================================================================
Draw, no.   Place                      Change
==========  =========================  ================================================================
chan 9      ``tlc_chan.sv:358``        ``park_bank == 1'(b)`` stuck at 0 for bank 0 (chan 10 of 1.1)
chan 92     ``tlc_fab_in.sv:212``      ``beat1_entry[li_bank] == li_entry`` stuck at 1 in
                                       ``data_written`` (chan 93 of 1.1, line 192)
chan 97     ``tlc_rmw.sv:208``         ``phase[s] == COPY`` stuck at 1 in the enable of ``read_done``
                                       alone (chan 98 of 1.1, line 214)
chan 103    ``tlc_fab_in.sv:166``      ``fab_rd_ready`` stuck at 1 as the condition of the lookup
                                       stage's load, in the logic of ``look_id`` alone
==========  =========================  ================================================================

Proof list on the gated RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We moved every row of ``tests/mutant_proofs.tsv`` to the current lines and kept its edits.

- ``tlc_fab_in.sv`` lines 190, 192 and 216 are now 210, 212 and 248.
- ``tlc_rmw.sv`` lines 214, 217 and 224 are now 208, 211 and 218.
- ``tlc_decoder.sv`` lines 178 to 192 are now 189 to 203.
- ``tlc_reset_sync.sv`` did not change.

The decoder's top takes the new ``scan_en`` input, and the write-rule top ties it to 0 in
place of the old ``test_mode``. Each row still means what it meant in 1.1:

- ``code_valid`` still has two readers, ``li_req`` and the load of ``li_code``, and both stay
  on the ungated clock.
- ``read_done`` and ``tag_read`` stay on the ungated clock. Only the slot fields moved behind
  a gate of their own, which opens on the same reservation that loaded them before.
- The decoder's output stage did not change. Its hold registers are gated by their old load
  condition, and ``scan_en`` is a free input of the decoder's top.
- ``data_written`` did not change, but ``li_bank`` and ``li_entry`` now load through
  ``u_li_gate``. With ``scan_en`` high that gate opens on every cycle, so ``li_entry`` no
  longer holds the open line's entry. The chan 92 proof with ``scan_en`` free ended DIFFERENT
  at frame 9 in 0.33 s. The write-rule top now holds scan shift off, as the partition's
  equivalence proof does, and the proof passes. The free-input row also ends DIFFERENT with
  ``scan_en`` held at 0 (``MUTANT_CONSTANTS='scan_en: 0'``), so the write rule is still what
  makes the mutant equivalent.

The two long rows of 1.1 (1,573 and 2,202 s) now prove in minutes. To rule out gated registers
that never load in the miter, we edited the loads of ``li_entry`` and of the reducer's
``repeat_q``, both behind gates. Both edits end DIFFERENT.

Chan 103
~~~~~~~~

The mutant changes the load of ``look_id`` alone. ``look_id`` then also loads from
``fab_rd_id`` when the gate opens for a tag update, and ``look_addr`` and ``look_tags`` load as
before. Only the read path reads ``look_id``. It loads ``res_id`` in the lookup cycle of a
read, and a miss pushes it into the miss queue in the cycle after. No fabric ready is high in
the cycle after a read is accepted, so the gate stays shut between the two and both designs
hold the read's id. The mutant is equivalent, and no port can show it.

Row ``fab_in_read_id_any_port`` edits the fabric input so that ``look_id`` loads whenever the
gate opens, while ``look_addr`` and ``look_tags`` keep their conditions. Its top,
``tests/mutant_tops/tlc_fab_in_read_id.sv``, shows ``look_id`` only in those two cycles of a
read and holds scan shift off. The step from that top to the read path is a written argument,
as for cluster 95 in 1.1. The partner row never loads ``look_id`` and ends DIFFERENT.

The sign-off's own mutated netlist agrees. With ``+signoff_mutant=103`` it passes the
directed bench below in both runs, while mutants 12 and 105 fail it.

We first took the mutant to load the whole lookup stage from the read port, which the ports
do show. ``tests/directed/tag_update_address_tb.sv`` drives ``tlc_chan`` through these steps:

1. A read of a line never written, which leaves its address on the read bus.
2. A write of a second line, a tag update of it while the read bus still holds the first
   address, and a read of it.
3. A second tag update of the same line, now with the read bus on that line, and a read.

Each response must carry the written data, the latest tags and poison 0, by the rules for
requests that meet on one line. The bench's channel keeps the beats it is given and returns
them unchanged. The run ``buffer`` holds the channel writes off, so the line stays in the
buffer. The run ``drained`` lets the line reach DRAM before the first update, which the bench
checks, so the update takes the RMW path. ``make tag-update-address`` (or ``make
mutant-tests``) runs both on the RTL and on a copy of ``tlc_fab_in.sv`` in which a sed
replaces ``if (fab_rd_ready) begin`` by ``if (1'b1) begin``. The sed must change exactly one
line, and the target passes only when the RTL passes and the copy fails.

=======  ======  ======================================================================
Run      RTL     Whole-stage mutant
=======  ======  ======================================================================
buffer   PASS    FAIL, tags 0101 after the first update (1010 expected) and ``xxxx``
                 after the second (0110 expected)
drained  PASS    FAIL, the same two misses
=======  ======  ======================================================================

List run
~~~~~~~~

The list run of all 13 rows is ``scripts/mutant_proofs.sh tests/mutant_proofs.tsv
build/proofs/final``, with the Makefile's ``RTL_FILES`` and ``LIB_FILES`` and one thread, on
the RTL of 180372b. It passed 13 of 13 in 15 minutes 41 seconds.

======================================  =================================  ===========
Row                                     Verdict                            Time
======================================  =================================  ===========
``reset_sync_mode_n_low``               EQUIVALENT, checker
``reset_sync_mode_n_high``              DIFFERENT, checker
``reducer_code_valid_high``             EQUIVALENT, pdr                    35.77 s
``fab_in_code_valid_low``               DIFFERENT, pdr                     3.76 s
``rmw_read_done_any_phase``             EQUIVALENT, pdr                    502.25 s
``rmw_copy_after_one_word``             DIFFERENT, pdr                     84.11 s
``decoder_out_data_any_cycle``          EQUIVALENT, pdr                    181.10 s
``decoder_out_data_early``              DIFFERENT, pdr                     0.49 s
``fab_in_beat1_any_entry``              EQUIVALENT, pdr                    9.44 s
``fab_in_beat1_no_entry``               DIFFERENT, pdr                     0.36 s
``fab_in_beat1_any_entry_free_inputs``  DIFFERENT, checker
``fab_in_read_id_any_port``             EQUIVALENT, pdr                    44.11 s
``fab_in_read_id_never``                DIFFERENT, pdr                     1.46 s
======================================  =================================  ===========

Summary
~~~~~~~

==========  ================================  =====================================  ==========
Mutant      Verdict                           Test or proof                          Run
==========  ================================  =====================================  ==========
chan 9      timing only, open                 none (drain pick one cycle early)      1.1 note
chan 92     equivalent under the fabric       ``fab_in_beat1_any_entry``, pdr,       list run
            write rule, scan shift off        9.44 s
chan 97     equivalent (two-way miter)        ``rmw_read_done_any_phase``, pdr,      list run
                                              502.25 s
chan 103    equivalent (fabric input, read    ``fab_in_read_id_any_port``, pdr,      list run
            path's two reads of the id)       44.11 s
==========  ================================  =====================================  ==========

Still open
~~~~~~~~~~

- Chan 9 is chan 10 of 1.1, and its line and logic did not change. It moves only the drain's
  pick, for which the Interface document gives no bound.
- The proofs do not enter the sign-off's draw, so its figures still count chan 92, 97 and
  103 as survivors.
- The cluster's draw of 1.2 was still running, and its survivors are not covered here.
- The directed bench ran only in the project's four-state simulator. Its second miss on the
  whole-stage mutant comes from the unknown ``look_tags``. A two-state run still catches the
  first, which comes from the address.

Cluster draw of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cluster's record run of release 1.2 caught 26 of 30 mutants in the draw of all units and
18 of 20 in the control draw. Four of its six survivors are the cluster survivors of 1.1 at
their 1.2 lines, and two are new.

==========  =========================  ================================================================
Draw, no.   Place                      Change
==========  =========================  ================================================================
all 12      ``tlc_reducer.sv:93``      register ``code_valid`` of ``u_chan7`` stuck at 1 (cluster 12
                                       of 1.1)
all 22      ``tlc_reset_sync.sv:24``   ``test_mode`` of ``u_chan0`` stuck at 0 at input A of
                                       ``u_rst_apb.u_mode_n`` (cluster 22 of 1.1)
all 28      ``tlc_rmw.sv:157``         bit 1 of ``src[0]`` of ``u_chan6`` stuck at 1 in
                                       ``src[copier]``, in the logic of ``hold_entry`` alone
all 29      ``tlc_read_path.sv:330``   ``res_bank`` of ``u_chan4`` stuck at 1 in ``hit_first &&
                                       res_bank`` (cluster 28 of 1.1)
control 92  ``tlc_pend_bank.sv:228``   ``head == ENTRY_W'(i)`` stuck at 0 in ``set_empty`` of entry 0,
                                       bank 0 of ``u_chan1``
control 96  ``tlc_decoder.sv:189``     ``fix_valid`` of ``u_chan2`` stuck at 1 as the load enable of
                                       ``out_data`` alone (cluster 95 of 1.1)
==========  =========================  ================================================================

The list names the RMW bit as ``src[6]``, which is bit 1 of slot 0's field in the flattened
array. The mutated netlist agrees, since the stuck bit enters the input of the ``hold_entry``
mux that is taken while slot 1 is not in COPY. Both new mutants can be seen at the ports, so
each has a directed bench and no proof row. The benches drive ``tlc_chan``, and the sed copy
carries the edit in every instance of its unit. This is the RTL of the mutated partition,
because the benches send all their traffic to bank 0.

Control 92
^^^^^^^^^^

The mutant keeps the state gate of entry 0 shut when that entry is freed, so the entry stays
DONE instead of EMPTY. Lookups and tag updates treat the two states alike. The difference shows
when the head comes round to entry 0 with the bank empty, that is, head and tail both at 0
after a whole number of turns of the 16-entry bank. The head's state is then the stale DONE,
so the bank frees entry 0 a second time, ``used`` wraps from 0 to 63 and ``room1`` stays low.
From then on the fabric write port is never ready again.

``tests/directed/queue_wrap_tb.sv`` writes 16 lines to bank 0 with the channel always ready,
waits for ``bist_idle``, and checks that every line reached DRAM. It then checks that the banks
are still empty 8 cycles later, writes a 17th line and reads back the 17th and the first line.
``make queue-wrap`` runs it on the RTL and on a copy of ``tlc_pend_bank.sv`` in which a sed
turns ``free && head`` into ``free && i != 0 && head`` on line 228.

All 28
^^^^^^

While slot 1 is not copying, the mutant sets bit 1 of ``hold_entry``. A copy in slot 0 from an
entry whose bit 1 is 0 then holds the wrong entry (entry 2 for a source at entry 0). The hold
matters only when the source reaches the head and is taken by the channel during the copy,
and the copy still has a word to read.

``tests/directed/copy_source_tb.sv`` builds that case in bank 0:

1. A line is written to entry 0 with the channel writes held off, so the drain picks it and it
   waits in DRAIN.
2. A tag update of that line takes the copy path into slot 0, with entry 1 as the target. In
   the same cycles 16 lines are offered back to back to bank 0. Their beats take the data port
   ahead of the refill slot, so the copy reads word 0 and the tag word and then waits for
   word 1.
3. The channel becomes ready 2 cycles (run ``early``) or 12 cycles (run ``late``) after the
   update is offered. It takes the source line, which becomes DONE at the head.
4. The copied line is read back with the update's tags, and so is the last line written.

In the RTL entry 0 stays held, the bank is full after 14 more lines, the copy reads word 1
in the first idle cycle, and the 15th line goes to entry 0 only after the copy. In the mutant
entry 0 is freed at once, the 15th line is written into it, and the copy then reads that
line's beat 1 as its word 1. The bench also checks that the channel saw no read while the
update ran and that the channel took the source line. With the channel ready at once, the
update finds the source DONE and reads the line from the channel instead, which the first
check reports on the RTL. Between 2 and 20 cycles of delay the RTL passes and the mutant fails.
``make copy-source`` uses a sed to turn line 157 into
``hold_entry = copier ? src[1] : (src[0] | 5'b00010)``.

===============  =========  ======  ==========================================================
Target           Run        RTL     Mutant
===============  =========  ======  ==========================================================
``queue-wrap``   ``wrap``   PASS    FAIL, 6 misses. The banks are no longer empty 8 cycles
                                    after the turn, neither beat of the 17th line is taken
                                    within 2,000 cycles, and its read returns wrong data and
                                    tags 0000
``copy-source``  ``early``  PASS    FAIL, the copied line reads back with wrong data
``copy-source``  ``late``   PASS    FAIL, the same miss
===============  =========  ======  ==========================================================

``make mutant-tests`` runs the three benches in the simulator (``tag-update-address``,
``queue-wrap``, ``copy-source``) on the RTL of 180372b, and all three passed.

Summary
^^^^^^^

==========  ================================  =====================================  ==========
Mutant      Verdict                           Test or proof                          Run
==========  ================================  =====================================  ==========
all 12      equivalent (two-way miter)        ``reducer_code_valid_high``, pdr,      list run
                                              35.77 s
all 22      equivalent (``tlc_reset_sync``)   ``reset_sync_mode_n_low``, checker     list run
all 28      caught                            ``tests/directed/copy_source_tb.sv``,  directed
                                              runs ``early`` and ``late``
all 29      timing only, open                 none (bank 1 tag port one cycle late)  1.1 note
control 92  caught                            ``tests/directed/queue_wrap_tb.sv``    directed
control 96  equivalent (decoder, valid data)  ``decoder_out_data_any_cycle``, pdr,   list run
                                              181.10 s
==========  ================================  =====================================  ==========

Still open
^^^^^^^^^^

- All 29 is cluster 28 of 1.1. Its line and logic did not change, and it moves only the timing
  of bank 1's tag port, for which the Interface document gives no bound.
- The two new benches are not part of the locked bench, so the sign-off's figures still count
  all 28 and control 92 as survivors.
- The new benches were not run on the sign-off's own mutated netlist. That netlist is the flat
  cluster, and the benches drive ``tlc_chan``.
- Neither new bench checks the mutated instance alone. The sed copies change every pending bank
  entry 0 and every RMW unit of the partition.
- The benches ran only in the project's four-state simulator.
- The proof rows of all 12, all 22 and control 96 were not run again. The list run above is on
  the same RTL.

Release 1.3, control 109
------------------------

The sign-off's mutant check on the partition RTL of 876e155 left a control mutant at
``tlc_pend_bank.sv:386``. It holds ``g_tag_slot`` at 1 in ``t_ce`` of bank 0, so the tag macro is
enabled in every cycle. ``t_we`` is unchanged, and a write still implies a grant, so the extra
accesses are reads of the word at ``t_addr``, which is the drain's ``pick`` entry when no port
holds a grant. The macro's array never changes, and only its read data register is loaded in
cycles where the RTL holds it.

No reader sees that register in such a cycle. Each one loads it in the cycle after its own read
of the same bank is granted:

- the read path's ``meta_tags`` and ``meta_poison`` on ``seq[0]``, which follows ``hit_new``,
  and ``hit_new`` implies the hit's tag request, which always wins the port
- the tag update's ``word`` in MWAIT, which is entered only from a granted MREAD, with ``bank``
  held, since a new update is taken only in IDLE
- a refill slot's ``code`` and ``poison`` on ``cap_tag``, set by a granted tag read in COPY
- the drain's line info on ``info_cap``, set by a pick grant in ``info_cap_bank``

Line info only writes. With ``mbist_mode`` set the collar drives the macro from its own command
stage and ignores ``t_ce``, and its compare reads only in the cycle after its own read. The
mutant is therefore equivalent in the functional setting. With ``scan_en`` high the gates of
the tag update's word and of the line info open on every cycle, they load the read data after
an idle cycle, and the mutant differs. That happens only in scan shift, where the flops take
``scan_in`` instead.

Row ``pend_tag_ce_idle_read`` makes the same edit on the shared module. Its top,
``tests/mutant_tops/tlc_pend_tag_read.sv``, is one 16-entry bank with every input free and scan
shift held off. It keeps the macro's read register as the model has it and compares the grants,
the drain candidate, ``t_we``, ``t_addr``, ``t_wd`` and the read data in the cycle after any read
grant. The array is left out, and a read returns a free word shared by both designs. That
stands for any content, since both designs write the same words to the same addresses. The
partner row ``pend_tag_ce_no_slot`` holds ``g_tag_slot`` at 0 and ends DIFFERENT.

Before the rows were kept we checked that the proof sees the hazard. On the same mutant a view
two cycles after the grant, or the read data with no view at all, ends DIFFERENT in frame 1,
and ``t_ce`` with ``g_pick`` or ``g_tag_hit`` at 0 ends DIFFERENT in frame 3 and 1. A first top
with the whole 32-word array and every bank output (10,126 latches) was still at frame 2 after
30 minutes and was stopped.

The reader step was also checked in simulation. A monitor bound into ``tlc_chan`` flagged every
load by the four readers that did not follow a read grant of its bank in the cycle before. Over
the 12 runs of the partition bench on the RTL it counted 1,359 loads by the read path, 386 by
the tag update, 81 by the refill slots and 6,874 by the drain, with no miss. The same monitor
with the grant taken one cycle earlier flagged 482 of the 613 loads of ``test=ordering``. All 12
runs pass on the mutated copy, as in the sign-off. The monitor was not added to the project.

==============================  ==========  ==================
Row                             Verdict     Time
==============================  ==========  ==================
``pend_tag_ce_idle_read``       EQUIVALENT  182.11 s (pdr)
``pend_tag_ce_no_slot``         DIFFERENT   frame 1, 0.03 s
==============================  ==========  ==================

The step from the top to the four readers is a written argument, checked in simulation but not
proved. The other rows of the list were not run again.

Release 1.3, all 2
------------------

The partition's draw on the RTL of release 1.3 has one new survivor in the read wait of
``tlc_fab_in``::

  survivor 2 (all): rtl/tlc_fab_in.sv:272: bit 4 of the value after 'rd_wait <= rd_wait + 5'd1;'
  stuck at 1 in 'rd_wait <= '0;', in the logic of u_fab_in.rd_wait

Outside reset the count then runs 17, 18 and so on to 31 and wraps to 16, so ``rd_due`` rises
in the same cycle as on the RTL and holds there. Row ``fab_in_read_wait_bit4_high`` proves it
equivalent from reset (``tlc_fab_in`` with ``rst_n``, PDR, 128 s), and its partner
``fab_in_read_wait_bit3_high`` (bit 3 forced instead) ends DIFFERENT. The whole list of 15
rows then passed on the RTL of b8e5098, before the rows of control 109 were added. The old
survivor ``tlc_chan.sv:358`` is line 379 on this RTL.
