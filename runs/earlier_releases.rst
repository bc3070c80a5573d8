Earlier releases
================

Releases 1.0 to 1.3 were laid out from the RTL as it stood before the connection and link-loss
repairs of release 1.4, which laid out revision A of both grades again from synthesis. Their
layouts are no longer built, and every figure below is of the layout of the release that it
names. The text is the README's at 76feb50, moved here when release 1.4 replaced its sections,
with its links written as file names.

Release 1.3
-----------

Release 1.3 brings both revision-B changes to the 1.1 GHz grade as a metal-only respin of the
grade's routed tile (``tile_1100_b_status``, ``tile_1100_b``), and signs off the fallback of both
grades at the cluster level: eight change-2 tiles in the frozen cluster (``cluster_b_status``,
``cluster_1100_b_status``), beside ``cluster_1100_b``. The ECO scripts, RTL patches and bench patches
are revision B's, unchanged, and the grade's revision B builds source trees of its own. Each
frozen start's final DEF is held to its release's digest (``signoff/released_masks.txt``) before
any ECO or cluster import runs on it, and the base-layer comparison then runs against it. The
plan's section Revision B of the 1.1 GHz grade gives the decisions, and
runs/grade_revision_b.rst the runs.

Release 1.3 is marked on commit ae7891f. ``make signoff`` builds and signs off twelve
configurations, and it ran once from a fresh clone of ae7891f, with an empty build folder and an
empty HOME, in 3 h 59 min, with two sign-off runs side by side at 7 threads each
(``make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS="-j 7" SIGNOFF_RELEASE="..."``, the five new
configurations named in ``SIGNOFF_RELEASE``). It gave SIGNOFF PASS on all twelve, the five new ones
under the release bars (``--release``), every record check passed, and every own script passed
(runs/clean_checkout_1_3.rst). The four frozen starts' final DEFs
have their releases' digests, and all twelve final DEFs are byte for byte those of the working
build of runs/grade_revision_b.rst.



The picture of the grade's B tile at this release was drawn by ``make grade-b-picture`` from the
working build's final DEF of ``tile_1100_b``, which is byte for byte that of the clean-checkout
run (sha256 3fbb6727...). It is in the history of ``doc/images/tile_1100_b.png`` at 76feb50.
Every figure below comes from the clean-checkout run of ae7891f. The cluster's own cells pass the
sign-off ``rtl`` check with every register proved.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile_b_status``, ``cluster_b_status``
     - ``tile_b``, ``cluster_b``
     - ``tile_1100_b_status``, ``cluster_1100_b_status``
     - ``tile_1100_b``, ``cluster_1100_b``
     - Run
   * - Sign-off
     - PASS, 30 checks; PASS, 30 checks under the release bars
     - PASS, 30 checks each
     - PASS, 30 checks each, under the release bars
     - PASS, 30 checks each, under the release bars
     - sign-off runs
   * - Setup and hold, tile
     - +63.8 ps, +6.7 ps
     - +63.2 ps, +6.7 ps
     - +27.3 ps, +8.2 ps
     - +27.2 ps, +8.2 ps
     - sign-off runs
   * - Setup and hold, cluster
     - +62.9 ps, +5.9 ps
     - +62.9 ps, +5.9 ps
     - +30.7 ps, +6.6 ps
     - +30.7 ps, +6.6 ps
     - sign-off runs
   * - Flat timing, setup at SS and hold at FF, both modes
     - +52.9 ps, +8.3 ps
     - +52.9 ps, +8.3 ps
     - +18.0 ps, +8.8 ps
     - +18.2 ps, +8.8 ps
     - ``make flat-timing-b``, ``make cluster-1100-b-status-flat-timing``, ``make cluster-1100-b-flat-timing``
   * - Port-register spread, SS and FF
     - 23.5 ps, 17.9 ps
     - 23.5 ps, 17.9 ps
     - 24.0 ps, 21.0 ps (bar 45 ps)
     - 24.0 ps, 21.0 ps (bar 45 ps)
     - the same flat timing runs
   * - Credit loop at SS
     - 234.5 ps
     - 234.5 ps, 240.7 ps through change 1's AND
     - 159.0 ps (bar 133 ps)
     - 139.5 ps, and 139.5 ps through change 1's AND (bar 100 ps)
     - tile flow's final reports and ECO logs, ``make grade-b-loop``
   * - Spares left, least region and least region that revision B draws on
     - 2.46%, 2.88%
     - 2.46%, 2.88%
     - 2.29%, 2.85%
     - 2.29%, 2.80%
     - the spare check in ``make tile-b-status-checks``, ``make tile-b-checks`` and ``make grade-b-checks``
   * - Tile power at the workload, TT
     - 15.99 mW
     - 15.99 mW
     - 17.74 mW
     - 17.74 mW (bar 18.0 mW)
     - sign-off power check
   * - Tile IR drop
     - 0.34%
     - 0.34%
     - 0.35%
     - 0.35%
     - sign-off IR check
   * - Base layers through V0
     - 16 layers, no XOR shape, tile and cluster
     - 16 layers, no XOR shape
     - 17 layers (SLVT too), no XOR shape, tile and cluster
     - 17 layers, no XOR shape, tile and cluster
     - ``make base-layers``
   * - Frozen goals: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - sign-off goals check
   * - Equivalence, final netlist against the resynthesis
     - every point decided
     - every point decided
     - 372 outputs, 5,159 registers, 5,146 clocks and resets, 278 SRAM inputs, all decided
     - the same
     - sign-off ``equiv`` check
   * - Equivalence, patched RTL against the resynthesis
     - 4,849 of 5,157 registers proved, 308 points on random cycles; equivalence tool EQUIVALENT
     - 4,851 of 5,157 proved, 306 points on random cycles; equivalence tool EQUIVALENT
     - 4,849 of 5,159 proved, 310 points on random cycles; equivalence tool EQUIVALENT
     - the same
     - sign-off ``rtl`` check; ``make tile-b-status-equiv tile-b-equiv grade-b-equiv``


Release 1.2
-----------

Release 1.2 adds a second speed grade, the cluster at 1.1 GHz (0.909 ns at SS), as the
configurations ``tile_1100`` and ``cluster_1100``. The grade has revision A's function, ports and
outline, and is implemented again from synthesis as a mask set of its own. Its RTL is release
1.1's with one patch (``grade/ready_select/rtl.patch``), in which the crossbar's late handshake
inputs only select between values worked out from registers; it is proved equal to the text
that it patches and has directed tests of its own. Its settings stand in ``flow/tile_1100.mk`` and
``flow/cluster_1100.mk``, and the plan's section The 1.1 GHz grade gives them with the derivation of
the tile budgets. Release 1.1's five configurations are built as before. Release 1.2 is marked on
commit 2f768b9: one run of ``make signoff`` from a fresh clone of that commit, with an empty
build folder and an empty HOME, gave SIGNOFF PASS on all seven configurations, with every own
script passing, and ``signoff run --release`` passed on ``tile_1100`` and ``cluster_1100``
(runs/clean_checkout_1_2.rst). The five released configurations
gave release 1.1's sign-off figures, and the final DEFs of ``tile`` and ``cluster`` are byte for byte
those of a build of d273c07. A second clean-checkout run, of 59cbd50 (2f768b9's code with the
grade's reset check in ``make grade-checks``), gave the same verdicts, figures and final DEFs, and
its reset check passed at both levels of the grade.



The pictures of the grade's routed tile and cluster at this release are in the history of
``doc/images/`` at 76feb50.
Every figure of the grade below comes from the clean-checkout run of 2f768b9 unless the row
names another run. Release 1.1's column is its clean-checkout run of d273c07, as in the table of
release 1.1, and where that table has no such figure, from the same run of 2f768b9, whose
``tile`` and ``cluster`` layouts are d273c07's byte for byte. The two pictures and the revision-B
trial come from the working build of trial t5 at 5849e04 and 8572b26, whose final DEFs of
``tile_1100`` and ``cluster_1100`` are byte for byte those of the clean-checkout run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade (release 1.1)
     - 1.1 GHz grade (release 1.2)
     - Run
   * - ``clk`` period in ``func``
     - 1.000 ns
     - 0.909 ns
     - locked limits
   * - Setup at SS, tile, sign-off
     - +63.8 ps
     - +27.2 ps
     - sign-off runs
   * - Hold at SS and FF, tile, sign-off
     - +6.7 ps
     - +8.2 ps
     - sign-off runs
   * - Setup and hold, cluster, sign-off
     - +62.9 ps, +5.9 ps
     - +30.7 ps, +6.6 ps
     - sign-off runs
   * - Flat timing, setup at SS and hold at FF, both modes
     - +52.9 ps, +8.3 ps
     - +17.8 ps, +8.8 ps
     - ``make flat-timing`` and ``make grade-checks``
   * - Tile power at the workload, TT
     - 15.99 mW
     - 17.74 mW (bar 18.0 mW)
     - sign-off power check
   * - Tile leakage, TT
     - 0.266 mW
     - 0.287 mW
     - sign-off power check (release 1.1's figure from the clean-checkout run of 2f768b9, whose tile is d273c07's)
   * - Cluster power at the workload, TT
     - 133.5 mW
     - 148.1 mW
     - sign-off power check
   * - Cluster's own leakage, TT (the tiles' apart)
     - 0.003 mW
     - 0.004 mW
     - sign-off power check (release 1.1's from the same run)
   * - Tile cells, RVT, LVT, SLVT
     - 21,779: 81.9%, 18.1%, 0%
     - 22,298: 79.0%, 11.0%, 10.0%
     - ``make grade-cells`` in the clean-checkout run
   * - Tile cells by class: logic, registers, clock gates, clock tree
     - 13,471, 5,145, 86, 351
     - 13,628, 5,145, 121, 341
     - ``make grade-cells`` in the clean-checkout run
   * - Tile cells by class: spares, port, repair and hold buffers
     - 1,011, 610, 758, 347
     - 1,018, 662, 620, 763
     - ``make grade-cells`` in the clean-checkout run
   * - Cluster cells (tiles aside), RVT, LVT, SLVT
     - 14,115: 92.2%, 7.8%, 0%
     - 14,834: 88.3%, 11.7%, 0%
     - ``make grade-cells`` in the clean-checkout run
   * - Cluster cells by class: logic, registers, clock tree, port, repair and hold buffers
     - 5,337, 2,125, 161, 4,675, 1,281, 536
     - 5,490, 2,125, 163, 4,675, 1,101, 1,280
     - ``make grade-cells`` in the clean-checkout run
   * - Tile outline, utilization (floorplan check)
     - 53.892 x 180.63 um, 52.5%
     - 53.892 x 180.63 um, 52.8%
     - ``make tile-check``, ``make grade-checks``
   * - Cluster outline
     - 477.144 x 195.75 um
     - 477.144 x 195.75 um
     - sign-off size check
   * - LEFs against release 1.1's
     - 
     - outlines, classes, pins and pin shapes equal (681 in the tile, 4,716 in the cluster); obstructions differ
     - ``make grade-lef-compare``
   * - Credit loop at SS
     - 234.5 ps
     - 159.0 ps (bar 133 ps), 139.5 ps after change 1 in the trial
     - tile flow's final report of the clean-checkout run; ``make grade-revb-trial`` on trial t5's routed tile
   * - Cluster hold buffers at the 10 ps margin
     - 536
     - 1,280
     - cluster flow's repair logs of the clean-checkout run
   * - Cluster mean clock arrival at SS, sign-off
     - 345.9 ps
     - 343.9 ps
     - sign-off clock check
   * - Tile mean clock arrival at SS, sign-off
     - 204.7 ps
     - 211.0 ps
     - sign-off clock check
   * - Port-register spread, SS and FF
     - 23.5 ps, 17.9 ps
     - 24.0 ps, 21.0 ps (bar 45 ps)
     - ``make flat-timing``
   * - IR drop, tile and cluster
     - 0.34%, 0.22%
     - 0.35%, 0.25% (SRAMs at 3.3 mW)
     - sign-off IR check


The grade meets every target of its own: sign-off in both modes at both levels, flat timing, hold
of 5 ps or more at both levels and flat, the spread, the credit loop, the tile's power under
18.0 mW, SLVT at 10.0% of the tile's cells, release 1.1's outlines and pins at 52.8%
utilization, IR drop, the spare bars (least region 2.29%, least heavy region 3.03%), and every
target of release 1.1 that does not depend on the period (latencies, frame time, bursts, channels,
layers, scan chains, reset, cell ceilings). Both revision-B ECO scripts ran unchanged on the
grade's routed tile, in the trial of ``make grade-revb-trial``. Revision B of the grade is not
signed off in this release. The cluster's hold buffers are more than twice release 1.1's (see
Open items).

Release 1.1
-----------

Release 1.1 is marked on commit d273c07. It recovers tile power and cells from release 1.0 at
their causes: clock gates inferred in synthesis and three gates in the connection unit's RTL,
gates sized to drive their leaves, scan chains kept within a clock gate, hold repair that stops
at its margin, power recovery above a setup margin, and an ECO stage on the routed cluster
(runs/power_recovery.rst). One run of ``make signoff`` from a fresh
clone of d273c07, with an empty build folder and an empty HOME, rebuilt both revisions of both
levels from the RTL and gave SIGNOFF PASS for ``tile``, ``cluster``, ``tile_b_status``, ``tile_b`` and
``cluster_b``, with every own script passing (runs/clean_checkout.rst).
``signoff run --release`` on each configuration, on the same builds, passed as well (29 checks
on ``tile`` and 30 on each other configuration, the record check included). The cluster's hold
buffers stay above the 469 that release 1.1 aimed at (see Open items).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (clean-checkout run of eb3d99e)
     - Release 1.1 (clean-checkout run of d273c07)
   * - Tile power at the workload, sign-off, TT
     - 17.02 mW
     - 15.99 mW
   * - Cluster power at the workload, sign-off, TT
     - 141.9 mW
     - 133.5 mW
   * - Tile cells in the final layout (taps, fill and SRAMs aside)
     - 22,748
     - 21,779
   * - Of these synthesized logic, clock gates
     - 18,278, 61
     - 17,837, 86
   * - Of these placement and setup buffers, rebuilt logic, slew repair
     - 780, 273, 3
     - 1,059, 475, 3
   * - Of these port buffers, spares, clock tree, hold repair
     - 623, 1,011, 356, 1,363
     - 610, 1,011, 351, 347
   * - Center column and channels, cells (synthesized, final)
     - 7,421, 14,482
     - 7,421, 14,115
   * - Cluster hold buffers (repair logs, 10 ps margin)
     - 851
     - 536
   * - Tile outline
     - 9,764 um2 (54.05 x 180.63 um)
     - 9,735 um2 (53.89 x 180.63 um)
   * - Cluster outline
     - 93,655 um2 (478.44 x 195.75 um)
     - 93,401 um2 (477.14 x 195.75 um)
   * - Sign-off setup and hold, tile
     - +63.0 ps, +8.0 ps
     - +63.8 ps, +6.7 ps
   * - Sign-off setup and hold, cluster
     - +71.6 ps, +7.1 ps
     - +62.9 ps, +5.9 ps
   * - Flat timing, setup SS and hold FF
     - +63.9 ps, +7.6 ps
     - +52.9 ps, +8.3 ps
   * - Credit loop at SS, revision A and ``tile_b`` (tile flow's final reports)
     - 236.6 ps, 203.9 ps
     - 234.5 ps, 234.5 ps
   * - Tile clock arrival at SS, sign-off mean and latest register
     - 210.3 ps, 237.7 ps
     - 204.7 ps, 236.2 ps
   * - Cluster clock arrival at SS, sign-off mean
     - 355.3 ps
     - 345.9 ps


Power, hold, timing and outlines are the sign-off command's figures of each run. The cell
classes come from the instance names in each run's databases, and the latest tile register from
a timing of each run's final tile at SS (runs/power_breakdown.rst,
runs/power_breakdown_1_1.rst). Hold buffers come from the
flows' repair logs (runs/cluster_hold_buffers_1_1.rst).

Release 1.0
-----------

Release 1.0 is marked on commit eb3d99e. One run of ``make signoff`` from a fresh clone of that
commit, with an empty build folder and an empty HOME, rebuilt both revisions of both levels from
the RTL (frozen at 280e55d; revision B is that RTL with the patches in ``eco/``), and gave SIGNOFF
PASS for all five configurations: ``tile``, ``cluster``, ``tile_b_status``, ``tile_b`` and ``cluster_b``.
``signoff run --release`` on each configuration, on the same builds, passed as well. Every own
script passed on the same builds
(runs/clean_checkout_eb3d99e.rst). Its figures stand beside
release 1.1's in the table above.

Targets at release 1.3
----------------------

The table below held release 1.1's targets and figures, which the clean-checkout runs of release
1.2 (2f768b9) and release 1.3 (ae7891f) repeated, with the record check passing. The 1.1 GHz
grade's targets and figures are in the table of release 1.2, with its open items under Open
items. Release 1.3's targets are in the second table below, every figure from the clean-checkout
run of ae7891f (runs/clean_checkout_1_3.rst).

Every figure in the table comes from the clean-checkout run of commit d273c07 (`make signoff
SIGNOFF_FLAGS=--record` from a fresh clone, 00:27 to 02:25,
runs/clean_checkout.rst): the sign-off command's reports for sign-off,
timing, power, IR drop, outline, cells and the bench figures, the own scripts for the rest, and
the flow's own reports of that run where a row names them. The final layouts of that run are the
ones the pictures were drawn from. The check counts are those of that run, whose record check
stood aside while the run wrote the recorded figures. A plain ``make signoff`` runs the record check too:
for release 1.0 (a plain run of 5a7e84b) that gave 29 checks on ``tile`` and 30 on each other
configuration, and the release runs below count it as well. Nothing is on the pending list, and
the one target of release 1.1 that stays missed is under Open items. "Bench" is the workload and
rate-match runs of the level's testbench, and the own checks are the scripts under
``signoff/checks/`` and ``flow/``, whose results stand in runs/checks.csv. Every
run that decided something has a record in runs/.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Revision A
     - Revision B
     - Status
   * - Sign-off, tile
     - SIGNOFF PASS
     - PASS, 28 checks
     - ``tile_b_status`` PASS, ``tile_b`` PASS, 29 checks each
     - met
   * - Sign-off, cluster
     - SIGNOFF PASS
     - PASS, 29 checks
     - ``cluster_b`` PASS, 29 checks
     - met
   * - Core clock, tile
     - 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty
     - setup +63.8 ps
     - +63.8 ps (``tile_b_status``), +63.2 ps (``tile_b``)
     - met
   * - Hold, tile
     - 8 ps uncertainty, SS and FF
     - +6.7 ps
     - +6.7 ps, +6.7 ps
     - met
   * - Core clock and hold, cluster
     - as the tile
     - setup +62.9 ps, hold +5.9 ps
     - setup +62.9 ps, hold +5.9 ps
     - met
   * - Flat timing across both levels
     - no negative slack, SS and FF, both modes
     - setup +52.9 ps, hold +8.3 ps
     - setup +52.9 ps, hold +8.3 ps (``make flat-timing-b``)
     - met
   * - Clock spread at cluster port registers, both levels
     - within 50 ps of their mean (5% of the period)
     - 23.5 ps at SS, 17.9 ps at FF (6,002 registers, 5,592 in the tiles)
     - 23.5 ps, 17.9 ps
     - met
   * - Credit loop
     - at least 100 ps setup slack at SS
     - 234.5 ps
     - 234.5 ps after change 2 and with both, 240.7 ps through change 1's gate (the tile flow's final and ECO reports of the same run)
     - met
   * - Tile latency
     - at most 8 cycles each way
     - receive 6, transmit 5
     - 6, 5
     - met
   * - Cluster latency
     - at most 10 cycles each way
     - 6, 5
     - 6, 5
     - met
   * - Frame time
     - at most 66 cycles a maximum-size frame
     - 66
     - 66
     - met
   * - Rate-matched burst, full frames
     - at least 3
     - 3
     - 3
     - met
   * - Rate-matched burst, short frames
     - at least ``desc_depth`` (16)
     - 16
     - 16
     - met
   * - Tile utilization
     - 53%, spares included
     - 52.5% placed
     - same cells
     - met
   * - Tile outline
     - at most 10,000 um2
     - 9,735 um2 (53.89 x 180.63 um)
     - same
     - met
   * - Cluster outline
     - at most 95,000 um2
     - 93,401 um2 (477.14 x 195.75 um)
     - same
     - met
   * - Cluster channels
     - at most 12 um
     - north channel 11.8 um, south strip 3.3 um
     - same
     - met
   * - Routing layers
     - tile M1 to M6, cluster M1 to M7
     - as specified
     - as specified
     - met
   * - Static IR drop
     - tile 2%, cluster 1% (3% shared)
     - tile 0.34%, cluster 0.22%
     - tile 0.34%, cluster 0.22%
     - met (estimate)
   * - SLVT share
     - at most 32% of cells per level
     - 0% on both
     - 0% on both tiles
     - met
   * - Spares
     - 2% of every 25 um region, 2.5% and two flops where revision B draws, on the final layout
     - least region 2.46%, least heavy region 3.04%
     - unwired spares: least region 2.46%, least region that revision B draws on 2.88%
     - met
   * - Base layers
     - revision B equal to revision A through V0
     - 
     - 16 layers compared, no XOR shape, both tiles and the cluster
     - met
   * - Kept units
     - untouched units equal in both revisions' synthesis
     - 
     - 5 of 5 (``tile_b_status``), 4 of 4 (``tile_b``, whose patch changes ``credit_check``)
     - met
   * - Scan
     - 4 chains a tile, 34 in the cluster
     - 4 x 1,290 to 1,291 flops, 34 chains shift
     - 4 chains shift, both tiles
     - met
   * - Reset
     - no control output unknown after reset
     - none unknown, both levels, and no gated register missed it
     - the same, both tiles
     - met
   * - Tile cells
     - planned 18,000, ceiling 36,000 (estimate 26,000)
     - 18,405 synthesized
     - 18,141 and 18,140 synthesized from the patched RTL, the layout's cells unchanged
     - met
   * - Center column cells
     - planned 7,500, ceiling 15,000 (estimate 14,000)
     - 7,421 synthesized, 14,115 routed
     - same
     - met
   * - Cluster hold buffers
     - at most 469 (release 1.1)
     - 536, from the cluster flow's repair logs of the same run (851 in release 1.0)
     - same
     - missed, see Open items
   * - ``DESC_DEPTH``
     - planned 8, accepted 4 to 16
     - 16
     - 16
     - set
   * - Power
     - none (release 1.1: tile at most 16.15 mW)
     - tile 16.0 mW, cluster 133.5 mW (estimates)
     - tile 16.0 mW, cluster 133.5 mW
     - met
   * - All cells
     - about 222,000
     - 188,347 placed (14,115 in the column, 8 x 21,779 in the tiles, taps and fill aside), 154,661 synthesized
     - same
     - under, see the plan's Sizing


.. list-table::
   :header-rows: 1

   * - Release 1.3 target
     - Specification
     - Figure, clean-checkout run of ae7891f
     - Status
   * - 1. Sign-off of the five new configurations
     - SIGNOFF PASS in both modes at each grade's period, frozen goals 0
     - PASS on all five under the release bars; cells added, removed, resized, moved 0, 0, 0, 0
     - met
   * - 2. Base layers
     - every layer through V0 equal to the revision A of its grade
     - 0 differing: 17 layers for the grade's tiles and clusters, 16 for ``cluster_b_status``
     - met
   * - 3. Equivalence
     - final netlist equal to the resynthesis, every point decided; kept units gate for gate
     - ``equiv`` decided every point; kept units 5 of 5 and 4 of 4; the ``rtl`` check leaves 310 of 16,101 points to random cycles
     - met, with the ``rtl`` points under Open items
   * - 4. Flat timing
     - setup not negative, hold 5 ps or more, SS and FF, both modes
     - +52.9 and +8.3 ps (``cluster_b_status``), +18.0 and +8.8 ps (``cluster_1100_b_status``), +18.2 and +8.8 ps (``cluster_1100_b``)
     - met
   * - 5. Port-register spread
     - 50 ps at 1.0 GHz, 45 ps at 1.1 GHz
     - 23.5 and 17.9 ps; 24.0 and 21.0 ps
     - met
   * - 6. Credit loop at SS
     - 100 ps in ``tile_1100_b`` through change 1's AND, 133 ps in ``tile_1100_b_status``
     - 139.5 ps, 139.5 ps through the AND; 159.0 ps
     - met
   * - 7. Sign-off hold
     - 5 ps or more, no hold buffer added
     - +5.9 to +8.2 ps, no cell added
     - met
   * - 8. Spares in ``tile_1100_b``
     - 2% of every region unwired
     - least region 2.29%, least region that revision B draws on 2.80%
     - met
   * - 9. Tile power and IR drop
     - at most 18.0 mW, the grade's IR limits
     - 17.74 mW, 0.35%
     - met (estimate)
   * - 10. Own checks on each new tile and cluster
     - scan shift, reset, bench figures, SLVT share
     - all pass; SLVT 10.0% in the grade's tiles, 0% elsewhere
     - met
   * - 11. Released configurations
     - rebuilt with their recorded figures and digests
     - record checks passed on all seven; the four frozen starts' final DEFs have the released digests
     - met
   * - Run time
     - the plan's 1.5 to 2 h on top of release 1.2's 2.7 h
     - 3 h 59 min in all, two sign-off runs side by side; the five new configurations' runs took 2 h 44 min
     - measured; the one-at-a-time time was not measured


The SRAM has only a typical Liberty view, so every figure that rests on it (power, IR drop and
the SRAM's own timing, taken with a 10% derate) is an estimate. The sign-off command reads the
locked ``cells`` as a planned size and allows 1.5 times it, so its bar is 54,000 for the tile and
22,500 for the cluster.
