# Tagged-memory line codec cluster

`tlc_cluster` sits between a coherent fabric's home agent and eight DRAM
schedulers in ASAP7 at 1.0625 GHz (941 ps at SS). Each channel partition
(`tlc_chan`, hardened once and placed eight times) encodes 64-byte lines with
four capability tags under SEC-DED, compresses zero-tag lines into chopped
bursts, and keeps writes in flight in a two-bank pending buffer with a
one-cycle address CAM. The top holds the March C- memory BIST controller for
all 32 SRAMs, the APB register file on its own clock and the error counters.

<img src="doc/images/tlc_cluster_routed.png" alt="routed tlc_cluster" width="100%">

The routed cluster of release 1.3 (commit 876e155), drawn from its final DEFs by
`make picture` without the supply grid: the eight partitions (blue) in one
row with their SRAMs (purple) and standard cells (grey), the top's cells in
the corridor below them and in the arm at the west end, the clock trunk
(red) from the `clk` pin under the channel between partitions 3 and 4 to the
eight taps, and the other clock nets (green). The notch over partitions 1 to
7 is left for the home agent. The routed partition is in
`doc/images/tlc_chan_routed.png`.

## Release 1.3

Release 1.3 is commit d2714fc. It mends four faults at the ports and
registers of release 1.2, and both levels were laid out again with the
mends (the layouts of 876e155). Function, ports, modes and budgets are
otherwise those of 1.2.

A clean checkout of d2714fc passed `make signoff SIGNOFF_FLAGS=--release`
(`runs/signoff-06.rst`, 131 minutes, exit 0): SIGNOFF PASS under the
release bars for `tlc_chan` (30 checks) and `tlc_cluster` (30 checks), with
the lock compared and every recorded figure equal to the committed records
(24 of 24 and 21 of 21), and every own check passing: scan shift through
every chain, the four-state reset check, the BIST session on the final
netlists, flat timing in every mode at both corners, 27 of 27 targets, both
view checks and every directed bench. `make handoff` then built the
release's 19 files on the same checkout. The figures below come from that
run (`runs/signoff/tlc_chan.release-1.3.txt`,
`runs/signoff/tlc_cluster.release-1.3.txt`). CI passed 13 of 13 on d2714fc and on
0591f75; later commits change only documents and records.

What changed (`runs/rel13-01.rst`):

- Ports in reset. A partition's three readies and its `fab_rsp_valid`,
  `ch_wr_valid` and `ch_rd_valid` are their flops ANDed with `rst_n`, so they
  are low in every cycle in which `rst_n` is low and nothing is taken by
  logic that is being reset. The partition's `rst_n` has a budget of its own
  (300 ps), and its views hold the new arcs to those outputs.
- CMD decode. A write to `CMD` with more than one of its 32 bits set is
  refused with `apb_pslverr`. The cluster's unread-input waiver keeps only
  `apb_paddr[1:0]`.
- `STATUS.cmd_busy` stays 1 in the pclk cycle in which a command completes,
  so the first read with `cmd_busy` at 0 shows the outcome, and a command
  written in that cycle is refused.
- Reads against tag updates. Once a read has waited 16 cycles no new update
  is taken, so a read waits at most L + 22 cycles behind updates (L + 30
  behind a copy; Interface, Handshakes).
- Each mend has a directed bench that fails on the RTL of 1.2 and passes on
  1.3 (`make reset-handshake`, `make cmd-decode`, `make cmd-busy`,
  `make read-wait`, all in `make directed` and CI).
- Layout. The partition's core is 185.328 by 92.34 um (1.2: 184.464 by
  92.34) for the added cells, so the partition is 187.488 by 94.5 um and the
  cluster's box 1,595.868 by 189.5 um. No pin changed side, layer or order
  (`doc/pins/`, Changes since commit 20a87d0). The partition flow keeps the
  two ready inputs 135 ps short of their budget (1.2: 100 ps).
- The documents settle the points that a reader of the ports and registers
  had to guess (Interface, Register map, Read responses, Resets; the plan's
  bank and clock notes).

Open in 1.3 (the rows of `signoff/pending` name some of them):

- The read wait's bound is derived from the RTL and reached by the bench
  behind RMW updates (L + 22). The copy bound (L + 30) is not reached by any
  run, and no run has writes or a slow channel while the read waits.
- The hold count still moves with the hold margin (`hold-margin-stability`):
  672 and 1,169 hold cells at 5 and 10 ps on the 1.2 partition flow.
  Ordering the scan chains again once the clock tree stands met the 10%
  target in trial partitions (`runs/rel12-02/scan_reorder.diff`, which
  applies at commit 0e9f0fa) and was not taken.
- Shift paths into the partitions' `scan_in` pins are repaired at both
  levels (`scan-in-hold-both-levels`).
- Some margins of 1.1 are smaller (`margins-against-1.1`): partition hold
  +4.9 ps (1.1: +11.0), flat timing hold +5.31 ps (+11.09).
- The hold budget of -51 ps comes from the 1.2 cluster layout, and no check
  guards it. Flat timing of the 1.3 layouts meets hold across every edge
  (+9.83 ps at worst).
- Mutant survivors: partition `tlc_chan.sv:379` (line 358 in 1.2) and
  cluster `tlc_read_path.sv:330` move only the drain's pick or a tag port by
  a cycle, which the Interface document does not bound.
  The partition's new control survivor (`tlc_pend_bank.sv:386`, the tag
  macro enabled in idle cycles) is proved equivalent with `scan_en` low,
  with the readers' one-cycle timing argued and simulated but not proved;
  the other survivors are proved equivalent or caught by `make
  mutant-tests` (`runs/mutants-01.rst`).
- `clk` enters on the south edge under the channel between partitions 3 and
  4, so the schedulers of channels 3 and 4 must leave that gap to the chip's
  clock route.
- Sign-off's IR drop feeds the top at its M9 supply pins, as the chip has
  given no bump map, and power and drop rest on typical-only SRAM models, so
  both are estimates.
- The planned sizes of 27,000 cells a partition and 12,000 of top logic are
  not reachable at any `PEND_DEPTH` from 16 to 32 (doc/plan.rst, Sizes).

## Earlier releases

Release 1.2 is commit 20a87d0, release 1.1 commit 1f63c41 (the cluster of
release 1.0 with ECO e1, which fixes erratum E1 on release 1.0's routed
database) and release 1.0 commit ba93a30. Each passed `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout (`runs/signoff-02.rst` to
`runs/signoff-04.rst`). Release 1.2 carries the four faults that 1.3 mends,
and 1.0 carries erratum E1. This tree no longer holds ECO e1 or release
1.0's cluster build, since its patch does not apply to an `rtl/` that holds
the fix. Each release is rebuilt from its own commit, in a checkout beside
the project's tree with `build` linked to an empty folder:

    git clone <this repository> tlc-1.2 && cd tlc-1.2 && git checkout 20a87d0
    ln -s /var/cache/tlc-1.2 build && make signoff SIGNOFF_FLAGS=--release
    make handoff          # build/handoff/release-1.2

The same with 1f63c41 or ba93a30 rebuilds release 1.1 or 1.0. Their READMEs
give their figures.

## Targets and results

Figures of release 1.3, from its release run (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of d2714fc): sign-off at both
levels and the own checks in it (`make flat-timing`, `make targets`, `make
check-floorplan`, `make scan-shift`, `make reset-x`, `make gate-bist`). The
placed cell counts are from `make cell-census` on the builds of 876e155,
whose layouts the release run rebuilt. Figures that rest on
the SRAMs' typical-only models (SRAM paths, power, IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| write throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | sign-off bench, both levels |
| read throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | same |
| read-hit latency | beat 0 by T+6 | at most 6 cycles over every run (goal) | partition sign-off |
| channel data latency | beat 0 by R+7 | at most 7 cycles over every run (goal) | same |
| partition setup, every mode and corner | >= 0 | +40.1 ps (SS) | partition sign-off |
| partition hold, every mode and corner | >= 0 | +4.9 ps (FF) | same |
| cluster setup and hold, every mode and corner | >= 0 | 63 of 63 items; worst +26.2 ps setup, +15.1 ps hold | cluster sign-off |
| flat timing, both levels, every mode | >= 0 | +24.30 ps setup (`ch1_rd_ready` into partition 1's read path, func, SS), +5.31 ps hold (a scan link inside partitions 0 and 7, FF; +9.83 ps across a partition's edge on `fab4_wr_last`) | `make flat-timing` |
| partition views against flat timing | (own bound, 5 ps) | no port group read over 2.3 ps better than flat, net of the sessions' reference registers; `make check-views`: every judged port from 10.51 ps worse to 3.51 ps better | `make view-check` |
| partition IR drop | <= 0.6% (share of 3%) | 0.47% VDD, 0.42% VSS | partition sign-off |
| cluster IR drop | <= 2.4% (top's share) | 1.97% VDD, 1.46% VSS (1.2: 1.15% and 1.45%) | cluster sign-off |
| partition outline | die <= 19,640 um2 | 187.488 x 94.5 um (core 185.328 x 92.34), 17,718 um2 | partition sign-off (goal) |
| cluster outline | bounding box <= 325,600 um2 | 1,595.868 x 189.5 um, 302,417 um2; the L 211,655 um2 | cluster sign-off (goal), `make targets` |
| partition utilization | 54% | 54.25% placed (floorplan check, 0.3-point band); 56.1% routed | `make check-floorplan`, `make targets` |
| channels between partitions | <= 12 um | 11.952 to 12.000 um | `make targets` |
| SLVT share | <= 32% | 4.1% partition, 3.3% top, 4.1% cluster | same |
| SRAM-pin setup slack, func | >= 47 ps | 116.83 ps to, 85.32 ps from the SRAMs | same |
| port-register clock arrival | within 30 ps of the mean | +22.6/-22.9 ps at SS over all eight partitions | same |
| partition size | about 27,000 cells | 34,120 synthesized, 39,512 placed | partition sign-off, `make cell-census` |
| top logic | about 12,000 cells | 6,328 synthesized, 25,457 placed (110 hold buffers) | cluster sign-off, `make cell-census` |
| scan | chains <= 300 | 32 chains of 263 or 264 flops in the partition, 264 chains at the top, all shifted intact | `make scan-shift`, both levels |
| reset | no unknown control output | none, both levels | `make reset-x` |
| BIST on final netlists | session passes, faults reported | 4 of 4 runs (one passing session of 2,635 cycles, three injected faults located) | `make gate-bist` |
| coverage | 90% lines and branches | 99.4%/99.0% partition, 99.7%/99.2% cluster | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition 28 and 17, cluster 26 and 18; every survivor but two has a proof or a directed bench (`runs/mutants-01.rst`) | sign-off mutants |
| power, TT workload | (none) | 56.2 mW a partition, 460.2 mW the cluster (1.2: 55.9 and 458.3) | sign-off power, both levels |

## Hand-off

`make handoff` builds the hand-off of release 1.3 in
`build/handoff/release-1.3`, 19 files with `MANIFEST.sha256`: for the
partition (`tlc_chan/`) and the cluster (`tlc_cluster/`) the GDS, the LEF
abstract, Liberty at the slow, fast and typical corners, the netlist, the
SPEF and the functional SDC, and for the cluster the SDC of each mode
(`func`, `mbist`, `shift`). It first runs `make check-views` on the
cluster's views (against its flat timing at both corners and its routed
layout). `make handoff LEVEL=tlc_chan` and `make handoff LEVEL=tlc_cluster`
build one level's files in its build folder. They are built, not committed.
The chip must take every view of 1.3 again, since the behaviour of the
ports in reset and of the registers, the outlines, the pins' places and the
insertion delays changed (`doc/integration.rst`, Changes from release 1.2).

- `doc/integration.rst`: outline, abutment, pins, clocks and insertion
  delays, port budgets, resets and mode pins, supplies and IR shares, how the
  abstracts are read, and which figures are estimates.
- `doc/pins/`: pin orders of both levels, generated from the routed layouts
  by `scripts/pin_order.py` (`make pin-order`), with what moved against
  release 1.2.
- `doc/timing.rst`: timing results per level, mode and corner from the
  sign-off runs, and flat timing of the cluster.
- `doc/test.rst`: the BIST session over APB, the March elements, result
  decoding, the scan chains, the clock gates in test and how a shift is run.
- `doc/interface.rst` (ports and registers), `doc/plan.rst` (the
  specification, floorplan and power plan), `doc/design_review.rst` (the
  review table), `doc/flat_timing_and_targets.rst` and `tb/gl/README.rst`
  (own checks), `doc/protocol_models.rst`.

Runs are recorded in `runs/` (`runs/README.rst` lists the records); the
summary lines of the sign-off runs are in `runs/signoff/`.

## Use

The test command, which CI runs, is `make ci` (`scripts/ci.sh`). It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the directed benches (erratum E1's bench and sweep, and the four
benches of release 1.3's mends), the mutant benches, the partition flow through
placement with its constraint, floorplan and clock-gate checks and the
equivalence proof, the partition's routing and views, the cluster's
placement, and the early constraint checks of both levels on their placed
layouts.

- `make place LEVEL=tlc_chan` (stages `synth` to `place`), then `cts`,
  `grt`, `route`, `fill`, `eco`, `final`, `gds`, `views`; the same with
  `LEVEL=tlc_cluster` after the partition's views. Stages redo when the
  content of a file they read changes. The long stages run on 8 threads and
  the rest on `THREADS` (4 by default); a stage repeats exactly only at the
  same count.
- `make signoff` rebuilds both levels from a clean checkout (about 10
  minutes on this machine), runs the sign-off command on the partition
  (about 15 minutes) and then on the cluster (about two hours), with the
  project's own checks beside it. `SIGNOFF_FLAGS` takes `--record` or
  `--release`.
- Own checks: `make scan-shift`, `make reset-x` (either level),
  `make gate-bist`, `make flat-timing` and `make targets`, each with a
  `-cases` target that shows it failing on a spoiled input; `make
  view-check` and `make check-views LEVEL=tlc_cluster`; `make check-gates`
  (every clock gate's test enable on `scan_en`); `make directed` (erratum
  E1's bench and sweep, `reset-handshake`, `cmd-decode`, `cmd-busy` and
  `read-wait`, each of which takes `RTL_FILES` to run on another RTL);
  `make mutant-tests` (directed benches that pass on the RTL and fail on a
  copy that carries a surviving mutant); `make pin-order`; `make load-rates`
  (load rates of the enable registers at the workload); `make picture`
  (the layout pictures in `doc/images`).
- `scripts/mutant_proofs.sh tests/mutant_proofs.tsv DIR` proves or refutes
  each listed mutant (`runs/mutants-01.rst`).
- `scripts/power_breakdown.py` splits sign-off's per-instance power into
  cell kinds and units, and fails unless its rows add up to sign-off's total.
- `make model` runs the protocol models (outside CI; needs the Debian
  package rumur).

The project needs the installed `signoff` command, whose verdict is the
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which are named with their versions in `tools/README.rst`.
