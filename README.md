# Tagged-memory line codec cluster

`tlc_cluster` sits between a coherent fabric's home agent and eight DRAM
schedulers in ASAP7 at 1.0625 GHz (941 ps at SS). Each channel partition
(`tlc_chan`, hardened once and placed eight times) encodes 64-byte lines with
four capability tags under SEC-DED, compresses zero-tag lines into chopped
bursts, and keeps writes in flight in a two-bank pending buffer with a
one-cycle address CAM. The top holds the March C- memory BIST controller for
all 32 SRAMs, the APB register file on its own clock and the error counters.

<img src="doc/images/tlc_cluster_routed.png" alt="routed tlc_cluster" width="100%">

The routed cluster of release 1.2 (commit 0e9f0fa), drawn from its final DEFs by
`make picture` without the supply grid: the eight partitions (blue) in one
row with their SRAMs (purple) and standard cells (grey), the top's cells in
the corridor below them and in the arm at the west end, the clock trunk
(red) from the `clk` pin under the channel between partitions 3 and 4 to the
eight taps, and the other clock nets (green). The notch over partitions 1 to
7 is left for the home agent. The routed partition is in
`doc/images/tlc_chan_routed.png`.

## Release 1.2

Release 1.2 is the power and area recovery of release 1.1: the same function,
ports, protocol, latencies, modes and test features, for less power and
fewer cells. Its figures below come from
the record runs of sign-off at both levels on the layouts of commit 0e9f0fa
(`runs/signoff/tlc_chan.release-1.2-record.txt`,
`runs/signoff/tlc_cluster.release-1.2-record.txt`) and from the own checks on
the same builds.

Release 1.2 is commit 20a87d0. A clean checkout of it passed `make signoff
SIGNOFF_FLAGS=--release` (exit 0, 163 minutes, `runs/signoff-04.rst`):
SIGNOFF PASS for `tlc_chan` (30 checks) and `tlc_cluster` (30 checks), the
lock and both records compared (24 and 21 figures), and every own check on
the final netlists (scan shift through every chain, the four-state reset
check, the BIST session, flat timing in every mode at both corners, 27 of 27
targets, both view checks, and the erratum's directed bench and sweep). CI
passed 13 of 13 on that commit. Later commits change only documents and
records: this README, `runs/signoff-04.rst`, `runs/signoff/*release-1.2.txt`
and `doc/timing.rst` (generated from the release run's sign-off folders).

What changed (doc/plan.rst, Power; runs/rel12-01.rst and runs/rel12-02.rst):

- RTL. Erratum E1 is fixed in `rtl/` (`apb_block_q` in `tlc_xing_result`),
  so the cluster is built with the fix and the register is scanned. 83 clock
  gates more (97 a partition) clock the registers that load on few cycles,
  chosen from their load rates at the workload (`make load-rates`). A gate
  of a register with a reset also opens on reset, and every gate takes its
  test enable from `scan_en`.
- Clock. The partition's tree is SLVT with copied gates, the top's trunk is
  SLVT on 0.16 um M6 and M7 wires, and the top's own registers are balanced
  to the partitions' port registers at SS and at FF.
- Hold. Hold repair uses the kit's hold cells and repairs missed ends only.
  Each fabric and channel input path into a partition is repaired at one
  level: the partition repairs those inputs against -51 ps, what the top
  delivers at worst, and the top repairs six handshake inputs, whose deep
  branches a partition's padding would slow (`constraints/tlc_chan.ports.sdc`).
- Outline. The partition is 186.624 by 94.5 um (1.1: 190.08 by 96.12), and
  the cluster's box 1,588.956 by 189.5 um (1.1: 1,616.604 by 191.12). No pin
  changed side, layer or order, but every pin moved with the outline
  (`doc/pins/`, Changes since commit 1f63c41).

| target of 1.2 | 1.1 (release run of 1f63c41) | 1.2 | met | run |
|---|---|---|---|---|
| partition power, TT workload, at most 56.4 mW | 59.33 mW (24.78 standard cells) | 55.91 mW (21.37 standard cells, target 21.8) | yes | partition record run |
| cluster power, at most 465 mW | 489.44 mW | 458.28 mW (8 x 55.91 + 11.0 of top) | yes | cluster record run |
| partition hold buffers, at most 2,500 | 3,937 | 1,624 | yes | `make targets` |
| top hold buffers, at most 8,000 | 18,944 | 1,173 | yes | same |
| placed top cells, at most 34,000 | 44,270 | 26,433 | yes | same |
| clk at the port registers, SS, at most 540 ps | 644 | 522.8 | yes | same |
| top's registers against port registers, SS / FF, within 10 ps | -0.2 / -10.4 ps | +3.9 / +0.9 ps | yes | same |
| port registers within 30 ps of their mean, every corner | +17.3 / -19.9 ps (SS) | +23.7 / -19.0 (SS), +22.0 / -17.2 (FF), +22.5 / -17.0 ps (TT) | yes | same |
| flat timing setup at SS, every mode, at least +10 ps | +1.52 ps | +13.25 ps | yes | `make flat-timing` |
| flat timing hold at FF, at least 0 | +11.09 ps | +1.40 ps | yes (the margin is smaller) | same |
| each input path's hold repaired at one level | no | fabric and channel inputs yes; `scan_in` shift paths at both | no | `runs/rel12-02.rst` |
| hold cells within 10% for margins 5 ps apart | 10,724 and 18,944 (top) | 672 and 1,169 (+74%) on the 1.2 partition flow; 527 and 568 (+7.8%) with chains ordered on the tree, not taken | no | same |
| both levels SIGNOFF PASS with lock and records | yes | partition 30 checks, cluster 30 checks, records 24 and 21 of their figures | yes | release run of 20a87d0 |
| own targets of 1.1 (21) and 1.2 | 21 of 21 | 27 of 27 | yes | `make targets` |

Open in 1.2 (signoff/pending lists each):

- The hold count still moves with the hold margin (`hold-margin-stability`
  in `signoff/pending`): 672 and 1,169 hold cells at 5 and 10 ps. Ordering
  the scan chains again once the clock tree stands met the 10% target in
  trial partitions (527 and 568), but came too late to be built into the
  cluster and signed off.
- Shift paths into the partitions' `scan_in` pins are repaired at both
  levels (`scan-in-hold-both-levels`), and the top's hold cells were not all
  classified.
- Some margins of 1.1 are smaller (`margins-against-1.1`): partition setup
  +24.6 ps (+33.9) and hold +5.0 ps (+11.0), flat timing hold +1.40 ps
  (+11.09), on a handshake input that the top repairs.
- The hold budget of -51 ps comes from one cluster layout, and no check
  guards it; partitions 4 to 7 are padded about 30 ps more than they need.
- Mutant survivors: partition `tlc_chan.sv:358` and cluster
  `tlc_read_path.sv:330` move only the drain's pick or a tag port by a cycle,
  which the Interface document does not bound; the other survivors are
  proved equivalent or caught by `make mutant-tests` (`runs/mutants-01.rst`).
- `clk` enters on the south edge under the channel between partitions 3 and
  4, so the schedulers of channels 3 and 4 must leave that gap to the chip's
  clock route.
- Sign-off's IR drop feeds the top at its M9 supply pins, as the chip has
  given no bump map, and power and drop rest on typical-only SRAM models, so
  both are estimates.
- The planned sizes of 27,000 cells a partition and 12,000 of top logic are
  not reachable at any `PEND_DEPTH` from 16 to 32 (doc/plan.rst, Sizes).

## Releases 1.0 and 1.1

Release 1.1 (commit 1f63c41) is the cluster of release 1.0 with ECO e1, which
fixes erratum E1 on release 1.0's routed database. Release 1.0 (commit
ba93a30) carries the erratum, and software clears `IRQ.bist_done` a second
time after the reset that leaves BIST mode. Both passed `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout (`runs/signoff-02.rst`,
`runs/signoff-03.rst`). This tree no longer holds ECO e1 or release 1.0's
cluster build, since its patch does not apply to an `rtl/` that holds the
fix. Each release is rebuilt from its own commit, in a checkout beside the
project's tree with `build` linked to an empty folder:

    git clone <this repository> tlc-1.1 && cd tlc-1.1 && git checkout 1f63c41
    ln -s /var/cache/tlc-1.1 build && make signoff SIGNOFF_FLAGS=--release
    make handoff          # build/handoff/release-1.1

The same with ba93a30 rebuilds release 1.0. Their READMEs give their figures.

## Targets and results

Figures of release 1.2, from the record runs of sign-off at both levels on the
builds of commit 0e9f0fa and from the own checks on the same builds (`make
flat-timing`, `make targets`, `make check-floorplan`, `make scan-shift`,
`make reset-x`, `make gate-bist`, `make cell-census`). Figures that rest on
the SRAMs' typical-only models (SRAM paths, power, IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| write throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | sign-off bench, both levels |
| read throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | same |
| read-hit latency | beat 0 by T+6 | at most 6 cycles over every run (goal) | partition sign-off |
| channel data latency | beat 0 by R+7 | at most 7 cycles over every run (goal) | same |
| partition setup, every mode and corner | >= 0 | +24.6 ps (SS) | partition sign-off |
| partition hold, every mode and corner | >= 0 | +5.0 ps (FF) | same |
| cluster setup and hold, every mode and corner | >= 0 | 63 of 63 items; worst +13.6 ps setup, +6.2 ps hold | cluster sign-off |
| flat timing, both levels, every mode | >= 0 | +13.25 ps setup (`g_relay[0]` into `u_mbist.result[0]`, SS; +17.00 ps across a partition's edge on `ch1_wr_ready`), +1.40 ps hold (`ch7_rd_ready` into partition 7's read path, mbist, FF) | `make flat-timing` |
| partition views against flat timing | (own bound, 5 ps) | no port group read over 2.6 ps better than flat, net of the sessions' reference registers; `make check-views`: every judged port from 11.78 ps worse to 3.26 ps better | `make view-check` |
| partition IR drop | <= 0.6% (share of 3%) | 0.49% VDD, 0.52% VSS | partition sign-off |
| cluster IR drop | <= 2.4% (top's share) | 1.15% VDD, 1.45% VSS | cluster sign-off |
| partition outline | die <= 19,640 um2 | 186.624 x 94.5 um (core 184.464 x 92.34), 17,636 um2 | partition sign-off (goal) |
| cluster outline | bounding box <= 325,600 um2 | 1,588.956 x 189.5 um, 301,107 um2; the L 210,738 um2 | cluster sign-off (goal), `make targets` |
| partition utilization | 54% | 54.15% placed (floorplan check, 0.3-point band); 56.0% routed | `make check-floorplan`, `make targets` |
| channels between partitions | <= 12 um | 11.952 to 12.000 um | `make targets` |
| SLVT share | <= 32% | 3.9% partition, 3.7% top, 3.9% cluster | same |
| SRAM-pin setup slack, func | >= 47 ps | 97.15 ps to, 79.43 ps from the SRAMs | same |
| port-register clock arrival | within 30 ps of the mean | +23.7/-19.0 ps at SS over all eight partitions | same |
| partition size | about 27,000 cells | 32,557 synthesized, 38,449 placed | partition sign-off, `make cell-census` |
| top logic | about 12,000 cells | 6,242 synthesized, 26,433 placed (1,173 hold buffers) | cluster sign-off, `make cell-census` |
| scan | chains <= 300 | 32 chains of 263 or 264 flops in the partition, 264 chains at the top, all shifted intact | `make scan-shift`, both levels |
| reset | no unknown control output | none, both levels | `make reset-x` |
| BIST on final netlists | session passes, faults reported | 4 of 4 runs (one passing session of 2,635 cycles, three injected faults located) | `make gate-bist` |
| coverage | 90% lines and branches | 99.4%/99.0% partition, 99.7%/99.2% cluster | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 17, cluster 26 and 18; every survivor but two has a proof or a directed bench (`runs/mutants-01.rst`) | sign-off mutants |
| power, TT workload | (none) | 55.9 mW a partition, 458.3 mW the cluster (1.1: 59.3 and 489.4) | sign-off power, both levels |

## Hand-off

`make handoff` builds the hand-off of release 1.2 in
`build/handoff/release-1.2`, 19 files with `MANIFEST.sha256`: for the
partition (`tlc_chan/`) and the cluster (`tlc_cluster/`) the GDS, the LEF
abstract, Liberty at the slow, fast and typical corners, the netlist, the
SPEF and the functional SDC, and for the cluster the SDC of each mode
(`func`, `mbist`, `shift`). It first runs `make check-views` on the
cluster's views (against its flat timing at both corners and its routed
layout). `make handoff LEVEL=tlc_chan` and `make handoff LEVEL=tlc_cluster`
build one level's files in its build folder. They are built, not committed.
The chip must take every view of 1.2 again, since the outlines, the pins'
places, the insertion delays and the hold budgets at the partitions' pins
changed (`doc/integration.rst`, Changes from release 1.1).

- `doc/integration.rst`: outline, abutment, pins, clocks and insertion
  delays, port budgets, resets and mode pins, supplies and IR shares, how the
  abstracts are read, and which figures are estimates.
- `doc/pins/`: pin orders of both levels, generated from the routed layouts
  by `scripts/pin_order.py` (`make pin-order`), with what moved against
  release 1.1.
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
levels, the erratum's directed bench and sweep, the partition flow through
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
  E1's bench and sweep); `make mutant-tests` (a directed bench of tag
  updates that meet a read, which fails on a copy of the RTL that loads the
  lookup stage from the read port); `make pin-order`; `make load-rates`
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
