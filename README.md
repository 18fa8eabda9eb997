# Tagged-memory line codec cluster

`tlc_cluster` sits between a coherent fabric's home agent and eight DRAM
schedulers in ASAP7 at 1.0625 GHz (941 ps at SS). Each channel partition
(`tlc_chan`, hardened once and placed eight times) encodes 64-byte lines with
four capability tags under SEC-DED, compresses zero-tag lines into chopped
bursts, and keeps writes in flight in a two-bank pending buffer with a
one-cycle address CAM. The top holds the March C- memory BIST controller for
all 32 SRAMs, the APB register file on its own clock and the error counters.

![routed tlc_cluster](doc/images/tlc_cluster_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
protocol models are described in `doc/protocol_models.rst`. The project's own
checks are described in `doc/flat_timing_and_targets.rst` and
`tb/gl/README.rst`. Runs are recorded in `runs/` (`runs/chan-08.rst`,
`runs/top-05.rst` and `runs/top-06.rst` for the sign-off runs), with the
summary lines of the sign-off reports in `runs/signoff/`. The picture above is
the routed cluster of commit 4568cb9. The routed partition is in
`doc/images/tlc_chan_routed.png`.

## Status

The partition is signed off: `signoff run signoff/tlc_chan.toml --record`
gave SIGNOFF PASS at commit 6654ea2 (28 checks passed; RTL and layout of
486341d, unchanged since), as it had at 486341d (`runs/signoff/tlc_chan.txt`).

The cluster is signed off: `signoff run signoff/tlc_cluster.toml --record`
gave SIGNOFF PASS at commit 2b7aec8 (29 checks passed, in 111 minutes on 8
cores), on the RTL of 486341d and the layout of 4568cb9, with the partition's
sign-off report of 6654ea2 for the levels check (`runs/signoff/tlc_cluster.txt`,
`runs/top-06.rst`). The run before it, on the same layout, failed only because
a pending row for the earlier IR drop miss no longer covered a failure.
`signoff/pending` is empty. The test command (`make ci`) passed on a clean
clone at 1f4d0eb (10 of 10 steps, about 18 minutes); later commits change
records and documents only.

RTL freeze: the RTL of both levels is frozen at commit 486341d. Later
commits change benches, own check scripts, the cluster's layout flow (its
grid and repair margins at 4568cb9), the Makefile, the sign-off
configuration and documents only.

Final outlines, for the specification's limits: the partition is
197.10 x 99.63 um (core 194.94 x 97.47 um, 19,001 um2), the cluster's die is
the L in a 1,672.764 x 194.63 um box, with an area of
1,672.764 x 129.63 + 209.142 x 65 = 230,435 um2 (see the plan, Top outline).
The partition is 52.7% full (6,768 um2 of cells with taps and 3,248 um2 of
SRAMs over its core, as `make targets` counts them; sign-off's cell area,
without the taps, is 6,718 um2); the L is 70.4% full by the same rule
(157,097 um2 of partitions and 5,210 um2 of the top's cells at 4568cb9),
49.9% of the bounding box.

## Targets and results

Figures from the sign-off runs and own checks named, on the RTL of commit
486341d, the partition's layout of 486341d and the cluster's layout of
4568cb9. Figures that rest on the abstract SRAM models (SRAM paths, power,
IR drop) are estimates.

| target | specification | measured | run |
|---|---|---|---|
| write throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | sign-off bench, both levels |
| read throughput, lowest partition | 1.0 beat/cycle | 1.000 (partition and cluster) | same |
| read-hit latency | beat 0 by T+6 | at most 6 cycles over every run (goal) | partition sign-off |
| channel data latency | beat 0 by R+7 | at most 7 cycles over every run (goal) | same |
| partition setup, SS, every mode | >= 0 | +46.1 ps | partition sign-off |
| partition hold, FF, every mode | >= 0 | +10.7 ps | same |
| cluster setup and hold, every mode | >= 0 | +33.2 ps setup, +14.3 ps hold in sign-off (63 of 63 items, partitions by their Liberty views); +40.2 ps and +22.4 ps in the flow | cluster sign-off |
| flat timing, both levels, every mode | >= 0 | +15.1 ps setup, +11.1 ps hold (+15.9 ps across a partition's edge) | `make flat-timing` |
| partition IR drop | <= 0.6% (share of 3%) | 0.42% | partition sign-off |
| cluster IR drop | <= 2.4% (top's share) | 1.00% VDD, 0.98% VSS | cluster sign-off |
| partition utilization | 54% | 52.7% | `make targets` |
| channels between partitions | <= 12 um | 11.988 um | same |
| SLVT share | <= 32% | 8.2% partition, 0.5% top, 7.2% cluster | same |
| SRAM-pin setup slack, func | >= 47 ps | 97.4 ps to, 92.9 ps from the SRAMs | same |
| port-register clock arrival | (own budget) | within +20.9/-18.0 ps of the mean across all eight partitions | same |
| partition size | about 27,000 cells | 35,773 logic cells, 45,007 placed (PEND_DEPTH 16) | partition sign-off |
| top logic | about 12,000 cells | 6,257 synthesized | cluster synthesis |
| scan | chains <= 300 | 32 chains of up to 264 flops in the partition, 264 chains at the top, all shifted intact | `make scan-shift` |
| reset | no unknown control output | none, both levels | `make reset-x` |
| BIST on final netlists | session passes, faults reported | every BIST run of the bench passes | `make gate-bist` |
| coverage | 90% lines and branches | 99.4%/99.0% partition, 99.7%/99.2% cluster | sign-off coverage |
| mutants | 26 of 30 and 14 of 20 | partition 29 and 18; cluster 27 and 19 | sign-off mutants |
| power, TT workload | (none) | 59.7 mW a partition, 495.3 mW the cluster | sign-off power, both levels |

## Open items

- The planned partition size of 27,000 cells is not reachable: every
  PEND_DEPTH from 16 to 32 synthesizes above 35,000 cells, so the nearest
  depth (16) is used and the planned size needs correcting. The top's own
  logic is 6,257 cells against the planned 12,000.
- Mutants that survive and are taken as equivalent (reasons in
  `runs/top-05.rst` and the bench commits): the reset bypass inverter's input
  stuck at 0, the reducer's `code_valid` stuck at 1, the decoder's
  `fix_valid` stuck at 1 (all three survived the cluster's sign-off run at
  2b7aec8). Still to be caught by a better test: element 0 of the March
  sending clears instead of writes (an earlier draw; needs another fault model),
  the read path's `res_bank` stuck at 1 in `hit_first && res_bank`
  (`tlc_read_path.sv:330`, timing only), and in the partition
  `tlc_chan.sv:358`, `tlc_fab_in.sv:192` and `tlc_rmw.sv:214`, which no
  stimulus within the interface rules is known to reach.
- Sign-off's fast corner reads the top's clock trunk about a fifth slower than
  the flow does, so the top's ECO keeps a 20 ps hold margin, which pads many
  endpoints with hold buffers (52,766 placed cells at the top).
- The partitions' Liberty views read the paths from the cluster's ports into
  a partition about 40 ps better than flat timing does, so the top's repair
  keeps a 30 ps setup margin; the cluster's sign-off, which reads the views,
  does not see that difference. Flat timing (`make flat-timing`) is the check
  of those paths.
- Sign-off's IR drop analysis takes each partition as one load at the middle
  of its supply pins; the top's grid has M7 straps at the pins' 2.7 um pitch
  over the partitions partly for that reason (`runs/top-06.rst`). The real
  spread of a partition's current is not modelled at the top.

## Use

The test command, which CI runs, is `make ci` (`scripts/ci.sh`). It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the partition flow through placement with its constraint and
floorplan checks and the equivalence proof, the partition's routing and
views, the cluster's placement, and the early constraint checks of both
levels on their placed layouts.

- `make place LEVEL=tlc_chan` (stages `synth` to `place`), then `cts`,
  `grt`, `route`, `fill`, `eco`, `final`, `gds`, `views`; the same with
  `LEVEL=tlc_cluster` after the partition's views. Stages redo when the
  content of a file they read changes. The long stages (tree, global and
  detailed routing, ECO) run on 8 threads at both levels and the rest on
  `THREADS` (4 by default); the figures here come from those counts, and a
  stage repeats exactly only at the same count.
- `make handoff` writes the hand-off views of a level (GDS, LEF and Liberty
  of the partition, netlist, SPEF, SDC, picture).
- `make signoff` rebuilds both levels from a clean checkout, runs the
  sign-off command on both and then the project's own checks.
- Own checks: `make scan-shift`, `make reset-x` (either level),
  `make gate-bist`, `make flat-timing`, `make targets`, each with a
  `-cases` target that shows it failing on a spoiled input.
- `make model` runs the protocol models (outside CI; needs the Debian
  package rumur).

The project needs the installed `signoff` command, whose verdict is the
sign-off, and the team's synthesis, layout, simulation and equivalence tools,
which are named with their versions in `tools/README.rst`.
