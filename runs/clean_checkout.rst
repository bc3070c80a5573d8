Sign-off from a clean checkout of release 1.1
=============================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh clone of d273c07, with an empty
build folder and an empty HOME, from 00:27 to 02:25. The RTL is 280e55d with the clock gates of
the connection unit (record Clock gates of the connection unit), and revision B is that RTL with
the two patches in ``eco/``. The flow is the one of the record Power and area recovery of the
tile, with the cluster's ECO stage on its routed database. The run synthesized, placed and routed
the tile and the cluster, applied both ECO scripts to the routed tile, resynthesized both patched
trees, wrote every view and the hand-off, ran the sign-off command on the five configurations,
and then every own script. The work tree stayed clean but for the two tables that the run writes
(``runs/signoff.csv``, ``runs/checks.csv``), whose rows name d273c07. The tile of this run is the
trial layout u200 of the recovery record, byte for byte.

An earlier clean-checkout run of d682aed, the same commit without the cluster's ECO stage, gave
SIGNOFF PASS for ``tile``, ``cluster`` and ``tile_b_status`` and was stopped there: the cluster
passed with 4.6 ps of hold at FF (``xb_tx_data[851]`` into tile 6), under the 5 ps that release
1.1 keeps. The record of release 1.0's run is Sign-off from a clean checkout of release 1.0.

Sign-off
--------

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_b_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ======  =======  =============  ======  =========  ==============  =============
Figure                 tile    cluster  tile_b_status  tile_b  cluster_b  Limit           Unit
=====================  ======  =======  =============  ======  =========  ==============  =============
Setup slack, SS        63.8    62.9     63.8           63.2    62.9       0               ps
Hold slack, SS and FF  6.7     5.9      6.7            6.7     5.9        0               ps
Power                  16.0    133.5    16.0           16.0    133.5                      mW (estimate)
IR drop, worse rail    0.34    0.22     0.34           0.34    0.22       2 (tile), 1     % (estimate)
Synthesized cells      18,405  7,421    18,141         18,140  7,421      36,000, 15,000  cells
Die area               9,735   93,401   9,735          9,735   93,401     10,000, 95,000  um2
Mean clock arrival SS  204.7   345.9    204.7          204.7   345.9                      ps
Mutants caught         30, 20  27, 19   30, 20         30, 20  27, 19     26, 14          of 30, of 20
=====================  ======  =======  =============  ======  =========  ==============  =============

The equivalence check passed on all five configurations. The frozen check of both revision-B
tiles found no change to ports, clock tree, placement, base layers, pins, pin order or outline.
The level check of ``cluster_b`` read the passing run of ``tile_b``. The cluster's mutants run
left the survivors 12, 15, 27 and 90 in both revisions (record of the surviving mutants). The
DRC deck ran on 36 of the tile's 114 windows and 192 of the cluster's 960.

Excerpts of the tile's sign-off report (power and clocks):

::

   power        total: 15.99 mW on the run test=workload, mode func, corner TT
   clocks       port_skew/func/SS/clk: 0.01191 ns (at most 0.05),
                u_conn.xb_con_req_addr[26]$_SDFF_PP0_/CLK at 0.2166, mean 0.2047;
                0 of 823 port registers over
   figures      internal 5.47, switching 4.25, leakage 0.27, clock 1.43,
                sequential 3.88, combinational 4.42, macros 6.26 mW

Own scripts
-----------

Every own script passed on the builds of the same run (``make signoff`` exit 0).

=========================================  ====================  ========================
Check                                      Revision A            Revision B
=========================================  ====================  ========================
Reset, unknown control outputs             0 (tile, cluster)     0 (both tiles)
Reset, gated registers that missed it      0 (tile, cluster)     0 (both tiles)
Scan shift                                 4 and 34 chains       4 chains, both tiles
SLVT share                                 0% (tile, cluster)    0% (both tiles)
Spares on the final layout, least region   2.46%                 2.46% of unwired spares
Spares, least region that revision B uses  3.04% (bar 2.5%)      2.88% (bar 2%)
Kept units text-identical                                        5 of 5 (``tile_b_status``),
                                                                 4 of 4 (``tile_b``)
Tile utilization (placed)                  52.5%
Cluster north channel, south strip         11.81 um, 3.31 um     the same layout
Flat timing, setup SS, hold FF             +52.9 ps, +8.3 ps     +52.9 ps, +8.3 ps
Port-register spread, SS and FF            23.5 ps, 17.9 ps      23.5 ps, 17.9 ps
Base layers through V0                                           16 layers, no XOR shape,
                                                                 both tiles and the cluster
Bench figures                              pass                  pass
=========================================  ====================  ========================

The base-layer self-test failed, as it must, on a tile copy with one cell moved by a site and a
copy without the LVT implant.

Flow figures of the same run
----------------------------

=====================================  =========  =========
Figure (flow's final reports)          tile       tile_b
=====================================  =========  =========
Credit loop, setup slack at SS         234.5 ps   234.5 ps
Path through change 1's AND2, SS       \          240.7 ps
Hold buffers                           347        347
=====================================  =========  =========

In ``tile_b`` the worst path of the loop does not pass change 1's gate. The path through it has
240.7 ps (the ECO's path report). The cluster's repair put in 536 hold buffers (472 after the tree,
54 on global routes and 10 in the ECO stage), and its registers arrive at a mean of 342.6 ps at SS
by the flow's final report.

Release bars
------------

After the run we ran ``signoff run signoff/NAME.toml --release --out build/release/NAME`` on the
same builds in the same clone, one configuration after another, from 02:25 to 03:54. The release
runs compare each figure with the rows that the run above recorded.

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_b_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All five configurations pass the release bars, the record check included, with nothing on the
pending list. Release 1.1 is marked on d273c07.

CI
--

``bash .ci/run`` in another clean clone of cb1dcfd (d273c07 with the records of this run and the
new pictures) with an empty HOME, at low priority beside the release runs: 33 of 33 steps passed,
in 39 min 5 s of wall time on the shared machine. The earlier dry run of 6a85fc0, beside the
first clean run, passed 33 of 33 too.
