# Herkimer-LL link-tile cluster

Herkimer-LL terminates eight 24G SAS phys in packet mode and hands their frames to an expander
crossbar. Each phy has a link tile (`link_tile`, sign-off name `tile`) that splits, descrambles
and checks received frames, packs, scrambles and appends CRC to transmitted ones, runs the
connection and credit protocol, and rate-matches slower connections through two 256 x 128
SRAMs. The tile is hardened once and placed eight times in the cluster (`link_cluster`, sign-off
name `cluster`) around a center column with the connection arbiter, the configuration decoder,
the timer and the reset synchronizers. The kit is ASAP7 and the core clock is 1.0 GHz at the SS
corner. The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst).

![Routed tile, 53.6 x 180.6 um, RTL 280e55d](doc/images/tile.png)

The routed cluster, 474.6 x 195.8 um, is in [doc/images/cluster.png](doc/images/cluster.png).

## Targets

Both levels are signed off for revision A: each passed a whole run of the sign-off command on
the RTL frozen at 280e55d, the tile with its bench at 080ebff and the cluster with its bench at
d84da6b. The RTL changed after the first freeze (86176b5) to keep frames on their own connection
at a close ([runs/connection_boundaries.rst](runs/connection_boundaries.rst)). Revision B is not
started. Figures come from those runs. "Sign-off" is a whole run of the sign-off command, "bench"
the workload and rate-match runs of the level's testbench, and the own checks are the scripts
under `signoff/checks/` and `flow/`, whose last results stand in [runs/checks.csv](runs/checks.csv).
Every run that decided something has a record in [runs/](runs/README.rst).

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | tile sign-off run of 06:41 (RTL 280e55d) | met |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | cluster sign-off run of 09:54 (RTL 280e55d) | met |
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +58.1 ps | tile sign-off run of 06:41 | met |
| Hold, tile | 8 ps uncertainty, SS and FF | hold slack +5.9 ps | tile sign-off run of 06:41 | met |
| Core clock and hold, cluster | as the tile | setup +53.0 ps, hold +4.3 ps | cluster sign-off run of 09:54 | met |
| Flat timing across both levels | no negative slack, SS and FF, both modes | setup +36.4 ps, hold +10.0 ps | `make flat-timing` on the signed-off builds (RTL 280e55d) | met |
| Credit loop, revision A | at least 100 ps setup slack at SS | 229.0 ps | tile flow 12_final report, RTL 280e55d | met |
| Tile latency | at most 8 cycles each way | receive 6, transmit 5 | tile sign-off run of 06:41, workload run | met |
| Cluster latency | at most 10 cycles each way | receive 6, transmit 5 | cluster sign-off run of 09:54, workload run | met |
| Frame time | at most 66 cycles a maximum-size frame | 66 | workload runs of the tile run of 06:41 and the cluster run of 09:54 | met |
| Rate-matched burst, full frames | at least 3 | 3 | tile sign-off run of 06:41, rate-match run | met |
| Rate-matched burst, short frames | at least `desc_depth` (16) | 16 | tile sign-off run of 06:41, rate-match run | met |
| Tile utilization | 53%, spares included | 52.7% placed | `make tile-check` on the build of 280e55d | met |
| Cluster channels | at most 12 um | north channel 11.8 um, south strip 3.3 um | `make cluster-check-final` on the build of 280e55d | met |
| Routing layers | tile M1 to M6, cluster M1 to M7 | as specified | routing check of the tile run of 06:41 and the cluster run of 09:54 | met |
| Static IR drop | tile 2%, cluster 1% (3% shared) | tile 0.37%, cluster 0.32% | tile run of 06:41, cluster run of 09:54 (SRAM estimate) | met |
| SLVT share | at most 32% of cells per level | 0% on both | `make tile-slvt cluster-slvt` on the build of 280e55d | met |
| Spares | 2% of every 25 um region, 2.5% and two flops in the heavy ones | least region 2.18%, least heavy region 2.66% | `make tile-spare-area` on the build of 280e55d | met |
| Scan | 4 chains a tile, 34 in the cluster | 4 x 1,290 to 1,291 flops, 34 chains shift | `make tile-shift cluster-shift` on the build of 280e55d | met |
| Reset | no control output unknown after reset | none unknown, both levels | `make tile-reset cluster-reset` at 280e55d | met |
| Tile cells | estimate 26,000 | 17,987 synthesized, 22,150 placed | tile sign-off run of 06:41 | 31% under, see the plan's Sizing |
| Center column cells | estimate 14,000 | 7,421 synthesized, 14,928 placed with port and hold buffers | cluster sign-off run of 09:54 | under, see the plan's Sizing |
| `DESC_DEPTH` | planned 8, accepted 4 to 16 | 16 | CAPABILITY register read by the tile bench in the tile run of 06:41 | set |
| Power | none | tile 17.0 mW, cluster 141.7 mW (SRAM estimate) | tile run of 06:41, cluster run of 09:54 | |
| All cells | about 222,000 | 151,197 | cluster sign-off run of 09:54 | under, see the plan's Sizing |
| Revision B | two metal-only changes | not started | none | open |

The SRAM has only a typical Liberty view, so every figure that rests on it (power, IR drop and
the SRAM's own timing, taken with a 10% derate) is an estimate.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs a level off.
- The team's synthesis, place-and-route, simulation and equivalence tools. Their versions, and
  which of them runs each step, are in [tools/README.rst](tools/README.rst). Every command that
  names them is in `tools/`.
- OpenROAD (pictures and flat timing), KLayout's Python module (GDS merge), Verilator (the
  benches), Python 3 with pytest, and Debian's `rumur` for the protocol models.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | every check that CI runs (`.ci/run` installs what it needs and calls it) |
| `make bench` | lock, design and bench checks of both levels |
| `make tile-place` | the tile from RTL to detailed placement, one stage a script in `flow/` |
| `make tile-views` | the tile to GDS, LEF and Liberty |
| `make cluster-views` | the cluster to GDS, LEF and Liberty on the tile's views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, and the own checks |
| `make checks` | the own checks (reset, scan shift, SLVT share, spares, bench figures) |
| `make model` | the protocol models (outside CI) |

`build/` holds every result and may be a link to a cache folder. A stage reruns when the content
of its inputs changes.

## Open items

- Revision B, the two metal-only changes of the tile with their ECO scripts, the base-layer GDS
  comparison and their own sign-off configurations, is not started.
- The locked limits give planned sizes of 52,000 cells for the tile and 28,000 for the cluster,
  twice the requirements' estimates of 26,000 and 14,000. They stand as project rows in
  [signoff/pending](signoff/pending).
- Power, IR drop and the SRAM's own timing rest on its typical-only model and are estimates. The
  cluster's DRC was judged by the sign-off command on a fifth of its windows.
- `make signoff` ran end to end from a clean checkout at 9403384. The tile passed, and every own
  check passed. The cluster passed every check but `record`, since its build differed from the
  recorded one (cell area 1,884 against 1,931 um2). The cause was a stale placement in the
  recorded build: the cluster's placement stages did not list the tile's timing views as inputs
  (fixed in ecfb2ed). The cluster's recorded run of 09:54 is on the rebuilt layout, which is
  identical to the clean checkout's, but `make signoff` has not run whole again since.
- Five cluster mutants survive (27 of 30 and 18 of 20 caught, above the bars of 85% and 70%).
  Four were argued unreachable from the ports (12, 27, 90, 93). Mutant 15 forces a bit of the
  row margin that a signed compare with zero does not read.
- The connection boundaries rely on rules for the crossbar, which is outside this design: the
  interface note's section Connection boundaries lists them. The connection model checks them
  with two tiles only.
- Synthesis estimates the transmit-path count from `xb_tx_valid` 41 ps short of the period.
  The routed tile meets it with 58 ps to spare, and no stage was added.
- The cluster's flow adds 1,286 hold buffers (466 after the clock tree and 820 at global
  routing on the build of 280e55d), mostly on output ports driven from the tiles. Hold passes.

The RTL is frozen at 280e55d ([runs/connection_boundaries.rst](runs/connection_boundaries.rst)).
