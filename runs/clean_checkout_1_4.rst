Sign-off of release 1.4
=======================

``make signoff`` ran twice from a fresh clone for release 1.4. The second run, of ec6d162, is the
one whose figures the README, ``runs/signoff.csv`` and the checks tables give. The first run, of
2d63e83, is recorded below it.

Second run, of ec6d162
----------------------

Between the two runs the grade's routed-cluster ECO gained a setup floor of 25 ps (e7279b5), and
the grade's tile flow starts each region's spares at least 7 um inside the region and holds them
(LOCKED) in the clock-tree, global-route and routed-ECO stages (927bd52). With the margin alone, a
working build showed the clock-tree stage moving region 1_5's spare flop 7.8 um west, out of its
region, which is why the spares are also held. The 1.0 GHz tile and cluster came out byte for byte
as before on the working build (e8a90666, 679c53a7).

The run went from 06:52 to 10:39 (13,657 s), with the same command as the first, from an empty
build folder and an empty HOME, and exited with status 0. The released-masks check passed on the
four frozen starts (``tile_1100`` 6a978eeb..., ``cluster_1100`` b4f8b131..., the 1.0 GHz pair
unchanged), and the final DEFs of ``tile_1100``, ``cluster_1100``, ``tile_1100_b`` and
``tile_1100_b_status`` equal the working build's. Each run recorded its figures (``--record``);
none ran with the release bars.

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b_status, tile_b, tile_1100_b_status, tile_1100_b: 29 passed each
   SIGNOFF PASS tile_1100: 28 passed
   SIGNOFF PASS cluster, cluster_b_status, cluster_b, cluster_1100, cluster_1100_b_status,
                cluster_1100_b: 29 passed each; not applicable: frozen, antenna, rebuilt, faults, record
   cluster_1100  slack setup/func/SS: 0.018051 ns (at least 0), xb_cfg_in_valid to u_cfg_decoder.packet[9]$_SDFFE_PP0P_/D

==========================  ========  =======  ========  ========  ======  ==========
Configuration               Setup SS  Hold     Power TT  IR drop   Synth.  Mutants all,
                            ps        ps       mW        %         cells   control
==========================  ========  =======  ========  ========  ======  ==========
``tile`` and both B         +57.4     +6.5     16.13     0.32      18,800  30/30, 20/20
``cluster`` and both B      +52.5     +11.0    134.67    0.23      7,421   28 or 27/30, 19/20
``tile_1100``               +28.0     +6.9     17.73     0.39      19,257  30/30, 20/20
``tile_1100_b_status``      +26.3     +7.0     17.73     0.39      19,124  30/30, 20/20
``tile_1100_b``             +26.3     +7.0     17.73     0.39      19,114  30/30, 20/20
``cluster_1100`` and B      +18.1     +10.0    147.81    0.38      7,574   27 or 28/30, 19/20
==========================  ========  =======  ========  ========  ======  ==========

All 89 own checks passed. Among them: flat timing +47.7 ps setup and +8.5 to +8.6 ps hold at
1.0 GHz, and +32.7 ps (``cluster_1100``) and +34.0 ps (B steppings) setup with +7.0, +6.5 and
+6.1 ps hold at the grade; spares of the grade's tile 2.31% at the least region and 3.05% at the
least heavy one, 2.72% and 2.67% unwired in its B steppings, every region with its flops; the
grade's credit loop 165.6 ps (174.3 ps through change 1's AND, 165.7 ps in the fallback).
``make grade-cells`` counted ``tile_1100`` 22,787 cells (SLVT 7.2%) with 674 hold buffers, and
``cluster_1100`` 14,180 of its own with 587; ``tile`` 475 and ``cluster`` 1,421, as before.

A CI dry run of ``bash .ci/run`` in another fresh clone of ec6d162, with an empty HOME, passed 49
of 49 steps beside the run's flows.

First run, of 2d63e83
---------------------

Release 1.4 lays out revision A of both grades again with the connection and link-loss repairs,
and builds revision B on it. ``make signoff`` ran once from a fresh clone of 2d63e83, with an
empty build folder, an empty HOME and the lock beside the clone, from 00:42 to 04:39 (14,241 s,
3 h 57 min). The command was::

   make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS="-j 7 --record"

The run synthesized, placed and routed both grades' tiles and clusters, applied both ECO scripts
to each grade's routed tile, imported the B tiles into the frozen clusters, wrote the hand-off of
the twelve configurations, ran the sign-off command on each (two runs side by side at 7 threads,
a cluster's run after its tile's), and then every own script. Every layout had changed, so each
run recorded its figures (``--record``), and its record check stood aside. No run had the
release bars. ``make signoff`` exited with status 2, on the two own checks below.

Released masks
--------------

The final DEFs of the four frozen starts have the digests of ``signoff/released_masks.txt`` at
2d63e83, which the working build of the same code gave before the run. ``make released-masks``
passed, as did the same check inside each ECO stage and cluster import.

=========================  ================================================================
Configuration              Final DEF sha256
=========================  ================================================================
``tile``                   e8a906664257f17d99e434ccd083d4d5ba5d97d58b30b4ddf4b79d9adbc63eb5
``cluster``                679c53a75df10e46af13aced17e63649aa076d8f6b05ae719fdfcd6ca22f33a8
``tile_1100``              d26d797382335254226900b814945dea8091420442b6b7bcfd36b90cba7528d8
``cluster_1100``           7d164ac572073402ab6eb795ee6e91e2ae3467c7320db00e2657c6a594252cd6
=========================  ================================================================

Sign-off
--------

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_b_status: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1100_b_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1100_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_1100_b_status: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_1100_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =======  ========  =======  ========  ========  ======  ==========  ==========
Configuration               Period   Setup SS  Hold     Power TT  IR drop   Synth.  Mutants     Mutants
                            ns       ps        ps       mW        %         cells   all         control
==========================  =======  ========  =======  ========  ========  ======  ==========  ==========
``tile``                    1.000    +57.4     +6.5     16.13     0.32      18,800  30/30       20/20
``tile_b_status``           1.000    +57.4     +6.5     16.13     0.32      18,247  30/30       20/20
``tile_b``                  1.000    +57.4     +6.5     16.13     0.32      18,251  30/30       20/20
``cluster``                 1.000    +52.5     +11.0    134.67    0.23      7,421   28/30       19/20
``cluster_b_status``        1.000    +52.5     +11.0    134.67    0.23      7,421   27/30       19/20
``cluster_b``               1.000    +52.5     +11.0    134.67    0.23      7,421   27/30       19/20
``tile_1100``               0.909    +25.2     +8.1     17.88     0.39      19,257  30/30       20/20
``tile_1100_b_status``      0.909    +25.1     +8.1     17.88     0.39      19,124  30/30       20/20
``tile_1100_b``             0.909    +25.1     +8.1     17.88     0.39      19,114  30/30       20/20
``cluster_1100``            0.909    +0.3      +10.5    149.14    0.28      7,574   27/30       19/20
``cluster_1100_b_status``   0.909    +0.3      +10.5    149.14    0.28      7,574   27/30       19/20
``cluster_1100_b``          0.909    +0.3      +10.5    149.14    0.28      7,574   28/30       19/20
==========================  =======  ========  =======  ========  ========  ======  ==========  ==========

Every B tile's frozen goals (cells added, removed, resized, moved) are 0, 0, 0, 0. The tiles'
line and branch coverage is 98.5% and 97.1% (98.7% and 97.3% with a revision-B patch). The
``rtl`` check of each tile leaves 305 to 313 of about 16,165 compare points to 20,000 random
cycles (the scramblers, the CRC state and credit registers of the connection unit), with no
difference. Excerpts of the reports::

   tile      slack  setup/func/SS: 0.057356 ns (at least 0), xb_rx_ready to u_rm_rx.buffer_count[1]$_SDFF_PP0_/D
                    hold/func/FF: 0.006498 ns (at least 0), u_rm_tx.s0_data[119]$_DFF_P_/QN to u_rm_tx.u_sram.u_ram/wd_in[119]
             clocks port_skew/func/SS/clk: 0.0096105 ns (at most 0.05), mean 0.215; 0 of 823 port registers over
             power  total: 16.13 mW on the run test=workload, mode func, corner TT
   cluster   slack  setup/func/SS: 0.05253 ns (at least 0), xb_rx_ready[0] to u_tile_0/xb_rx_ready
             power  total: 134.7 mW on the run test=workload, mode func, corner TT
   cluster_1100
             slack  setup/func/SS: 0.000285 ns (at least 0), xb_con_rsp_tile[1] to u_conn_arbiter.tile_rsp_valid[1]$_SDFF_PP0_/D
                    hold/func/FF: 0.010497 ns (at least 0), u_north_channel.tile_end_addr[317]$_SDFFE_PP0P_/QN to u_north_channel.arb_req_addr[302]$_SDFFE_PP0P_/SI
   tile_1100_b
             frozen ports, clock_tree, placement, base_layers, pins, pin_order: 0 changes

Own scripts
-----------

83 own checks printed PASS and six printed FAIL:

- Flat timing of the grade's three clusters: setup at SS -7.0 ps in ``cluster_1100`` and -8.7 ps
  in ``cluster_1100_b_status`` and ``cluster_1100_b``, on ``xb_cfg_in_valid`` into the
  configuration decoder's ``packet`` registers (TNS -24.9 ps). The flow's own timer had these
  paths at +5.6 ps, and the sign-off run at more than its worst path's +0.3 ps.
- Spares of the grade's tile, ``tile_1100_b_status`` and ``tile_1100_b``: region 1_0 holds no
  spare flop. Its flop, ``spare_flop_1_0_0``, stands at x = 24.46 um, 0.54 um west of the
  region's edge, so that the check counts it in region 0_0. The region's spares cover 2.57% of its
  cells, the least region 2.31%, and the regions that revision B draws on 2.69% to 3.06%.

===============================================  ==========================  ==========================
Check                                            1.0 GHz: A, B, fallback     1.1 GHz: A, B, fallback
===============================================  ==========================  ==========================
Released masks, four frozen starts               pass                        pass
Flat timing, setup SS and hold FF, ``func``      +47.7 ps, +8.5 to +8.6 ps   -7.0 and -8.7 ps, +10.4 ps
Flat timing in ``shift``, setup SS               +839.2 ps                   +846.7 ps
Port-register spread, SS and FF                  16.3 to 16.4 ps, 14.9 ps    17.7 ps, 12.3 ps (bar 45)
Credit loop at SS (tile flow, ECO checks)        214.2 ps; 213.2 ps in B     175.4 ps; 175.6 ps in B,
                                                                             190.3 ps through change 1's
                                                                             AND
Spares, least region, least region that          2.44%, 3.01% (A); 2.44%,    2.31%, 3.06% (A); 2.31%,
revision B draws on                              2.83% and 2.78% (B)         2.73% and 2.69% (B); region
                                                                             1_0 without a flop: FAIL
Base layers through V0                           0 differing, 16 layers      0 differing, 17 layers
Kept units text-identical, fallback and B        5 of 5, 4 of 4              5 of 5, 4 of 4
Equivalence tool, four B tiles                   EQUIVALENT                  EQUIVALENT
Reset, unknown control outputs                   0 at every level            0 at every level
Scan shift, chains failing, flops off chain      0, 0 everywhere             0, 0 everywhere
SLVT share                                       0% everywhere               13.9% tiles, 0% clusters
Bench figures                                    pass                        pass
LEF against the 1.0 GHz grade's                                              pass, tile and cluster
Final floorplan checks of the clusters           pass                        pass
===============================================  ==========================  ==========================

``make grade-cells`` counted the final layouts (taps and fill aside): ``tile`` 22,331 cells (RVT
81.5%, LVT 18.5%), with 5,167 registers, 88 clock gates, 350 clock-tree buffers, 475 hold buffers,
631 port buffers, 745 repair buffers, 1,011 spares and 13,864 logic cells; ``tile_1100`` 22,946
(RVT 75.8%, LVT 10.3%, SLVT 13.9%), with 121 clock gates, 817 hold buffers and 1,032 spares;
``cluster`` 14,993 of its own, with 1,421 hold buffers; ``cluster_1100`` 14,818, with 1,205.

The grade's cluster after its setup ECO
---------------------------------------

Commit e7279b5 has the routed-cluster ECO stage mend setup below a floor of 25 ps, up to 25 ps,
for the grade's cluster alone. The flow's timer then gave +21.7 ps setup at SS (from +5.6 ps),
after 139 buffers and 23 resized cells on the configuration inputs, and the stage's hold repair
put in 395 hold buffers where it had put in 369. Flat timing of ``cluster_1100`` on a working
build of the same code gave +9.1 ps setup at SS and +10.4 ps hold at FF. The tiles of both grades
and the 1.0 GHz cluster came out byte for byte as in the run above, and the grade's cluster has
the digest c3120d32934ba363009aeded77387b0c486f6b95a26fd5d274c371cd40eab9ce, which 348c0a4
records.

On that working build of 348c0a4 the grade's three clusters were signed off again with
``--record``, with the three grade tiles' reports of the run above copied into the build, since
those tiles' DEFs are the same files. Flat timing gave +9.1 ps (``cluster_1100`` and
``cluster_1100_b_status``) and +7.9 ps (``cluster_1100_b``) setup at SS and +10.4 ps hold at FF.
The sign-off runs passed 28 checks each and failed one::

   slack   setup/func/SS: 0.014377 ns (at least 0), xb_cfg_in_valid to u_cfg_decoder.packet[57]$_SDFFE_PP0P_/D
           hold/func/FF: 0.010468 ns (at least 0), u_north_channel.tile_end_addr[317]$_SDFFE_PP0P_/QN to u_north_channel.arb_req_addr[302]$_SDFFE_PP0P_/SI
   mutants all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   FAIL  levels  0 of 1 items passed
           fail link_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cluster_1100 (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The tile GDS files of the working build differ from the clean-checkout run's in 840 bytes of
their structures' time stamps alone (same size, same DEF), so the copied tile reports judged other
files. With the level check failed, the cluster runs counted no tile power and recorded 6.1 mW,
so ``runs/signoff.csv`` keeps the clean-checkout run's rows for these three configurations, of
the layout before the ECO. The working build's cluster checks (reset, scan shift, SLVT, base
layers, bench figures) were not run again on the new cluster layout. The tables
``runs/checks.csv`` and ``runs/checks_1100.csv`` are the clean-checkout run's, but for the grade
cluster's flat-timing rows, which the working build's run of 348c0a4 wrote.

Run time
--------

The flows and hand-off took about 26 minutes, the twelve sign-off runs about 2 h 53 min, and the
own scripts about 38 minutes, as read from the run's progress. The tiles' runs took 16 to 20
minutes each and the clusters' about 40, two side by side.

CI
--

A dry run of ``bash .ci/run`` in another fresh clone of 2d63e83, with an empty HOME and the lock
beside it, passed 49 of 49 steps in 851 s, while the flows of the run above went on beside it.

What was not run
----------------

- The first run's two misses were mended by the second run, of ec6d162, above.
- Neither run had the release bars, so release 1.4 is not marked on a commit.
