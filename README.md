# Tagged-memory line codec cluster

`tlc_cluster` sits between a coherent fabric's home agent and eight DRAM
schedulers in ASAP7 at 1.0625 GHz (941 ps at SS). Each channel partition
(`tlc_chan`, hardened once and placed eight times) encodes 64-byte lines with
four capability tags under SEC-DED, compresses zero-tag lines into chopped
bursts, and keeps writes in flight in a two-bank pending buffer with a
one-cycle address CAM. The top holds the March C- memory BIST controller for
all 32 SRAMs, the APB register file on its own clock and the error counters.

![routed tlc_chan](doc/images/tlc_chan_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
protocol models are described in `doc/protocol_models.rst`. Runs are recorded
in `runs/`.

## Status

The design is not signed off. No whole sign-off run has been made yet at
either level. Both levels are routed to GDS, the partition with no negative
slack and the top with setup and hold misses on the channel ready inputs.

Figures from commit 4b4006e and the runs named (figures that rest on the
abstract SRAM models are estimates).

| target | specification | measured | run |
|---|---|---|---|
| write throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | `signoff --only bench`, both levels |
| read throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | same |
| read-hit latency | beat 0 by T+6 | at most T+6, asserted on every response | tlc_chan_tb `test=latency` |
| channel data latency | beat 0 by R+7 | at most R+7, asserted on every response | same |
| partition size | about 27,000 cells | 36,461 synthesized, 43,481 placed and routed (PEND_DEPTH 16) | chan-07 |
| top logic | about 12,000 cells | 6,240 synthesized | top-02 |
| partition utilization | 54% | 54% placed, 52% final | chan-05, chan-07 |
| partition timing, SS | WNS >= 0 | 0 ps (worst +10 ps), hold +10 ps at FF | chan-07 (flow's own timing) |
| top timing, SS | WNS >= 0 | -49.6 ps setup, -9.1 ps hold (ch_wr_ready, ch_rd_ready) | top-03 |
| SLVT share | at most 32% | 6.0% of cells | floorplan check |
| equivalence, placed partition | proved | EQUIVALENT | `make equiv LEVEL=tlc_chan` |
| mutants, partition | 26 of 30 and 14 of 20 | pass, 6 survivors listed below | `signoff --only mutants` |

## Open items

- Top setup (-49.6 ps) and hold (-9.1 ps) on the partitions' channel ready
  inputs, and 3 global-route edges over capacity (top-03).
- The partition's placed database has 128 unconnected supply pins in the
  constraint check (`make check-constraints LEVEL=tlc_chan`). CI runs the check
  and reports it as a known miss.
- The cluster's shift-mode SDC keeps the functional port budgets where the
  specification asks 55% of the shift period (`signoff/pending`).
- Six partition mutants survive and need better tests: tlc_tag_update.sv:178,
  tlc_chan.sv:358, tlc_fab_in.sv:192, tlc_rmw.sv:167, tlc_rmw.sv:214 and
  tlc_pend_bank.sv:171. Mutants of the cluster bench are not in CI yet.
- The planned partition size of 27,000 cells is not reachable: every
  PEND_DEPTH from 16 to 32 synthesizes above 37,000 cells, so the nearest
  depth (16) is used and the planned size needs correcting.
- Not run yet: a whole sign-off run of either level, flat timing, the scan
  shift simulation, the four-state reset check, gate-level BIST, coverage.

## Use

The test command, which CI runs, is `make ci` (`scripts/ci.sh`). It runs the
sign-off command's lock, design, bench and mutant checks, the partition flow
through placement with its constraint and floorplan checks and the
equivalence proof, and the early constraint checks of both levels.

- `make place LEVEL=tlc_chan` (stages `synth` to `place`), then `cts`,
  `grt`, `route`, `fill`, `final`, `gds`, `views`; the same with
  `LEVEL=tlc_cluster` after the partition's views.
- `make handoff`, `make signoff`, and `make model` for the protocol models
  (outside CI; needs the Debian package rumur).

The project needs the installed `signoff` command, whose verdict is the
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which are named with their versions in `tools/README.rst`.
