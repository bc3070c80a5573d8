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

![Routed tile, 53.5 x 180.6 um](doc/images/tile.png)

The routed cluster, 473.7 x 195.8 um, is in [doc/images/cluster.png](doc/images/cluster.png).

## Targets

Both levels are signed off for revision A: each passed a whole run of the sign-off command on
the RTL frozen at 86176b5, the tile with the flow as of f19630f and the cluster with its
constraints as of a5e0694. Revision B is not started. Figures come from those runs. "Sign-off" is a
whole run of the sign-off command, "bench" the workload and rate-match runs of the level's
testbench, and the own checks are the scripts under `signoff/checks/` and `flow/`, whose last
results stand in [runs/checks.csv](runs/checks.csv). Every run that decided something has a
record in [runs/](runs/README.rst).

| Target | Specification | Measured | From | Status |
|---|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | tile sign-off run of 01:50 (RTL 86176b5, recorded at f19630f) | met |
| Cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | cluster sign-off run of 03:33 (RTL 86176b5, constraints a5e0694, recorded at 969d3da) | met |
| Core clock, tile | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +80.2 ps | tile sign-off run (f19630f) | met |
| Hold, tile | 8 ps uncertainty, SS and FF | hold slack +4.7 ps | tile sign-off run (f19630f) | met |
| Core clock and hold, cluster | as the tile | setup +51.5 ps, hold +12.3 ps | cluster sign-off run (969d3da) | met |
| Flat timing across both levels | no negative slack, SS and FF, both modes | setup +36.0 ps, hold +10.5 ps | `make flat-timing` at d2b4a1e on the signed-off builds | met |
| Credit loop, revision A | at least 100 ps setup slack at SS | 221.7 ps | tile flow 12_final report, RTL 86176b5 (runs/tile_reset_register.rst) | met |
| Tile latency | at most 8 cycles each way | receive 6, transmit 5 | tile bench, workload run, at 1ff8635 | met |
| Cluster latency | at most 10 cycles each way | receive 6, transmit 5 | cluster bench, workload run, at 1ff8635 | met |
| Frame time | at most 66 cycles a maximum-size frame | 66 | both benches, workload runs, at 1ff8635 | met |
| Rate-matched burst, full frames | at least 3 | 3 | tile bench, rate-match run, at 1ff8635 | met |
| Rate-matched burst, short frames | at least `desc_depth` (16) | 16 | tile bench, rate-match run, at 1ff8635 | met |
| Tile utilization | 53%, spares included | 52.3% placed, 54.0% routed | `make tile-check` at 1ff8635, tile sign-off run (f19630f) | met |
| Cluster channels | at most 12 um | north channel 11.8 um, south strip 3.3 um | `make cluster-check-final` on the build of a5e0694 | met |
| Routing layers | tile M1 to M6, cluster M1 to M7 | as specified | routing check of both sign-off runs | met |
| Static IR drop | tile 2%, cluster 1% (3% shared) | tile 0.56%, cluster 0.49% | both sign-off runs (SRAM estimate) | met |
| SLVT share | at most 32% of cells per level | 0% on both | `make tile-slvt cluster-slvt` at d2b4a1e | met |
| Spares | 2% of every 25 um region, 2.5% and two flops in the heavy ones | least region 2.19%, least heavy region 2.72% | `make tile-spare-area` at d2b4a1e | met |
| Scan | 4 chains a tile, 34 in the cluster | 4 x 1,283 to 1,284 flops, 34 chains shift | `make tile-shift cluster-shift` at d2b4a1e | met |
| Reset | no control output unknown after reset | none unknown, both levels | `make tile-reset cluster-reset` at 1ff8635 | met |
| Tile cells | estimate 26,000 | 18,076 synthesized, 21,805 placed | tile sign-off run (f19630f) | 30% under, see the plan's Sizing |
| Center column cells | estimate 14,000 | 7,421 synthesized, 15,651 placed with port and hold buffers | cluster sign-off run (969d3da) | under, see the plan's Sizing |
| `DESC_DEPTH` | planned 8, accepted 4 to 16 | 16 | CAPABILITY register read by the tile bench at 1ff8635 | set |
| Power | none | tile 16.8 mW, cluster 140.6 mW (SRAM estimate) | both sign-off runs | |
| All cells | about 222,000 | 151,949 | cluster sign-off run (969d3da) | under, see the plan's Sizing |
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
- The tile bench was tightened after the recorded tile run (7e1b989), and the cluster's whole
  run used its bench before the last added case (3dbac29). With the final benches, lock, design,
  bench, mutants, coverage and gatesim passed on their own for both levels, but neither level
  has had a whole run with them.
- `make signoff` has not run end to end from a clean checkout. Its parts were run one by one on
  the same sources.
- Five cluster mutants survive (27 of 30 caught). We argue each one unreachable from the ports
  in the bench's terms, but the sign-off command's proof timed out on them, so they stay
  survivors.
- Global routing of the cluster adds 1,000 to 2,300 hold buffers, mostly on output ports
  driven from the tiles. Hold passes.

The RTL is frozen at 86176b5 ([runs/first_full_pass.rst](runs/first_full_pass.rst)).
