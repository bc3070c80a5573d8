# Herkimer-LL link-tile cluster

Herkimer-LL terminates eight 24G SAS phys in packet mode and hands their frames to an expander
crossbar. Each phy has a link tile (`link_tile`, sign-off name `tile`) that splits, descrambles
and checks received frames, packs, scrambles and appends CRC to transmitted ones, runs the
connection and credit protocol, and rate-matches slower connections through two 256 x 128
SRAMs. The tile is hardened once and placed eight times in the cluster (`link_cluster`, sign-off
name `cluster`) around a center column with the connection arbiter, the configuration decoder,
the timer and the reset synchronizers. The kit is ASAP7 and the core clock is 1.0 GHz at the SS
corner, with a second grade at 1.1 GHz (release 1.2). The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed tile of release 1.1, 53.9 x 180.6 um](doc/images/tile.png)

The routed cluster of release 1.1, 477.1 x 195.8 um, is in [doc/images/cluster.png](doc/images/cluster.png).

## Release 1.3

Release 1.3 brings both revision-B changes to the 1.1 GHz grade as a metal-only respin of the
grade's routed tile (`tile_1100_b_status`, `tile_1100_b`), and signs off the fallback of both
grades at the cluster level: eight change-2 tiles in the frozen cluster (`cluster_b_status`,
`cluster_1100_b_status`), beside `cluster_1100_b`. The ECO scripts, RTL patches and bench patches
are revision B's, unchanged, and the grade's revision B builds source trees of its own. Each
frozen start's final DEF is held to its release's digest (`signoff/released_masks.txt`) before
any ECO or cluster import runs on it, and the base-layer comparison then runs against it. The
plan's section Revision B of the 1.1 GHz grade gives the decisions, and
[runs/grade_revision_b.rst](runs/grade_revision_b.rst) the runs.

Release 1.3 is marked on commit ae7891f. `make signoff` builds and signs off twelve
configurations, and it ran once from a fresh clone of ae7891f, with an empty build folder and an
empty HOME, in 3 h 59 min, with two sign-off runs side by side at 7 threads each
(`make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS="-j 7" SIGNOFF_RELEASE="..."`, the five new
configurations named in `SIGNOFF_RELEASE`). It gave SIGNOFF PASS on all twelve, the five new ones
under the release bars (`--release`), every record check passed, and every own script passed
([runs/clean_checkout_1_3.rst](runs/clean_checkout_1_3.rst)). The four frozen starts' final DEFs
have their releases' digests, and all twelve final DEFs are byte for byte those of the working
build of [runs/grade_revision_b.rst](runs/grade_revision_b.rst).

![Routed tile of the 1.1 GHz grade at the B stepping (tile_1100_b), 53.9 x 180.6 um](doc/images/tile_1100_b.png)

`make grade-b-picture` drew it from the working build's final DEF of `tile_1100_b`, which is byte
for byte that of the clean-checkout run (sha256 3fbb6727...). It differs from the grade's revision
A only in a few routes around region 1_3. Each B-stepping cluster's own layout is its revision A's,
so the pictures of the clusters of releases 1.1 and 1.2 stand for them.
Every figure below comes from the clean-checkout run of ae7891f. The cluster's own cells pass the
sign-off `rtl` check with every register proved.

| Figure | `tile_b_status`, `cluster_b_status` | `tile_b`, `cluster_b` | `tile_1100_b_status`, `cluster_1100_b_status` | `tile_1100_b`, `cluster_1100_b` | Run |
|---|---|---|---|---|---|
| Sign-off | PASS, 30 checks; PASS, 30 checks under the release bars | PASS, 30 checks each | PASS, 30 checks each, under the release bars | PASS, 30 checks each, under the release bars | sign-off runs |
| Setup and hold, tile | +63.8 ps, +6.7 ps | +63.2 ps, +6.7 ps | +27.3 ps, +8.2 ps | +27.2 ps, +8.2 ps | sign-off runs |
| Setup and hold, cluster | +62.9 ps, +5.9 ps | +62.9 ps, +5.9 ps | +30.7 ps, +6.6 ps | +30.7 ps, +6.6 ps | sign-off runs |
| Flat timing, setup at SS and hold at FF, both modes | +52.9 ps, +8.3 ps | +52.9 ps, +8.3 ps | +18.0 ps, +8.8 ps | +18.2 ps, +8.8 ps | `make flat-timing-b`, `make cluster-1100-b-status-flat-timing`, `make cluster-1100-b-flat-timing` |
| Port-register spread, SS and FF | 23.5 ps, 17.9 ps | 23.5 ps, 17.9 ps | 24.0 ps, 21.0 ps (bar 45 ps) | 24.0 ps, 21.0 ps (bar 45 ps) | the same flat timing runs |
| Credit loop at SS | 234.5 ps | 234.5 ps, 240.7 ps through change 1's AND | 159.0 ps (bar 133 ps) | 139.5 ps, and 139.5 ps through change 1's AND (bar 100 ps) | tile flow's final reports and ECO logs, `make grade-b-loop` |
| Spares left, least region and least region that revision B draws on | 2.46%, 2.88% | 2.46%, 2.88% | 2.29%, 2.85% | 2.29%, 2.80% | the spare check in `make tile-b-status-checks`, `make tile-b-checks` and `make grade-b-checks` |
| Tile power at the workload, TT | 15.99 mW | 15.99 mW | 17.74 mW | 17.74 mW (bar 18.0 mW) | sign-off power check |
| Tile IR drop | 0.34% | 0.34% | 0.35% | 0.35% | sign-off IR check |
| Base layers through V0 | 16 layers, no XOR shape, tile and cluster | 16 layers, no XOR shape | 17 layers (SLVT too), no XOR shape, tile and cluster | 17 layers, no XOR shape, tile and cluster | `make base-layers` |
| Frozen goals: cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off goals check |
| Equivalence, final netlist against the resynthesis | every point decided | every point decided | 372 outputs, 5,159 registers, 5,146 clocks and resets, 278 SRAM inputs, all decided | the same | sign-off `equiv` check |
| Equivalence, patched RTL against the resynthesis | 4,849 of 5,157 registers proved, 308 points on random cycles; equivalence tool EQUIVALENT | 4,851 of 5,157 proved, 306 points on random cycles; equivalence tool EQUIVALENT | 4,849 of 5,159 proved, 310 points on random cycles; equivalence tool EQUIVALENT | the same | sign-off `rtl` check; `make tile-b-status-equiv tile-b-equiv grade-b-equiv` |

## Release 1.2

Release 1.2 adds a second speed grade, the cluster at 1.1 GHz (0.909 ns at SS), as the
configurations `tile_1100` and `cluster_1100`. The grade has revision A's function, ports and
outline, and is implemented again from synthesis as a mask set of its own. Its RTL is release
1.1's with one patch (`grade/ready_select/rtl.patch`), in which the crossbar's late handshake
inputs only select between values worked out from registers; it is proved equal to the text
that it patches and has directed tests of its own. Its settings stand in `flow/tile_1100.mk` and
`flow/cluster_1100.mk`, and the plan's section The 1.1 GHz grade gives them with the derivation of
the tile budgets. Release 1.1's five configurations are built as before. Release 1.2 is marked on
commit 2f768b9: one run of `make signoff` from a fresh clone of that commit, with an empty
build folder and an empty HOME, gave SIGNOFF PASS on all seven configurations, with every own
script passing, and `signoff run --release` passed on `tile_1100` and `cluster_1100`
([runs/clean_checkout_1_2.rst](runs/clean_checkout_1_2.rst)). The five released configurations
gave release 1.1's sign-off figures, and the final DEFs of `tile` and `cluster` are byte for byte
those of a build of d273c07. A second clean-checkout run, of 59cbd50 (2f768b9's code with the
grade's reset check in `make grade-checks`), gave the same verdicts, figures and final DEFs, and
its reset check passed at both levels of the grade.

![Routed tile of the 1.1 GHz grade, 53.9 x 180.6 um](doc/images/tile_1100.png)

The routed cluster of the grade is in [doc/images/cluster_1100.png](doc/images/cluster_1100.png).
Every figure of the grade below comes from the clean-checkout run of 2f768b9 unless the row
names another run. Release 1.1's column is its clean-checkout run of d273c07, as in the table of
release 1.1, and where that table has no such figure, from the same run of 2f768b9, whose
`tile` and `cluster` layouts are d273c07's byte for byte. The two pictures and the revision-B
trial come from the working build of trial t5 at 5849e04 and 8572b26, whose final DEFs of
`tile_1100` and `cluster_1100` are byte for byte those of the clean-checkout run.

| Figure | 1.0 GHz grade (release 1.1) | 1.1 GHz grade (release 1.2) | Run |
|---|---|---|---|
| `clk` period in `func` | 1.000 ns | 0.909 ns | locked limits |
| Setup at SS, tile, sign-off | +63.8 ps | +27.2 ps | sign-off runs |
| Hold at SS and FF, tile, sign-off | +6.7 ps | +8.2 ps | sign-off runs |
| Setup and hold, cluster, sign-off | +62.9 ps, +5.9 ps | +30.7 ps, +6.6 ps | sign-off runs |
| Flat timing, setup at SS and hold at FF, both modes | +52.9 ps, +8.3 ps | +17.8 ps, +8.8 ps | `make flat-timing` and `make grade-checks` |
| Tile power at the workload, TT | 15.99 mW | 17.74 mW (bar 18.0 mW) | sign-off power check |
| Tile leakage, TT | 0.266 mW | 0.287 mW | sign-off power check (release 1.1's figure from the clean-checkout run of 2f768b9, whose tile is d273c07's) |
| Cluster power at the workload, TT | 133.5 mW | 148.1 mW | sign-off power check |
| Cluster's own leakage, TT (the tiles' apart) | 0.003 mW | 0.004 mW | sign-off power check (release 1.1's from the same run) |
| Tile cells, RVT, LVT, SLVT | 21,779: 81.9%, 18.1%, 0% | 22,298: 79.0%, 11.0%, 10.0% | `make grade-cells` in the clean-checkout run |
| Tile cells by class: logic, registers, clock gates, clock tree | 13,471, 5,145, 86, 351 | 13,628, 5,145, 121, 341 | `make grade-cells` in the clean-checkout run |
| Tile cells by class: spares, port, repair and hold buffers | 1,011, 610, 758, 347 | 1,018, 662, 620, 763 | `make grade-cells` in the clean-checkout run |
| Cluster cells (tiles aside), RVT, LVT, SLVT | 14,115: 92.2%, 7.8%, 0% | 14,834: 88.3%, 11.7%, 0% | `make grade-cells` in the clean-checkout run |
| Cluster cells by class: logic, registers, clock tree, port, repair and hold buffers | 5,337, 2,125, 161, 4,675, 1,281, 536 | 5,490, 2,125, 163, 4,675, 1,101, 1,280 | `make grade-cells` in the clean-checkout run |
| Tile outline, utilization (floorplan check) | 53.892 x 180.63 um, 52.5% | 53.892 x 180.63 um, 52.8% | `make tile-check`, `make grade-checks` |
| Cluster outline | 477.144 x 195.75 um | 477.144 x 195.75 um | sign-off size check |
| LEFs against release 1.1's | | outlines, classes, pins and pin shapes equal (681 in the tile, 4,716 in the cluster); obstructions differ | `make grade-lef-compare` |
| Credit loop at SS | 234.5 ps | 159.0 ps (bar 133 ps), 139.5 ps after change 1 in the trial | tile flow's final report of the clean-checkout run; `make grade-revb-trial` on trial t5's routed tile |
| Cluster hold buffers at the 10 ps margin | 536 | 1,280 | cluster flow's repair logs of the clean-checkout run |
| Cluster mean clock arrival at SS, sign-off | 345.9 ps | 343.9 ps | sign-off clock check |
| Tile mean clock arrival at SS, sign-off | 204.7 ps | 211.0 ps | sign-off clock check |
| Port-register spread, SS and FF | 23.5 ps, 17.9 ps | 24.0 ps, 21.0 ps (bar 45 ps) | `make flat-timing` |
| IR drop, tile and cluster | 0.34%, 0.22% | 0.35%, 0.25% (SRAMs at 3.3 mW) | sign-off IR check |

The grade meets every target of its own: sign-off in both modes at both levels, flat timing, hold
of 5 ps or more at both levels and flat, the spread, the credit loop, the tile's power under
18.0 mW, SLVT at 10.0% of the tile's cells, release 1.1's outlines and pins at 52.8%
utilization, IR drop, the spare bars (least region 2.29%, least heavy region 3.03%), and every
target of release 1.1 that does not depend on the period (latencies, frame time, bursts, channels,
layers, scan chains, reset, cell ceilings). Both revision-B ECO scripts ran unchanged on the
grade's routed tile, in the trial of `make grade-revb-trial`. Revision B of the grade is not
signed off in this release. The cluster's hold buffers are more than twice release 1.1's (see
Open items).

## Release 1.1

Release 1.1 is marked on commit d273c07. It recovers tile power and cells from release 1.0 at
their causes: clock gates inferred in synthesis and three gates in the connection unit's RTL,
gates sized to drive their leaves, scan chains kept within a clock gate, hold repair that stops
at its margin, power recovery above a setup margin, and an ECO stage on the routed cluster
([runs/power_recovery.rst](runs/power_recovery.rst)). One run of `make signoff` from a fresh
clone of d273c07, with an empty build folder and an empty HOME, rebuilt both revisions of both
levels from the RTL and gave SIGNOFF PASS for `tile`, `cluster`, `tile_b_status`, `tile_b` and
`cluster_b`, with every own script passing ([runs/clean_checkout.rst](runs/clean_checkout.rst)).
`signoff run --release` on each configuration, on the same builds, passed as well (29 checks
on `tile` and 30 on each other configuration, the record check included). The cluster's hold
buffers stay above the 469 that release 1.1 aimed at (see Open items).

| Figure | Release 1.0 (clean-checkout run of eb3d99e) | Release 1.1 (clean-checkout run of d273c07) |
|---|---|---|
| Tile power at the workload, sign-off, TT | 17.02 mW | 15.99 mW |
| Cluster power at the workload, sign-off, TT | 141.9 mW | 133.5 mW |
| Tile cells in the final layout (taps, fill and SRAMs aside) | 22,748 | 21,779 |
| Of these synthesized logic, clock gates | 18,278, 61 | 17,837, 86 |
| Of these placement and setup buffers, rebuilt logic, slew repair | 780, 273, 3 | 1,059, 475, 3 |
| Of these port buffers, spares, clock tree, hold repair | 623, 1,011, 356, 1,363 | 610, 1,011, 351, 347 |
| Center column and channels, cells (synthesized, final) | 7,421, 14,482 | 7,421, 14,115 |
| Cluster hold buffers (repair logs, 10 ps margin) | 851 | 536 |
| Tile outline | 9,764 um2 (54.05 x 180.63 um) | 9,735 um2 (53.89 x 180.63 um) |
| Cluster outline | 93,655 um2 (478.44 x 195.75 um) | 93,401 um2 (477.14 x 195.75 um) |
| Sign-off setup and hold, tile | +63.0 ps, +8.0 ps | +63.8 ps, +6.7 ps |
| Sign-off setup and hold, cluster | +71.6 ps, +7.1 ps | +62.9 ps, +5.9 ps |
| Flat timing, setup SS and hold FF | +63.9 ps, +7.6 ps | +52.9 ps, +8.3 ps |
| Credit loop at SS, revision A and `tile_b` (tile flow's final reports) | 236.6 ps, 203.9 ps | 234.5 ps, 234.5 ps |
| Tile clock arrival at SS, sign-off mean and latest register | 210.3 ps, 237.7 ps | 204.7 ps, 236.2 ps |
| Cluster clock arrival at SS, sign-off mean | 355.3 ps | 345.9 ps |

Power, hold, timing and outlines are the sign-off command's figures of each run. The cell
classes come from the instance names in each run's databases, and the latest tile register from
a timing of each run's final tile at SS ([runs/power_breakdown.rst](runs/power_breakdown.rst),
[runs/power_breakdown_1_1.rst](runs/power_breakdown_1_1.rst)). Hold buffers come from the
flows' repair logs ([runs/cluster_hold_buffers_1_1.rst](runs/cluster_hold_buffers_1_1.rst)).

## Release 1.0

Release 1.0 is marked on commit eb3d99e. One run of `make signoff` from a fresh clone of that
commit, with an empty build folder and an empty HOME, rebuilt both revisions of both levels from
the RTL (frozen at 280e55d; revision B is that RTL with the patches in `eco/`), and gave SIGNOFF
PASS for all five configurations: `tile`, `cluster`, `tile_b_status`, `tile_b` and `cluster_b`.
`signoff run --release` on each configuration, on the same builds, passed as well. Every own
script passed on the same builds
([runs/clean_checkout_eb3d99e.rst](runs/clean_checkout_eb3d99e.rst)). Its figures stand beside
release 1.1's in the table above.

## Targets

The table below holds release 1.1's targets and figures, which the clean-checkout runs of release
1.2 (2f768b9) and release 1.3 (ae7891f) repeated, with the record check passing. The 1.1 GHz
grade's targets and figures are in the table of release 1.2, with its open items under Open
items. Release 1.3's targets are in the second table below, every figure from the clean-checkout
run of ae7891f ([runs/clean_checkout_1_3.rst](runs/clean_checkout_1_3.rst)).

Every figure in the table comes from the clean-checkout run of commit d273c07 (`make signoff
SIGNOFF_FLAGS=--record` from a fresh clone, 00:27 to 02:25,
[runs/clean_checkout.rst](runs/clean_checkout.rst)): the sign-off command's reports for sign-off,
timing, power, IR drop, outline, cells and the bench figures, the own scripts for the rest, and
the flow's own reports of that run where a row names them. The final layouts of that run are the
ones the pictures were drawn from. The check counts are those of that run, whose record check
stood aside while the run wrote the recorded figures. A plain `make signoff` runs the record check too:
for release 1.0 (a plain run of 5a7e84b) that gave 29 checks on `tile` and 30 on each other
configuration, and the release runs below count it as well. Nothing is on the pending list, and
the one target of release 1.1 that stays missed is under Open items. "Bench" is the workload and
rate-match runs of the level's testbench, and the own checks are the scripts under
`signoff/checks/` and `flow/`, whose results stand in [runs/checks.csv](runs/checks.csv). Every
run that decided something has a record in [runs/](runs/README.rst).

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 28 checks | `tile_b_status` PASS, `tile_b` PASS, 29 checks each | met |
| Sign-off, cluster | SIGNOFF PASS | PASS, 29 checks | `cluster_b` PASS, 29 checks | met |
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +63.8 ps | +63.8 ps (`tile_b_status`), +63.2 ps (`tile_b`) | met |
| Hold, tile | 8 ps uncertainty, SS and FF | +6.7 ps | +6.7 ps, +6.7 ps | met |
| Core clock and hold, cluster | as the tile | setup +62.9 ps, hold +5.9 ps | setup +62.9 ps, hold +5.9 ps | met |
| Flat timing across both levels | no negative slack, SS and FF, both modes | setup +52.9 ps, hold +8.3 ps | setup +52.9 ps, hold +8.3 ps (`make flat-timing-b`) | met |
| Clock spread at cluster port registers, both levels | within 50 ps of their mean (5% of the period) | 23.5 ps at SS, 17.9 ps at FF (6,002 registers, 5,592 in the tiles) | 23.5 ps, 17.9 ps | met |
| Credit loop | at least 100 ps setup slack at SS | 234.5 ps | 234.5 ps after change 2 and with both, 240.7 ps through change 1's gate (the tile flow's final and ECO reports of the same run) | met |
| Tile latency | at most 8 cycles each way | receive 6, transmit 5 | 6, 5 | met |
| Cluster latency | at most 10 cycles each way | 6, 5 | 6, 5 | met |
| Frame time | at most 66 cycles a maximum-size frame | 66 | 66 | met |
| Rate-matched burst, full frames | at least 3 | 3 | 3 | met |
| Rate-matched burst, short frames | at least `desc_depth` (16) | 16 | 16 | met |
| Tile utilization | 53%, spares included | 52.5% placed | same cells | met |
| Tile outline | at most 10,000 um2 | 9,735 um2 (53.89 x 180.63 um) | same | met |
| Cluster outline | at most 95,000 um2 | 93,401 um2 (477.14 x 195.75 um) | same | met |
| Cluster channels | at most 12 um | north channel 11.8 um, south strip 3.3 um | same | met |
| Routing layers | tile M1 to M6, cluster M1 to M7 | as specified | as specified | met |
| Static IR drop | tile 2%, cluster 1% (3% shared) | tile 0.34%, cluster 0.22% | tile 0.34%, cluster 0.22% | met (estimate) |
| SLVT share | at most 32% of cells per level | 0% on both | 0% on both tiles | met |
| Spares | 2% of every 25 um region, 2.5% and two flops where revision B draws, on the final layout | least region 2.46%, least heavy region 3.04% | unwired spares: least region 2.46%, least region that revision B draws on 2.88% | met |
| Base layers | revision B equal to revision A through V0 | | 16 layers compared, no XOR shape, both tiles and the cluster | met |
| Kept units | untouched units equal in both revisions' synthesis | | 5 of 5 (`tile_b_status`), 4 of 4 (`tile_b`, whose patch changes `credit_check`) | met |
| Scan | 4 chains a tile, 34 in the cluster | 4 x 1,290 to 1,291 flops, 34 chains shift | 4 chains shift, both tiles | met |
| Reset | no control output unknown after reset | none unknown, both levels, and no gated register missed it | the same, both tiles | met |
| Tile cells | planned 18,000, ceiling 36,000 (estimate 26,000) | 18,405 synthesized | 18,141 and 18,140 synthesized from the patched RTL, the layout's cells unchanged | met |
| Center column cells | planned 7,500, ceiling 15,000 (estimate 14,000) | 7,421 synthesized, 14,115 routed | same | met |
| Cluster hold buffers | at most 469 (release 1.1) | 536, from the cluster flow's repair logs of the same run (851 in release 1.0) | same | missed, see Open items |
| `DESC_DEPTH` | planned 8, accepted 4 to 16 | 16 | 16 | set |
| Power | none (release 1.1: tile at most 16.15 mW) | tile 16.0 mW, cluster 133.5 mW (estimates) | tile 16.0 mW, cluster 133.5 mW | met |
| All cells | about 222,000 | 188,347 placed (14,115 in the column, 8 x 21,779 in the tiles, taps and fill aside), 154,661 synthesized | same | under, see the plan's Sizing |

| Release 1.3 target | Specification | Figure, clean-checkout run of ae7891f | Status |
|---|---|---|---|
| 1. Sign-off of the five new configurations | SIGNOFF PASS in both modes at each grade's period, frozen goals 0 | PASS on all five under the release bars; cells added, removed, resized, moved 0, 0, 0, 0 | met |
| 2. Base layers | every layer through V0 equal to the revision A of its grade | 0 differing: 17 layers for the grade's tiles and clusters, 16 for `cluster_b_status` | met |
| 3. Equivalence | final netlist equal to the resynthesis, every point decided; kept units gate for gate | `equiv` decided every point; kept units 5 of 5 and 4 of 4; the `rtl` check leaves 310 of 16,101 points to random cycles | met, with the `rtl` points under Open items |
| 4. Flat timing | setup not negative, hold 5 ps or more, SS and FF, both modes | +52.9 and +8.3 ps (`cluster_b_status`), +18.0 and +8.8 ps (`cluster_1100_b_status`), +18.2 and +8.8 ps (`cluster_1100_b`) | met |
| 5. Port-register spread | 50 ps at 1.0 GHz, 45 ps at 1.1 GHz | 23.5 and 17.9 ps; 24.0 and 21.0 ps | met |
| 6. Credit loop at SS | 100 ps in `tile_1100_b` through change 1's AND, 133 ps in `tile_1100_b_status` | 139.5 ps, 139.5 ps through the AND; 159.0 ps | met |
| 7. Sign-off hold | 5 ps or more, no hold buffer added | +5.9 to +8.2 ps, no cell added | met |
| 8. Spares in `tile_1100_b` | 2% of every region unwired | least region 2.29%, least region that revision B draws on 2.80% | met |
| 9. Tile power and IR drop | at most 18.0 mW, the grade's IR limits | 17.74 mW, 0.35% | met (estimate) |
| 10. Own checks on each new tile and cluster | scan shift, reset, bench figures, SLVT share | all pass; SLVT 10.0% in the grade's tiles, 0% elsewhere | met |
| 11. Released configurations | rebuilt with their recorded figures and digests | record checks passed on all seven; the four frozen starts' final DEFs have the released digests | met |
| Run time | the plan's 1.5 to 2 h on top of release 1.2's 2.7 h | 3 h 59 min in all, two sign-off runs side by side; the five new configurations' runs took 2 h 44 min | measured; the one-at-a-time time was not measured |

The SRAM has only a typical Liberty view, so every figure that rests on it (power, IR drop and
the SRAM's own timing, taken with a 10% derate) is an estimate. The sign-off command reads the
locked `cells` as a planned size and allows 1.5 times it, so its bar is 54,000 for the tile and
22,500 for the cluster.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs a level off.
- The team's synthesis, place-and-route, simulation and equivalence tools. Their versions, and
  which of them runs each step, are in [tools/README.rst](tools/README.rst). Every command that
  names them is in `tools/`.
- OpenROAD (pictures), KLayout's Python module (GDS merge), Verilator (the
  benches), Python 3 with pytest, and Debian's `rumur` for the protocol models.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | every check that CI runs (`.ci/run` installs what it needs and calls it) |
| `make bench` | lock, design and bench checks of both levels |
| `make tile-place` | the tile from RTL to detailed placement, one stage a script in `flow/` |
| `make tile-views` | the tile to GDS, LEF and Liberty |
| `make cluster-views` | the cluster to GDS, LEF and Liberty on the tile's views |
| `make rev-b-sources` | the revision-B source trees, revision A's sources with the patches in `eco/` |
| `make tile-b-status-views`, `make tile-b-views` | the revision-B tiles, by the ECO scripts on the routed revision-A tile |
| `make cluster-b-views` | the revision-B cluster, revision A's routed cluster on the revision-B tile |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions and levels and of the grade in `build/handoff` |
| `make signoff` | the twelve configurations from RTL to GDS, the sign-off command on each, and the own checks (`SIGNOFF_JOBS=2` runs independent sign-off runs side by side, `SIGNOFF_FLAGS` adds options to each run, and the configurations in `SIGNOFF_RELEASE` run with the release bars) |
| `make checks` | the own checks of revision A (reset, scan shift, SLVT share, spares, bench figures) |
| `make model` | the protocol models (outside CI); `make rev-b-model` runs revision B's |
| `make tile_1100-views`, `make cluster_1100-views` | any tile or cluster target for the 1.1 GHz grade, with its settings, in `build/tile_1100` and `build/cluster_1100` |
| `make grade-sources` | the grade's RTL, a copy of `rtl/` with `grade/ready_select/rtl.patch` |
| `make grade-equiv`, `make grade-ready-test`, `make grade-gates-test` | the grade's RTL patch proved against `rtl/rate_match.sv`, the text that it patches, and its directed tests beside that text (with self-tests, in CI) |
| `make grade-checks` | the grade's own checks: floorplan, scan shift, SLVT share, spares, bench figures, flat timing, LEF comparison and cells |
| `make cluster_1100-port-delays` | the routed cluster's delays at the tile pins and the budgets that they need |
| `make grade-revb-trial`, `make grade-pictures`, `make grade-b-picture` | both revision-B scripts on the grade's routed tile, the grade's pictures, and the picture of its B tile |
| `make grade-b-sources` | the grade's revision-B source trees, with the grade's patch and then the patches in `eco/` |
| `make grade-b-views` | the grade's revision-B tiles by the ECO scripts on its routed tile, and the grade's clusters at the B stepping |
| `make grade-b-checks`, `make grade-b-loop`, `make grade-b-equiv` | the own checks of the grade's B steppings, the credit loop, and the equivalence tool's proofs |
| `make cluster-b-status-views` | the 1.0 GHz fallback cluster, revision A's routed cluster on the `tile_b_status` views |
| `make released-masks` | each frozen start's final DEF against its release's digest (with a self-test) |

`build/` holds every result and may be a link to a cache folder. A stage reruns when the content
of its inputs changes. The hand-off of the cluster is described in
[doc/integration.rst](doc/integration.rst).

## Revision B

Revision B is the routed revision-A tile changed in metal only, by two scripts that rewire placed
spares ([runs/revision_b_eco.rst](runs/revision_b_eco.rst)). The interface note's section
Revision B specifies both changes.

| Change | RTL patch | ECO script | Spares used |
|---|---|---|---|
| 2, the idle-close status (STATUS bit 6), applied first | `eco/idle_close/rtl.patch` | `flow/eco_idle_close.tcl` | one scan flop, two AO21, one AOI22, one NOR2 |
| 1, the credit reserve on rate-matched connections | `eco/credit_reserve/rtl.patch` | `flow/eco_credit_reserve.tcl` | one AND2 |

The tile after change 2 alone (`tile_b_status`) is a complete revision that ships if change 1 is
not approved. `tile_b` has both changes, and `cluster_b` is revision A's routed cluster on the
`tile_b` views, `cluster_b_status` the same cluster on the `tile_b_status` views. At the 1.1 GHz
grade the same scripts make `tile_1100_b_status` and `tile_1100_b` on the grade's routed tile,
with `cluster_1100_b_status` and `cluster_1100_b` (release 1.3). Revision A's RTL and scripts are unchanged, and the bench cases of each change
are patches beside its RTL patch.

Revision A's synthesis keeps the transmit and receive CRC, the scrambler and the descrambler as
units with their ports, and each revision-B resynthesis builds on revision A's port times, so
that these units come out text-identical and the sign-off command's equivalence check decides
every point ([runs/eco_ready_synthesis.rst](runs/eco_ready_synthesis.rst)). The ECO scripts find
their nets by names that resynthesis keeps. In release 1.1 both ECO scripts run unchanged on the recovered
tile: synthesis leaves the write data and read response of `tile_regs` ungated, because the
idle-close script takes their nets as revision A built them, and the idle-close RTL patch was
moved onto the gated connection unit with its hunks unchanged.

## Open items

- Cluster mutants 12, 15, 27 and 90 survive the cluster bench (27 of 30 and 19 of 20 caught,
  above the bars of 85% and 70%). Mutant 93 is now caught. Mutant 15 is proved to change no
  output, 27 and 90 need a crossbar frame longer than the interface allows, and 12 has a written
  argument but no proof ([runs/cluster_mutants.rst](runs/cluster_mutants.rst)). They stay listed as
  weaknesses of the bench.
- The cluster keeps 536 hold buffers against the 469 that release 1.1 aimed at, counted at the
  10 ps repair margin (851 in release 1.0). Three attempts brought them down or were tried: a
  shorter tile tree (851 to 536), a clock latency on the tile pins as a request to the tree
  builder (no change), and the budgets' reference register taken again on global routes (no
  change on the released tile). About 250 sit at the configuration decoder's `packet` registers
  behind input ports, where the budgets' zero minimum input delay launches at the reference's
  early arrival against the register's late arrival, a 26 ps gap from the 5% derates. Most of
  the rest sit at the tiles' `phy_rx` inputs and follow the spread between the tile's shortest
  clock path and its registers ([runs/cluster_hold_buffers_1_1.rst](runs/cluster_hold_buffers_1_1.rst),
  [runs/power_recovery.rst](runs/power_recovery.rst)). The north channel stays at 11.8 um.
- The tile's workload never uses rate matching, so 45 of its 86 clock gates never open in the
  power runs, and no power was measured with rate-matched traffic.
- Power, IR drop and the SRAM's own timing rest on its typical-only model and are estimates. DRC
  was judged by the sign-off command on 36 of the tile's 114 windows and 192 of the cluster's 960.
- The connection boundaries rely on rules for the crossbar, which is outside this design: the
  interface note's section Connection boundaries lists them. The connection model checks them
  with two tiles only.
- Synthesis estimates the transmit-path count from `xb_tx_valid` 73 ps short of the period.
  The routed tile meets the period with 64 ps to spare, and no stage was added.
- TILE_ID reads revision A's value in revision B too, since the respin changes only the two
  items of the specification.
- The grade's cluster has 1,280 hold buffers at the 10 ps margin, against release 1.1's 536:
  536 at the tiles' `phy_rx` inputs (179 in release 1.1), 365 at the `xb_tx` inputs (3) and 368
  on the cluster's own paths (346), traced through each buffer's chain in the final DEF of the
  clean-checkout run of 2f768b9 ([runs/grade_1100.rst](runs/grade_1100.rst), Cluster hold
  buffers). The grade's tile has 763 of its own against 347. Both are traced in
  [runs/grade_hold_buffers.rst](runs/grade_hold_buffers.rst). The grade's tree is one level
  deeper for most registers, behind the LVT gates and the split rate-match gates, and it clocks
  the registers behind `phy_rx` and `xb_tx` 10.9 ps later at SS. The tile's buffers sit on the paths
  into its SRAMs (366), its `xb_tx` (164) and `phy_rx` (116) inputs and its scan shift paths (77),
  and the record proposes what a next base would change. A metal-only respin cannot move a
  buffer, so release 1.3 keeps them.
- The grade's cluster mutants 12, 15, 26 and 90 survive, as 12, 15, 27 and 90 do in release 1.1.
  Number 26 of the grade is release 1.1's 27 (`used_rows[8]` stuck at 0), numbered after the
  patch's new logic.
- The proof of the grade's RTL patch compares the outputs and the SRAM pins. The clock-gate
  enables rest on the directed tests, which compare each enable with its unpatched expression
  every cycle, and one broken copy of a transmit term can't be told apart by any test and has an
  argument but no proof ([runs/grade_ready_select.rst](runs/grade_ready_select.rst)).
- The scan ports keep the tile's 600 ps budget at the grade, although one routed cluster of the
  trials needed 621.8 ps at a `scan_in` pin. Only shift data uses them, at 10 ns.
- The grade's tile takes SLVT in repair and fill (10.0% of its cells). No trial with SLVT left
  out was run after the RTL patch closed the handshake paths, so the share is not shown to be the
  least that closes the grade.
- The sign-off command's `rtl` check proves 4,849 of the 5,159 registers of each grade tile at
  the B stepping and leaves 310 of its 16,101 compare points (the scramblers, the CRC state and
  15 credit registers of the connection unit) to 20,000 random cycles, with no difference. The
  released tiles do the same (309 points in `tile_1100`, 306 in `tile_b`), and neither more
  patience nor a plain resynthesis decided them. The check passes, and the equivalence tool's
  proofs of the same step (`make tile-b-status-equiv tile-b-equiv grade-b-equiv`, in `make
  signoff`) stand in for those points.
- Slew repair of the grade's revision A buffered the tie net of the spares around
  `credit_check` (six buffers). The spares behind them are still tied low and count as spares.
- The sign-off command's mutant check failed once in CI, at 635df16, before any mutant ran: the
  bench's first run could not start ("Text file busy" from `prlimit` on the run's own script),
  while the four CI lanes ran side by side. Nothing of the project's writes or holds that
  script. The same check on the same code passed in the dry runs and the sign-off runs, so it is
  listed as a weakness of the tool under load, and CI was not changed for it.
- The grade's trials before t1 ran on earlier states of the flow, whose builds are not kept, so
  their figures in [runs/grade_1100.rst](runs/grade_1100.rst) cannot be rebuilt.

The RTL is frozen at 280e55d ([runs/connection_boundaries.rst](runs/connection_boundaries.rst)),
but for the clock gates of the connection unit, which release 1.1 added on the power report's
reason ([runs/conn_unit_clock_gates.rst](runs/conn_unit_clock_gates.rst)), and the later repairs
of the tile's connection and link-loss handling. The gated unit is proved equal, in both
revisions, to the 280e55d unit with its repairs applied as a patch
(`tests/cases/gating/conn_unit_repairs.patch`), so that the two differ by the gates alone.
