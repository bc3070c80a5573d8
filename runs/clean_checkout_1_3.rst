Sign-off from a clean checkout of release 1.3
=============================================

``make signoff`` ran once in a fresh clone of ae7891f, with an empty build folder, an empty HOME
and the lock beside the clone, from 19:10 to 23:10 (14,356 s, 3 h 59 min, exit 0). The command was::

   make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS="-j 7" \
       SIGNOFF_RELEASE="tile_1100_b_status tile_1100_b cluster_b_status cluster_1100_b_status cluster_1100_b"

The run synthesized, placed and routed release 1.1's tile and cluster and the 1.1 GHz grade's,
applied both ECO scripts to each grade's routed tile, resynthesized the four patched trees,
imported the B-stepping tiles into the frozen clusters, and wrote every view and the hand-off of
the twelve configurations. It then ran the sign-off command on each, two runs side by side at 7
threads each, a cluster's run after its tile's, and then every own script. The five new
configurations ran with the release bars (``--release``), in which an open item fails; the seven
released ones ran without them. No run recorded: each compared its figures with the rows of
``runs/signoff.csv`` at ae7891f, the five new configurations' rows included. The work tree stayed
clean but for the tables that the own scripts write (``runs/checks.csv``,
``runs/checks_1100.csv``).

Released masks
--------------

The final DEFs of the four frozen starts are byte for byte the layouts of releases 1.1 and 1.2.
Their digests equal those of ``signoff/released_masks.txt``, which are the digests that the
clean-checkout run of 59cbd50 gave, and ``make released-masks`` passed, as did the same check
inside each ECO stage and cluster import of the run. All twelve final DEFs are byte for byte
those of the working build on which run record Revision B of the 1.1 GHz grade signed off the
five new configurations.

=========================  ================================================================  ==========================
Configuration              Final DEF sha256 in this run                                      Compared with
=========================  ================================================================  ==========================
``tile``                   0abae7fb6c55b5bd1cae2a71af47422e9d8e88231d8aa074c73fb5d4f841d7a1  release 1.1: equal
``cluster``                843c2ce83932c39ae8a6a65b13fb0db3077d90b251bcd4aa162b358100b3b9a4  release 1.1: equal
``tile_1100``              93bbe5ea20c8bb612a04e96de398045290a06f00324a3304b04ca85d4045bfef  release 1.2: equal
``cluster_1100``           1a682d13ed3597744e3af48b6da9ae2f2cb594b136d013dc28e26856c6d8f0ad  release 1.2: equal
``tile_b_status``          0a271609ce4fe9a37631c23cfb256282d2a0b7021c8fe231e1d212b2c450b02f  working build: equal
``tile_b``                 b397f1c817827bc6265b8e71c1945789ccf30871f3b880c2d7c1ee2fa38911f9  working build: equal
``tile_1100_b_status``     fc7ba1a2e6e62993556cb08ff2923985b7e26c211e42f34530f5c6e67f1e5cf2  working build: equal
``tile_1100_b``            3fbb6727aa18cd7529967ea72972eb1ddcb58aee62319aec6f2006e09c66afdc  working build: equal
=========================  ================================================================  ==========================

Each B-stepping cluster's own DEF is its revision A's (``cluster_b`` and ``cluster_b_status``
843c2ce8..., ``cluster_1100_b_status`` and ``cluster_1100_b`` 1a682d13...), since only the tile
views that it imports change.

Sign-off
--------

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_b_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_b_status: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS tile_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_1100_b_status: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS tile_1100_b: 30 passed; not applicable: antenna, rebuilt, levels, faults   (--release)
   SIGNOFF PASS cluster_1100_b_status: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS cluster_1100_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

The marks in brackets are added here: each of those five runs had ``--release`` on its command
line, and its report says ``"release": true``. Every run passed its record check, with no figure
missing from ``runs/signoff.csv`` and every recorded figure within its bar, so the seven released
configurations rebuilt with their recorded figures and the five new ones with the figures that
the working build recorded. Nothing was on the pending list.

=========================  ======================  ===============  ====================  =========================  ==================  ==============
Figure                     ``tile_1100_b_status``  ``tile_1100_b``  ``cluster_b_status``  ``cluster_1100_b_status``  ``cluster_1100_b``  Limit
=========================  ======================  ===============  ====================  =========================  ==================  ==============
Period of ``clk``, ns      0.909                   0.909            1.000                 0.909                      0.909
Setup slack at SS, ps      +27.3                   +27.2            +62.9                 +30.7                      +30.7               0
Hold slack, ps             +8.2                    +8.2             +5.9                  +6.6                       +6.6                0 (target 5)
Power at the workload, TT  17.74 mW                17.74 mW         133.5 mW              148.1 mW                   148.1 mW            18.0 mW (tile)
IR drop, worse rail        0.35%                   0.35%            0.22%                 0.25%                      0.25%               2% (tile), 1%
Synthesized cells          18,177                  18,185           7,421                 7,574                      7,574               36,000, 15,000
Frozen goals               0, 0, 0, 0              0, 0, 0, 0                                                                            0
Nets rerouted              13                      16
Mutants caught             30/30, 20/20            30/30, 20/20     28/30, 19/20          27/30, 19/20               28/30, 19/20        85%, 70%
=========================  ======================  ===============  ====================  =========================  ==================  ==============

The frozen goals are cells added, removed, resized and moved against the grade's routed tile.
A cluster's own layout is its revision A's, so it has no frozen goals of its own. The clusters'
mutant survivors are 15, 26 (27 at 1.0 GHz) and 90 in each, and 12 besides in
``cluster_1100_b_status``. In the other two clusters 12 was set aside by the command's rule for
RAM pins, whose analysis does not always finish at this size, so that it survives in
``cluster``, ``cluster_b``, ``cluster_1100`` and ``cluster_1100_b_status``, as it did in the
working build. The seven released configurations gave the figures of the tables of releases 1.1
and 1.2: ``tile`` +63.8 and +6.7 ps, 15.99 mW; ``cluster`` +62.9 and +5.9 ps, 133.5 mW;
``tile_1100`` +27.2 and +8.2 ps, 17.74 mW; ``cluster_1100`` +30.7 and +6.6 ps, 148.1 mW.

Excerpts of the report of ``tile_1100_b`` (``--release``)::

   frozen   ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   goals    cells_added, cells_removed, cells_resized, cells_moved: 0 (at most 0)
   power    total: 17.74 mW on the run test=workload, mode func, corner TT
   ir       drop/VDD: 0.348 % (at most 2), 2.44 mV at input929 (13.77, 0.54)
   slack    setup/func/SS: 0.027237 ns (at least 0), xb_tx_eof to u_conn.tx_path_frames[5]$_SDFF_PP0_/D
            hold/func/FF: 0.008229 ns (at least 0),
              u_rm_rx.g_buffer[0].entry_q[56]$_DFF_P_/QN to u_rm_rx.g_buffer[0].entry_q[54]$_DFF_P_/SI
   rtl      note: not a full proof: 310 of 16101 compare points rest on 20000 random cycles
   mutants  all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent, 1 set aside)
   SIGNOFF PASS tile_1100_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of the report of ``cluster_1100_b`` (``--release``)::

   levels   link_tile: build/signoff/tile_1100_b/report.json says PASS
   power    total: 148.1 mW on the run test=workload, mode func, corner TT
   ir       drop/VSS: 0.24857 % (at most 1), 1.74 mV at clkbuf_10_7__f_clk (230.31, 184.95)
   slack    setup/func/SS: 0.030681 ns (at least 0), xb_cfg_in_valid to u_cfg_decoder.packet[10]$_SDFFE_PP0P_/D
            hold/func/FF: 0.006556 ns (at least 0), xb_tx_data[927] to u_tile_7/xb_tx_data[31]
   clocks   port_skew/func/SS/clk: 0.014802 ns (at most 0.04545); 0 of 409 port registers over
   lock     0 of 23 locked files are missing or changed; 0 pending rows are not on the locked list

Excerpt of the report of ``cluster_b_status`` (``--release``)::

   levels   link_tile: build/signoff/tile_b_status/report.json says PASS
   slack    hold/func/FF: 0.005859 ns (at least 0), phy_rx_data[34] to u_tile_0/phy_rx_data[34]
   mutants  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)

Own scripts
-----------

Every own script in ``make signoff`` passed on the builds of the same run: 89 checks printed
PASS and none anything else, and ``make signoff`` exited 0. The 214 rows of ``runs/checks.csv``
(113) and ``runs/checks_1100.csv`` (101) came out with the values, limits and verdicts that were
committed at ae7891f; only the commit column changed, and the tables are committed with it.

=============================================  =========================  ==============================
Check                                          1.0 GHz: A, B, fallback    1.1 GHz: A, B, fallback
=============================================  =========================  ==============================
Released masks, four frozen starts             pass                       pass
Flat timing, setup SS, hold FF, ``func``       +52.9 ps, +8.3 ps in       +17.8, +18.0 and +18.2 ps,
                                               ``cluster``,               +8.8 ps in ``cluster_1100``,
                                               ``cluster_b`` and          ``cluster_1100_b_status`` and
                                               ``cluster_b_status``       ``cluster_1100_b``
Flat timing in ``shift``, setup SS, hold FF    +841.1 ps, +8.3 ps         +847.4 ps, +8.8 ps
Port-register spread, SS and FF                23.5 ps, 17.9 ps           24.0 ps, 21.0 ps (bar 45)
Credit loop at SS                                                         ``tile_1100_b`` 139.5 ps, and
                                                                          139.5 ps through change 1's
                                                                          AND; ``tile_1100_b_status``
                                                                          159.0 ps
Spares, least region and least region that     2.46%, 3.04% (A);          2.29%, 3.03% (A); 2.85%
revision B draws on                            2.46%, 2.88% (B and        (fallback); 2.80% (B)
                                               fallback)
Base layers through V0                         0 differing, 16 layers     0 differing, 17 layers
Kept units text-identical, fallback and B      5 of 5, 4 of 4             5 of 5, 4 of 4
Equivalence tool, four B tiles                 EQUIVALENT                 EQUIVALENT
Reset, unknown control outputs                 0 at every level           0 at every level
Scan shift, chains failing, flops off chain    0, 0 everywhere            0, 0 everywhere
SLVT share                                     0% everywhere              10.0% tiles, 0% clusters
Bench figures                                  pass                       pass
Final floorplan checks of the clusters         pass                       pass
=============================================  =========================  ==============================

The base-layer comparison's self-test also ran, and failed where it must on a cell moved by a
site.

Run time
--------

==================================================  ============  =========================
Phase                                               Wall time     Notes
==================================================  ============  =========================
Flows and hand-off of twelve configurations         21 min        19:10 to 19:31
Sign-off runs, two side by side at 7 threads each   2 h 59 min    19:31 to 22:30
Own scripts                                         39 min        22:30 to 23:10
Whole ``make signoff``                              3 h 59 min    14,356 s
==================================================  ============  =========================

The runs' own times, from the last check time in each log, add up to 5 h 56 min: the tiles took
16 to 20 minutes each and the clusters 41 to 43, at 7 threads with another run beside. The five
new configurations account for 2 h 44 min of that. The plan expected 1.5 to 2 hours on top of
release 1.2's 2.7, which is 4.2 to 4.7 hours for runs one at a time on the whole machine; this run
took 3 h 59 min with two at a time, and the runs one at a time were not repeated to compare.

CI
--

A dry run of ``bash .ci/run`` in another fresh clone of ae7891f, with an empty HOME and the lock
beside it, passed 49 of 49 steps in 821 s, while the own scripts of the run above went on beside
it. A second dry run, of 711f429 (ae7891f with this record and the tables of the run), passed 49
of 49 in 810 s. The CI run of 635df16 had failed one step, ``tile_b-mutants``, before any mutant ran: the
sign-off command could not start the bench's first run ("Text file busy" from ``prlimit`` on the
run's own script, which the command writes and nothing of the project holds). The README lists
it as a weakness of the tool under load.

What was not run
----------------

- The sign-off runs ran two side by side, so that each run's time is longer than alone, and the
  sequential time that the plan estimated was not measured.
- The seven released configurations ran without ``--release``. Their release runs belong to
  releases 1.1 and 1.2 and were not repeated; their record checks passed here.
- No picture was drawn in this run. After it, ``make grade-b-picture`` drew the picture of
  ``tile_1100_b`` (``doc/images/tile_1100_b.png``) from the working build's final DEF, whose
  digest (3fbb6727...) is this run's. The B-stepping clusters' own layouts are their revision A's,
  whose pictures stand for them.
