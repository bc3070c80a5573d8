# Herkimer-LL link-tile cluster

Herkimer-LL terminates eight 24G SAS phys in packet mode and hands their frames to an expander
crossbar. Each phy has a link tile (`link_tile`, sign-off name `tile`) that splits, descrambles
and checks received frames, packs, scrambles and appends CRC to transmitted ones, runs the
connection and credit protocol, and rate-matches slower connections through two 256 x 128
SRAMs. The tile is hardened once and placed eight times in the cluster (`link_cluster`, sign-off
name `cluster`) around a center column with the connection arbiter, the configuration decoder,
the timer and the reset synchronizers. The kit is ASAP7 and the core clock is 1.0 GHz at the SS
corner, with a second grade at 1.1 GHz (`tile_1100`, `cluster_1100`). The specification is
[doc/plan.rst](doc/plan.rst), with the ports and registers in [doc/interface.rst](doc/interface.rst).

![Routed tile of release 1.5, 53.9 x 180.6 um](doc/images/tile.png)

The routed cluster of release 1.5, 477.1 x 195.8 um, is in [doc/images/cluster.png](doc/images/cluster.png).

## Release 1.5

Release 1.5 answers a good address frame from the phy that the receive rate match drops for want
of room. In release 1.4 such a frame got nothing, and the partner's open hung. The connection
unit now sends OPEN_REJECT (reason 0) for it, as the interface note's state table gives, and the
tile bench's protocol run has a case that fails on release 1.4's RTL
([runs/address_refused.rst](runs/address_refused.rst)). No descriptor is held back from the
partner's credit, so the bursts are unchanged. The repair changes the connection unit alone.
Revision A of both grades was synthesized, placed and routed again with the same flow and
settings as a new mask set, and revision B is the same two metal-only changes on it. On the
1.0 GHz tile the idle-close script takes the net that tells an access address other than STATUS
by the name that the new synthesis gives it. The 1.0 GHz tile also takes the grade's spare
settings, since its new layout left region 1_0 without a spare flop (f4e7b06). No ECO script or
patch became unneeded.

`make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS="-j 7 --record"` ran on the working build of f4e7b06
from 18:29, with every layout of that code already built, and gave SIGNOFF PASS on all twelve
configurations. To save time the make was stopped at 20:52 with two runs going on, the last run
was started by hand beside them, and the own checks ran by the same make targets beside the last
runs. Every own check passed. The layouts are new, so each run recorded its figures (`--record`)
in [runs/signoff.csv](runs/signoff.csv), and its record check stood aside. No run is from a clean
checkout and none ran with the release bars (`--release`), so release 1.5 is not marked on a
commit. The four frozen starts' final DEFs have the digests of `signoff/released_masks.txt`.
Every figure below comes from these runs.

| Configuration | Period | Sign-off | Setup at SS | Hold | Power at the workload, TT | IR drop | Synthesized cells | Mutants caught, all and control |
|---|---|---|---|---|---|---|---|---|
| `tile` | 1.000 ns | PASS, 28 checks | +52.0 ps | +8.2 ps | 15.93 mW | 0.32% | 18,862 | 30/30, 20/20 |
| `tile_b_status` | 1.000 ns | PASS, 29 checks | +52.0 ps | +8.2 ps | 15.93 mW | 0.32% | 18,263 | 30/30, 20/20 |
| `tile_b` | 1.000 ns | PASS, 29 checks | +52.0 ps | +8.2 ps | 15.93 mW | 0.32% | 18,267 | 30/30, 20/20 |
| `cluster` | 1.000 ns | PASS, 29 checks | +43.3 ps | +10.9 ps | 133.09 mW | 0.21% | 7,421 | 27/30, 19/20 |
| `cluster_b_status` | 1.000 ns | PASS, 29 checks | +43.3 ps | +10.9 ps | 133.09 mW | 0.21% | 7,421 | 27/30, 19/20 |
| `cluster_b` | 1.000 ns | PASS, 29 checks | +43.3 ps | +10.9 ps | 133.09 mW | 0.21% | 7,421 | 28/30, 19/20 |
| `tile_1100` | 0.909 ns | PASS, 28 checks | +11.0 ps | +7.6 ps | 17.69 mW | 0.43% | 18,956 | 30/30, 20/20 |
| `tile_1100_b_status` | 0.909 ns | PASS, 29 checks | +11.0 ps | +7.6 ps | 17.69 mW | 0.43% | 18,531 | 30/30, 20/20 |
| `tile_1100_b` | 0.909 ns | PASS, 29 checks | +11.0 ps | +7.6 ps | 17.69 mW | 0.43% | 18,521 | 30/30, 20/20 |
| `cluster_1100` | 0.909 ns | PASS, 29 checks | +28.8 ps | +7.8 ps | 147.56 mW | 0.24% | 7,574 | 27/30, 19/20 |
| `cluster_1100_b_status` | 0.909 ns | PASS, 29 checks | +28.8 ps | +7.8 ps | 147.56 mW | 0.24% | 7,574 | 28/30, 19/20 |
| `cluster_1100_b` | 0.909 ns | PASS, 29 checks | +28.8 ps | +7.8 ps | 147.56 mW | 0.24% | 7,574 | 27/30, 19/20 |

![Routed tile of the 1.1 GHz grade, 53.9 x 180.6 um](doc/images/tile_1100.png)

The grade's routed cluster is in [doc/images/cluster_1100.png](doc/images/cluster_1100.png), and
its B tile (`tile_1100_b`) in [doc/images/tile_1100_b.png](doc/images/tile_1100_b.png). Every
picture was drawn from the final DEFs of the working build of f4e7b06 that these runs judged. Each
B-stepping cluster's own layout is its revision A's, so the cluster pictures stand for them.

## Release 1.4

Release 1.4 repairs eight defects in the way the tile opens, closes and loses a connection. Each
broke a rule of the interface note, and each now has a case in the tile bench that fails on the
unrepaired RTL and passes on the repaired one.

| Repair | Rule that the tile now keeps |
|---|---|
| 1 | The OPEN request of an address frame of L = 3 carries the frame's fields |
| 2 | The first frame of a rate-matched connection is stored whole, even with its beats starting in the response's cycle |
| 3 | A data frame taken in the cycle of a close leaves `xb_rx` before the CLOSE request |
| 4 | An address frame received before a link loss gets its OPEN request |
| 5 | An address frame that an INBOUND response overtakes goes out with its OPEN request |
| 6 | An address frame that the receive rate match drops gets no OPEN request, and the CLOSE request waits for the connection's last frame |
| 7 | An INBOUND acted on while the link is down is refused and its address frame is dropped |
| 8 | Nothing queued for the phy before a link loss reaches it after the link is back |

The interface note states the repaired rules, among them what the tile does with `phy_tx` during
a link loss and the two cycles of link down that it needs from a phy (section Phy packets). The
repairs change six modules across the tile, so revision A of both grades was synthesized, placed
and routed again as a new mask set. The tile flow now splits the connection unit's queue gate
into three bands, since the repairs deepened its subtree and the tree builder balanced every large
gate to it ([runs/tile_clock_arrival.rst](runs/tile_clock_arrival.rst)). It also gives the tile
release 1.1's die width, so that the outline and every pin of the tile and the cluster stay as
they were at both grades. Revision B is the same two metal-only changes, with the same RTL and
bench patches, on the repaired revision A. On the grade's tile the idle-close script takes one
spare inverter more, because synthesis keeps only the complement of the read strobe that it
gates. No ECO script or patch became unneeded, so none is parked outside the build. The record
[runs/connection_repairs.rst](runs/connection_repairs.rst) gives each defect, its cause, its case
and the layout.

Its sign-off was a clean-checkout run of ec6d162 (`make signoff`, 06:52 to 10:39), which gave
SIGNOFF PASS on all twelve configurations with all 89 own checks passed, after two flow changes
for the grade: the routed-cluster ECO mends setup below 25 ps (e7279b5), and each region's spares
start at least 7 um inside the region and stay there after detailed placement (927bd52). No
configuration ran with the release bars, so release 1.4 was never marked on a commit. Its
figures are in [runs/clean_checkout_1_4.rst](runs/clean_checkout_1_4.rst).

Releases 1.0 to 1.3 and their figures are in [runs/earlier_releases.rst](runs/earlier_releases.rst).

## Targets

Every figure in the tables below comes from the sign-off of release 1.5 on the working build of
f4e7b06 ([runs/address_refused.rst](runs/address_refused.rst)): the sign-off command's reports for
sign-off, timing, power, IR drop, outline, cells and the bench figures, the own scripts for the
rest, and the flows' own reports of that build where a row names them. The check counts are those
runs', whose record check stood aside while each run wrote the recorded figures. The one miss,
the cluster's hold buffers, stands in `signoff/pending` and under Open items. "Bench" is the
workload and rate-match runs of the level's testbench, and the own checks are the scripts under
`signoff/checks/` and `flow/`, whose results stand in [runs/checks.csv](runs/checks.csv) and
[runs/checks_1100.csv](runs/checks_1100.csv).
Every run that decided something has a record in [runs/](runs/README.rst).

| Target | Specification | Revision A | Revision B | Status |
|---|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | PASS, 28 checks | `tile_b_status` PASS, `tile_b` PASS, 29 checks each | met |
| Sign-off, cluster | SIGNOFF PASS | PASS, 29 checks | `cluster_b` and `cluster_b_status` PASS, 29 checks each | met |
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup +52.0 ps | +52.0 ps, +52.0 ps | met |
| Hold, tile | 8 ps uncertainty, SS and FF | +8.2 ps | +8.2 ps, +8.2 ps | met |
| Core clock and hold, cluster | as the tile | setup +43.3 ps, hold +10.9 ps | setup +43.3 ps, hold +10.9 ps | met |
| Flat timing across both levels | no negative slack, SS and FF, both modes | setup +33.3 ps, hold +6.4 ps | setup +33.3 ps, hold +6.3 ps (`make flat-timing-b`) | met |
| Clock spread at cluster port registers, both levels | within 50 ps of their mean (5% of the period) | 19.8 ps at SS, 13.0 ps at FF (6,001 registers, 5,592 in the tiles) | 19.8 ps, 13.0 ps | met |
| Credit loop | at least 100 ps setup slack at SS | 246.2 ps | 246.2 ps after change 2, 243.0 ps with both (the tile flow's final reports) | met |
| Tile latency | at most 8 cycles each way | receive 6, transmit 5 | 6, 5 | met |
| Cluster latency | at most 10 cycles each way | 6, 5 | 6, 5 | met |
| Frame time | at most 66 cycles a maximum-size frame | 66 | 66 | met |
| Rate-matched burst, full frames | at least 3 | 3 | 3 | met |
| Rate-matched burst, short frames | at least `desc_depth` (16) | 16 | 16 | met |
| Tile utilization | 53%, spares included | 52.8% placed, in release 1.1's die | same cells | met |
| Tile outline | at most 10,000 um2 | 9,735 um2 (53.89 x 180.63 um) | same | met |
| Cluster outline | at most 95,000 um2 | 93,401 um2 (477.14 x 195.75 um) | same | met |
| Cluster channels | at most 12 um | north channel 11.8 um, south strip 3.3 um | same | met |
| Routing layers | tile M1 to M6, cluster M1 to M7 | as specified | as specified | met |
| Static IR drop | tile 2%, cluster 1% (3% shared) | tile 0.32%, cluster 0.21% | tile 0.32%, cluster 0.21% | met (estimate) |
| SLVT share | at most 32% of cells per level | 0% on both | 0% on both tiles | met |
| Spares | 2% of every 25 um region, 2.5% and two flops where revision B draws, on the final layout | least region 2.44%, least heavy region 3.08% | unwired spares: least region 2.44%, least region that revision B draws on 2.79% (`tile_b_status` and `tile_b`) | met |
| Base layers | revision B equal to revision A through V0 | | 16 layers compared, no XOR shape, both tiles and both clusters | met |
| Kept units | untouched units equal in both revisions' synthesis | | 5 of 5 (`tile_b_status`), 4 of 4 (`tile_b`, whose patch changes `credit_check`) | met |
| Scan | 4 chains a tile, 34 in the cluster | 4 x 1,296 flops, 34 chains shift | 4 chains shift, both tiles | met |
| Reset | no control output unknown after reset | none unknown, both levels, and no gated register missed it | the same, both tiles | met |
| Tile cells | planned 18,000, ceiling 36,000 (estimate 26,000) | 18,862 synthesized | 18,263 and 18,267 synthesized from the patched RTL, the layout's cells unchanged | met |
| Center column cells | planned 7,500, ceiling 15,000 (estimate 14,000) | 7,421 synthesized, 14,195 routed | same | met |
| Cluster hold buffers | at most 469 (release 1.1) | 509 in the final layout (`make grade-cells`; 536 in release 1.1, 1,421 in release 1.4) | same | missed, see Open items |
| `DESC_DEPTH` | planned 8, accepted 4 to 16 | 16 | 16 | set |
| Power | none (release 1.1: tile at most 16.15 mW) | tile 15.93 mW, cluster 133.1 mW (estimates) | tile 15.93 mW, cluster 133.1 mW | met |
| All cells | about 222,000 | 191,723 placed (14,195 in the column, 8 x 22,191 in the tiles, taps and fill aside), 158,317 synthesized | same | under, see the plan's Sizing |

The 1.1 GHz grade keeps every target above that does not depend on the period (latencies, frame
time, bursts, channels, layers, scan chains, reset, cell ceilings), with the figures of the
1.0 GHz grade, and has targets of its own:

| Target of the 1.1 GHz grade | Specification | `tile_1100`, `cluster_1100` | Status |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in both modes at 0.909 ns | PASS, 28 and 29 checks | met |
| Setup and hold, tile | not negative, hold 5 ps or more | +11.0 ps, +7.6 ps | met |
| Setup and hold, cluster | not negative, hold 5 ps or more | +28.8 ps, +7.8 ps | met |
| Flat timing | setup not negative, hold 5 ps or more, SS and FF, both modes | +25.3 ps setup, +9.4 ps hold | met |
| Port-register spread | within 45 ps | 28.1 ps at SS, 20.3 ps at FF | met |
| Credit loop at SS | at least 133 ps | 192.1 ps (the tile flow's final report) | met |
| Tile power at the workload, TT | at most 18.0 mW | 17.69 mW (leakage 0.285 mW) | met (estimate) |
| IR drop | tile 2%, cluster 1% | 0.43%, 0.24% | met (estimate) |
| Outlines and pins | release 1.1's | outlines, classes, pins and pin shapes equal to the 1.0 GHz grade's (`make grade-lef-compare`) | met |
| SLVT share | at most 32% of cells per level | 8.4% of the tile's cells, 0% in the cluster | met |
| Spares | as the 1.0 GHz tile | least region 2.26%, least heavy region 2.97% | met |
| Cells in the final layout | | tile 22,568 (RVT 78.8%, LVT 12.7%, SLVT 8.4%), cluster's own 13,980 | `make grade-cells` |
| Hold buffers | | tile 728, cluster 402 | see Open items |

| Revision-B target | Specification | Figure | Status |
|---|---|---|---|
| 1. Sign-off of the B steppings | SIGNOFF PASS in both modes at each grade's period, frozen goals 0 | PASS on all eight; cells added, removed, resized, moved 0, 0, 0, 0 in every B tile | met |
| 2. Base layers | every layer through V0 equal to the revision A of its grade | 0 differing: 16 layers at 1.0 GHz, 17 at the grade, tiles and clusters | met |
| 3. Equivalence | final netlist equal to the resynthesis, every point decided; kept units gate for gate | `equiv` decided every point; kept units 5 of 5 and 4 of 4 at both grades; the `rtl` check leaves 305 to 313 of about 16,166 points to random cycles | met, with the `rtl` points under Open items |
| 4. Flat timing | setup not negative, hold 5 ps or more, SS and FF, both modes | +33.3 and +6.3 ps (`cluster_b`, `cluster_b_status`); +25.4 and +26.2 ps setup and +9.4 ps hold (`cluster_1100_b_status`, `cluster_1100_b`) | met |
| 5. Port-register spread | 50 ps at 1.0 GHz, 45 ps at 1.1 GHz | 19.8 and 13.0 ps; 28.1 and 20.3 ps | met |
| 6. Credit loop at SS | 100 ps in `tile_1100_b` through change 1's AND, 133 ps in `tile_1100_b_status` | 164.5 ps, also through the AND; 192.1 ps | met |
| 7. Sign-off hold | 5 ps or more, no hold buffer added | +7.6 to +10.9 ps, no cell added | met |
| 8. Spares in `tile_1100_b` | 2% of every region unwired | least region 2.26%, least region that revision B draws on 2.56% | met |
| 9. Tile power and IR drop | at most 18.0 mW, the grade's IR limits | 17.69 mW, 0.43% | met (estimate) |
| 10. Own checks on each new tile and cluster | scan shift, reset, bench figures, SLVT share | all pass; SLVT 8.4% in the grade's tiles, 0% elsewhere | met |
| 11. Released configurations | rebuilt with their recorded figures and digests | every layout is new in release 1.5 and each run recorded its figures; the four frozen starts' final DEFs have the digests of `signoff/released_masks.txt` | recorded |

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
| 2, the idle-close status (STATUS bit 6), applied first | `eco/idle_close/rtl.patch` | `flow/eco_idle_close.tcl` | one scan flop, two AO21, one AOI22, one NOR2, and at the 1.1 GHz grade one INV |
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
their nets by names that resynthesis keeps. Synthesis leaves the write data and read response of
`tile_regs` ungated, because the idle-close script takes their nets as revision A built them, and
the idle-close RTL patch applies to the gated and repaired connection unit with its hunks
unchanged. Where synthesis keeps only the complement of the STATUS read strobe, as the grade's
repaired tile does, the idle-close script inverts it with the nearest free spare inverter. The
1.0 GHz tile's synthesis of release 1.5 names the net that tells an access address other than
STATUS `_275214505429_` instead of `_767208159869_`, and the script takes whichever of the two
the tile has.

## Open items

- The 1.0 GHz cluster keeps 509 hold buffers at the 10 ps repair margin (listed in
  `signoff/pending`), against the 469 that release 1.1 aimed at (536 in release 1.1, 1,421 in
  release 1.4, 851 in release 1.0). Release 1.1's three attempts brought them down or were tried:
  a shorter tile tree (851 to 536), a clock latency on the tile pins as a request to the tree
  builder (no change), and the budgets' reference register taken again on global routes (no
  change on the released tile). Release 1.5's layout came down from release 1.4's 1,421 without a
  change aimed at them, and why was not traced
  ([runs/address_refused.rst](runs/address_refused.rst)). The north channel stays at 11.8 um.
- Release 1.5 is not marked on a commit. Its sign-off ran on a working build, not from a clean
  checkout, and no configuration ran with the release bars (`--release`).
- The 1.0 GHz tile's mean clock arrival at SS is 215.3 ps in sign-off (215.6 ps in the flow),
  later than release 1.0's 210.3 ps, which release 1.1 kept as a target of its
  recovery. It is not a limit of the specification, and the cluster balances to it.
- Cluster mutants 12, 15, 29 and 90 survive the cluster bench (27 or 28 of 30 and 19 of 20
  caught, above the bars of 85% and 70%; in `cluster_b` the command set 12 aside by its rule for RAM
  pins). Number 29 is the earlier 27 (`used_rows[8]` stuck at 0), numbered after the repairs' new
  logic. Mutant 15 is proved to change no output, 29 and 90 need a crossbar frame longer than the
  interface allows, and 12 has a written argument but no proof
  ([runs/cluster_mutants.rst](runs/cluster_mutants.rst)). They stay listed as weaknesses of the
  bench.
- The tile's workload never uses rate matching, so the rate match's clock gates stay shut in the
  power runs (45 of the tile's 86 gates in release 1.1, not counted again since), and no
  power was measured with rate-matched traffic.
- Power, IR drop and the SRAM's own timing rest on its typical-only model and are estimates. DRC
  was judged by the sign-off command on 36 of the tile's 114 windows and 192 of the cluster's 960.
- The connection boundaries rely on rules for the crossbar, which is outside this design: the
  interface note's section Connection boundaries lists them. The connection model checks them
  with two tiles only.
- The tile needs a phy that holds `phy_link_up` low for at least two cycles at a link loss
  (interface note, section Phy packets). A shorter drop is outside the interface, and the tile's
  behaviour under it is not tested.
- Synthesis estimates the transmit-path count from `xb_tx_valid` 100 ps short of the period
  (173 ps at the grade, from `xb_tx_eof`). The routed tiles meet the period with 52.0 ps
  and 11.0 ps to spare, and no stage was added.
- The OPEN_REJECT that answers an address frame without room is pushed into the primitive queue
  once, and a push that finds the queue full is lost, as every primitive push is. The partner
  then gets no answer. No case fills the queue at the moment of such a drop.
- An INBOUND acted on in the cycle of that OPEN_REJECT sends it and then the inbound address
  frame to the phy, as in an open collision. No case covers it.
- Setup margins fell in release 1.5 and were not traced. The 1.0 GHz tile's worst path in the
  flow went from 62.0 to 33.3 ps once its spares were held in place (+52.0 ps in sign-off), and
  the grade's tile signs off with +11.0 ps against release 1.4's +28.0 ps. Both still meet the
  period.
- TILE_ID reads revision A's value in revision B too, since the respin changes only the two
  items of the specification.
- The grade's cluster has 402 hold buffers at the 10 ps margin and its tile 728, against
  release 1.1's 536 and 347. The record [runs/grade_hold_buffers.rst](runs/grade_hold_buffers.rst)
  traced them by pin and class in release 1.2's layout. They were not traced in release 1.5. A
  metal-only respin cannot move a buffer, so revision B keeps them.
- The grade's cluster mutants 12, 15, 28 and 90 survive, as the 1.0 GHz cluster's do, numbered after
  the grade patch's new logic.
- The proof of the grade's RTL patch compares the outputs and the SRAM pins. The clock-gate
  enables rest on the directed tests, which compare each enable with its unpatched expression
  every cycle, and one broken copy of a transmit term can't be told apart by any test and has an
  argument but no proof ([runs/grade_ready_select.rst](runs/grade_ready_select.rst)).
- The scan ports keep the tile's 600 ps budget at the grade, although one routed cluster of the
  grade's trials needed 621.8 ps at a `scan_in` pin. Only shift data uses them, at 10 ns.
- The grade's tile takes SLVT in repair and fill (8.4% of its cells). No trial with SLVT left
  out was run, so the share is not shown to be the least that closes the grade.
- The sign-off command's `rtl` check proves 4,867 to 4,876 of the 5,179 to 5,181 registers of each tile and leaves 305 to 313 of about 16,165 compare points (the scramblers, the CRC state and credit registers of the connection unit) to 20,000 random cycles, with no difference. Neither more patience nor a plain
  resynthesis decided such points in release 1.3. The check passes, and the equivalence tool's
  proofs of the same step (`make tile-b-status-equiv tile-b-equiv grade-b-equiv`, in `make
  signoff`) stand in for those points.
- The sign-off command's mutant check failed once in CI, at 635df16, before any mutant ran: the
  bench's first run could not start ("Text file busy" from `prlimit` on the run's own script),
  while the four CI lanes ran side by side. Nothing of the project's writes or holds that
  script. The same check on the same code passed in the dry runs and the sign-off runs, so it is
  listed as a weakness of the tool under load, and CI was not changed for it.
- The grade's trials before t1 ran on earlier states of the flow, whose builds are not kept, so
  their figures in [runs/grade_1100.rst](runs/grade_1100.rst) cannot be rebuilt.

The RTL is frozen at 280e55d ([runs/connection_boundaries.rst](runs/connection_boundaries.rst)),
but for the clock gates of the connection unit, which release 1.1 added on the power report's
reason ([runs/conn_unit_clock_gates.rst](runs/conn_unit_clock_gates.rst)), the connection and
link-loss repairs of release 1.4, and release 1.5's answer to an address frame without room. The
gated unit is proved equal, in both revisions, to the 280e55d unit with its repairs applied as a
patch (`tests/cases/gating/conn_unit_repairs.patch`), so that the two differ by the gates alone.
