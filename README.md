# Tagged-memory line codec cluster

`tlc_cluster` sits between a coherent fabric's home agent and eight DRAM
schedulers in ASAP7 at 1.0625 GHz (941 ps at SS). Each channel partition
(`tlc_chan`, hardened once and placed eight times) encodes 64-byte lines with
four capability tags under SEC-DED, compresses zero-tag lines into chopped
bursts, and keeps writes in flight in a two-bank pending buffer with a
one-cycle address CAM. The top holds the March C- memory BIST controller for
all 32 SRAMs, the APB register file on its own clock and the error counters.

<img src="doc/images/tlc_cluster_routed.png" alt="routed tlc_cluster" width="800">

The routed cluster of commit d7a620f (run top-08; release 1.1's cluster is
this layout with the four cells of ECO e1 near x = 789 um, y = 14 um, too
small to show at this scale): the eight partitions in
one row, the arm with the top's logic at the west end, and the notch over
partitions 1 to 7 for the home agent. The routed partition is in
`doc/images/tlc_chan_routed.png`.

## Release 1.2 (in progress)

Release 1.2 is the power and area recovery of release 1.1: the same function,
ports, latencies, modes and test features, with clock gates on the rarely
loaded registers, erratum E1 fixed in `rtl/`, new clock trees at both levels
and hold repair with the kit's hold cells (doc/plan.rst, Power;
runs/rel12-01.rst). It is not released yet. At commit c120b56 the partition's
record run passed (SIGNOFF PASS, 29 checks, `runs/signoff/tlc_chan.release-1.2-record.txt`);
the cluster's sign-off, its record and the release run have not been run on
the 1.2 layouts.

| target of 1.2 | 1.1 (release run of 1f63c41) | 1.2 | run |
|---|---|---|---|
| partition power, TT workload | 59.33 mW (24.78 standard cells) | 55.79 mW (21.24 standard cells), target 56.4 | partition record run, c120b56 |
| partition hold buffers, at most 2,500 | 3,937 | 661 | same build |
| top hold buffers, at most 8,000 | 18,944 | 4,292 | trial build x_cl2 (flow of bb2149a) |
| placed top cells, at most 34,000 | 44,270 | 29,543 | x_cl2 |
| clk at the port registers, SS, at most 540 ps | 644 | 519.8 | `make targets` on x_c2 / x_cl2 |
| top's registers against port registers, SS / FF, within 10 ps | -0.2 / -10.4 ps | +5.7 / +1.5 ps | same |
| flat timing setup SS / hold FF | +1.52 / +11.09 ps | +19.83 / +5.23 ps | `make flat-timing` on x_c2 / x_cl2 |
| cluster power, at most 465 mW | 489.44 mW | not measured (8 x 55.79 + top) | none yet |

Open for 1.2: the cluster's sign-off and record and the release run;
hold on the paths into the partitions is still repaired at both levels; two
layouts 5 ps apart in hold margin differ by 36% in hold buffers (718 and 975),
against 10%; the partition's final hold slack is +5.1 ps (1.1: +11.0). The
figures of the trial builds must be measured again on the final
`build/tlc_cluster`. Releases 1.0 and 1.1 are rebuilt from their commits
(ba93a30 and 1f63c41) with `make signoff`; this tree no longer holds ECO e1.

## Release 1.1

Release 1.1 is the cluster of release 1.0 with ECO e1, which fixes erratum
E1: the core reset that returns the cluster from BIST mode no longer sets
`IRQ.bist_done` a second time. Its RTL is the frozen RTL of 486341d with
`eco/e1.patch`; `rtl/` itself stays at the freeze. Its layouts are chan-11,
the partition of release 1.0 unchanged, and top-08 with `eco/e1.tcl`: one
register and three gates added, no cell moved, 15 nets routed again, and
the ports, pins, pin order, outline and clock tree of top-08
(`runs/eco-e1.rst`). Sign-off names the fixed cluster `tlc_cluster-e1`
(`signoff run signoff/tlc_cluster.toml -D variant=e1`), and it has its own
record in `runs/signoff.csv`.

Release 1.1 is commit 1f63c41. A clean checkout of it passed `make signoff
SIGNOFF_FLAGS=--release` (exit 0, 150 minutes, `runs/signoff-03.rst`):
SIGNOFF PASS with the release bars for `tlc_chan` (29 checks),
`tlc_cluster` (release 1.0's cluster, 30 checks) and `tlc_cluster-e1`
(release 1.1's cluster, 31 checks: +4.04 ps setup and +8.11 ps hold over 63
items, IR drop 1.11% VDD and 1.08% VSS, 489.44 mW, frozen against top-08),
the lock and all three records compared (24, 21 and 21 figures), and every
own check passing on both clusters: scan shift through every chain, the
four-state reset check, the BIST session, flat timing in every mode at both
corners, targets, the partition views and the ECO's own views against flat
timing, and the erratum's directed bench and sweep on the ECO's RTL. CI
passed on that commit (12 of 12). The ECO's record was written by its own
record run (`runs/eco-e1.rst`, `runs/signoff/tlc_cluster_e1.txt`).

`make handoff` builds the hand-off of release 1.1 into
`build/handoff/release-1.1`: the partition's views as in release 1.0 and the
fixed cluster's views from its own build, checked against its flat timing
and layout first (see Hand-off).

| erratum | release 1.0 (ba93a30) | release 1.1 |
|---|---|---|
| E1, a second `IRQ.bist_done` from the reset that leaves BIST mode | present: software clears the bit again after that reset (BIST and scan description, Restrictions) | fixed by ECO e1; the directed bench passes 3 of 3 and its sweep 70 of 70 (56 of 70 fail on 1.0's RTL) |

## Release 1.0

Release 1.0 is commit ba93a30 (RTL of 486341d, layouts chan-11 and top-08).
A clean checkout of it passed `make signoff SIGNOFF_FLAGS=--release`:
SIGNOFF PASS with the release bars for `tlc_chan` (29 checks) and
`tlc_cluster` (30 checks), the lock and the records compared, and every own
check passing (`runs/signoff/`, `runs/signoff-02.rst`). It carries erratum
E1, which its README listed and which stands in `signoff/pending` against
its RTL under the own check that shows it (`bist-irq-reset`). This tree
still builds and signs off release 1.0's cluster as `tlc_cluster` (`make
handoff LEVEL=tlc_cluster`, `signoff run signoff/tlc_cluster.toml`).

## Targets and results

Figures of release 1.1, from the release run of 1f63c41
(`runs/signoff-03.rst`): the partition's sign-off, the ECO cluster's
sign-off (`tlc_cluster-e1`) and the own checks on the ECO's layout. Where
release 1.0's cluster differs, the row gives both (1.0's from the same run
and from `runs/signoff-02.rst`, which agree). The cell census (`make
cell-census`) is of top-08, built at d7a620f. Figures that rest on the
SRAMs' typical-only models (SRAM paths, power, IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| write throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | sign-off bench, both levels |
| read throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | same |
| read-hit latency | beat 0 by T+6 | at most 6 cycles over every run (goal) | partition sign-off |
| channel data latency | beat 0 by R+7 | at most 7 cycles over every run (goal) | same |
| partition setup, every mode and corner | >= 0 | +33.9 ps (func, SS) | partition sign-off |
| partition hold, every mode and corner | >= 0 | +11.0 ps (FF) | same |
| cluster setup and hold, every mode and corner | >= 0 | 63 of 63 items; worst +4.04 ps setup, +8.11 ps hold (1.0: +4.12, +7.78) | ECO sign-off |
| flat timing, both levels, every mode | >= 0 | +1.52 ps setup (`ch6_wr_ready` into partition 6, SS), +11.09 ps hold (FF), +18.46 ps hold across a partition's edge | `make flat-timing`, `make eco-checks` |
| partition views against flat timing | (own bound, 5 ps) | no port group read over 5 ps better than flat; at most 8.2 ps worse (scan inputs of `u_chan0`) | `make view-check` |
| partition IR drop | <= 0.6% (share of 3%) | 0.49% VDD, 0.42% VSS | partition sign-off |
| cluster IR drop | <= 2.4% (top's share) | 1.11% VDD, 1.08% VSS | cluster sign-off |
| partition outline | die <= 19,640 um2 | 190.08 x 96.12 um, 18,270 um2 | partition sign-off (goal) |
| cluster outline | bounding box <= 325,600 um2 | 1,616.604 x 191.12 um, 308,965 um2; the L 217,024 um2 | cluster sign-off (goal) |
| partition utilization | 54% | 53.91% placed (floorplan check, 0.3-point band); 56.4% routed | `make check-floorplan`, `make targets` |
| channels between partitions | <= 12 um | 11.952 to 12.000 um | `make targets` |
| SLVT share | <= 32% | 2.3% partition, 0.9% top, 2.1% cluster | same |
| SRAM-pin setup slack, func | >= 47 ps | 98.7 ps to, 81.4 ps from the SRAMs | same |
| port-register clock arrival | within 30 ps of the mean | +17.3/-19.9 ps at SS over all eight partitions | same |
| partition size | about 27,000 cells | 35,808 synthesized, 44,402 placed | partition sign-off |
| top logic | about 12,000 cells | 6,247 synthesized, 44,270 placed (1.0: 6,258 and 44,266; 18,944 hold buffers) | ECO sign-off, `make cell-census` |
| scan | chains <= 300 | 32 chains of up to 264 flops in the partition, 264 chains at the top, all shifted intact | `make scan-shift`, both levels |
| reset | no unknown control output | none, both levels | `make reset-x` |
| BIST on final netlists | session passes, faults reported | 4 of 4 runs (one passing session of 2,635 cycles, three injected faults located) | `make gate-bist` |
| coverage | 90% lines and branches | 99.4%/99.0% partition, 99.7%/99.2% cluster | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 18, cluster 27 and 19 | sign-off mutants |
| power, TT workload | (none) | 59.3 mW a partition, 489.4 mW the cluster | sign-off power, both levels |

## Open items

- Erratum E1 stays in release 1.0: `make bist-irq-reset` fails 3 of 3 runs
  on 1.0's RTL, a listed miss in `signoff/pending` that names release 1.0
  only. Release 1.1 passes it (3 of 3, sweep 70 of 70).
- The register that ECO e1 adds is not on a scan chain, so a fault on its D
  pin is not seen by a scan test with one capture cycle (BIST and scan
  description, Restrictions).
- Mutants that survive the sign-off's draws and are neither caught by a test
  nor proved equivalent (`runs/mutants-01.rst`): partition `tlc_chan.sv:358`
  and cluster `tlc_read_path.sv:330`, which change only when the drain picks
  an entry (the Interface document bounds neither). Proved equivalent:
  partition `tlc_rmw.sv:214` and the reducer's `code_valid` in the cluster
  (two-way miter, 2,202 and 1,573 s), `tlc_fab_in.sv:192` under the fabric
  write rule, the reset bypass, and the decoder's `fix_valid` with one
  written step. The March element-0 mutant of an earlier draw is caught by the cluster bench.
- The partition's 54% is held at placement (53.91%). The clock tree, hold
  buffers and repairs bring the routed partition to 56.4%.
- The planned partition size of 27,000 cells is not reachable: every
  `PEND_DEPTH` from 16 to 32 synthesizes above 35,000 cells, so the nearest
  depth (16) is used. The top's own logic is 6,258 cells against the planned
  12,000. The plan's Sizes section gives cells and flops by unit.
- `clk` enters on the south edge under the channel between partitions 3 and
  4, so the schedulers of channels 3 and 4 must leave that gap to the chip's
  clock route. The flow keeps the west entry as a setting, which missed flat
  timing by 30.7 ps (`runs/top-07.rst`).
- How many hold buffers the top takes depends on where the last repair
  leaves hold against the 5 ps ECO margin (18,944 in top-08, 10,724 in
  top-07 on the same flow before the grid change).
- Sign-off's IR drop feeds the top at its M9 supply pins, as the chip has
  given no bump map, and takes each partition as one load. Both drop figures
  and the power are estimates (typical-only SRAM models).
- Flat timing meets with little room on the channel ready inputs (+1.52 ps
  on `ch6_wr_ready` into partition 6's encoder at SS), the closest margin of
  the cluster, the same in releases 1.0 and 1.1. The sign-off, which reads
  the partitions by their views, gives +4.04 ps setup and +8.11 ps hold over
  63 items for ECO e1 (+4.12 and +7.78 for top-08).
- The grid stage now fails on a strap left without vias to the layer above
  (since 0530161). Before, the strip's missing VDD vias of ba87291 were
  reported only as warnings and found by the sign-off's IR check
  (`runs/signoff-01.rst`).

## Hand-off

`make handoff` builds the hand-off of release 1.1 in
`build/handoff/release-1.1`, 19 files with `MANIFEST.sha256`: for the
partition (`tlc_chan/`) and for the cluster (`tlc_cluster/`, from ECO e1's
build) the GDS, the LEF abstract, Liberty at the slow, fast and typical
corners, the netlist, the SPEF and the functional SDC, and for the cluster
the SDC of each mode (`func`, `mbist`, `shift`). It first runs `make
check-views` on the ECO's views (against its flat timing at both corners and
its routed layout). The partition's files are release 1.0's: no input of its
layout has changed since, and its sign-off figures equal its record. The
cluster's abstract and mode SDCs are byte for byte release 1.0's; its GDS,
netlist, SPEF and Liberty views are the ECO's, and the chip takes them
together. `make handoff LEVEL=tlc_chan` and `make handoff LEVEL=tlc_cluster`
still build one level's files in its build folder (release 1.0's cluster).
They are built, not committed.

- `doc/integration.rst`: outline, abutment, pins, clocks and insertion
  delays, port budgets, resets and mode pins, supplies and IR shares, how the
  abstracts are read, and which figures are estimates.
- `doc/pins/`: pin orders of both levels, generated from the routed layouts
  by `scripts/pin_order.py`, which also finds ECO e1's pin order equal to
  top-08's.
- `doc/timing.rst`: timing results per level, mode and corner from the sign-off
  runs of the partition, top-08 and ECO e1, and flat timing of both clusters.
- `doc/test.rst`: the BIST session over APB, the March elements, result
  decoding, and the scan chains and how a shift is run.
- `doc/interface.rst` (ports and registers), `doc/plan.rst` (the
  specification and floorplan), `doc/design_review.rst` (the review table),
  `doc/flat_timing_and_targets.rst` and `tb/gl/README.rst` (own checks),
  `doc/protocol_models.rst`.

Runs are recorded in `runs/` (`runs/README.rst` lists the records); the
summary lines of the last sign-off runs are in `runs/signoff/`.

## Use

The test command, which CI runs, is `make ci` (`scripts/ci.sh`). It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the bench of ECO e1 and the erratum's directed bench and sweep on
its RTL, the partition flow through placement with its constraint and
floorplan checks and the equivalence proof, the partition's routing and
views, the cluster's placement, and the early constraint checks of both
levels on their placed layouts.

- `make place LEVEL=tlc_chan` (stages `synth` to `place`), then `cts`,
  `grt`, `route`, `fill`, `eco`, `final`, `gds`, `views`; the same with
  `LEVEL=tlc_cluster` after the partition's views. Stages redo when the
  content of a file they read changes. The long stages run on 8 threads and
  the rest on `THREADS` (4 by default); a stage repeats exactly only at the
  same count, and two clean builds at these counts gave the same layouts.
- `make signoff` rebuilds both levels and ECO e1 from a clean checkout
  (about 10 minutes on this machine), runs the sign-off command on the
  partition (about 20 minutes), then on the cluster (`tlc_cluster`, release
  1.0) and on ECO e1 (`tlc_cluster-e1`, release 1.1) side by side (about two
  hours each), and the project's own checks on both clusters beside them.
  `SIGNOFF_FLAGS` takes `--record` or `--release`; with `--record` the ECO's
  run follows the cluster's, since both write `runs/signoff.csv`.
- Own checks: `make scan-shift`, `make reset-x` (either level),
  `make gate-bist`, `make flat-timing` and `make targets`, each with a
  `-cases` target that shows it failing on a spoiled input; `make
  view-check` (partition views against flat timing, seen failing on the
  views before they carried the derates) and `make check-views
  LEVEL=tlc_cluster` (seen failing on a spoiled copy of the views); `make
  bist-irq-reset` and `make bist-irq-sweep` (erratum E1, failing on the
  frozen RTL); `make eco-checks` (the directed bench and sweep on ECO e1's
  RTL, and the gate-level checks, flat timing, targets and both view checks
  on its layout); `make pin-order` (fails where the ECO moved a pin).
- `make eco-cluster` builds ECO e1 from the cluster's final database.
- `make model` runs the protocol models (outside CI; needs the Debian
  package rumur).

The project needs the installed `signoff` command, whose verdict is the
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which are named with their versions in `tools/README.rst`.
