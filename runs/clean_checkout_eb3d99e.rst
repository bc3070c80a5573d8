Sign-off from a clean checkout of release 1.0
=============================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh clone of eb3d99e, with an empty
build folder and an empty HOME, from 16:43 to 18:32. The RTL is the one frozen at 280e55d, and
revision B is that RTL with the two patches in ``eco/``. Revision A's synthesis keeps the CRC,
scrambler and descrambler units (run record ECO-ready synthesis of revision A). The run
synthesized, placed and routed the tile and the cluster, applied both ECO scripts to the routed
tile, resynthesized both patched trees, wrote every view and the hand-off, ran the sign-off
command on the five configurations, and then every own script. The work tree stayed clean but
for the two tables that the run writes (``runs/signoff.csv``, ``runs/checks.csv``); make took
the commit before the run, so every row of the checks table names eb3d99e. The hand-off's
manifests name eb3d99e with a clean work tree. The earlier clean-checkout run of b634588 has a
record of its own.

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
Setup slack, SS        63.0    71.6     63.0           63.0    71.6       0               ps
Hold slack, SS and FF  8.0     7.1      8.3            8.3     7.1        0               ps
Power                  17.0    141.9    17.0           17.0    141.9                      mW (estimate)
IR drop, worse rail    0.39    0.30     0.39           0.39    0.30       2 (tile), 1     % (estimate)
Synthesized cells      18,686  7,421    18,712         18,714  7,421      36,000, 15,000  cells
Die area               9,764   93,655   9,764          9,764   93,655     10,000, 95,000  um2
Mutants caught         30, 20  27, 19   30, 20         30, 20  28, 19     26, 14          of 30, of 20
=====================  ======  =======  =============  ======  =========  ==============  =============

The equivalence check passed on all five configurations. On the two revision-B tiles it compares
the final netlist of the ECO with the resynthesis of the patched RTL, whose CRC, scrambler and
descrambler are revision A's gate for gate; on the build of b634588 it had left 32 registers of
the transmit CRC undecided there. The frozen check of both revision-B tiles found no cell
added, removed, resized or moved, and no change to ports, clock tree, placement, base layers,
pins, pin order or outline; it counted 13 rerouted nets for ``tile_b_status`` and 17 for
``tile_b``. The level check of ``cluster_b`` read the passing run of ``tile_b``.

The cluster's mutants run left the survivors 12, 15, 27 and 90 in revision A and 15, 27 and 90
in revision B, whose draw set one mutant aside (record of the surviving mutants). The DRC deck
ran on 36 of the tile's 114 windows and 192 of the cluster's 960.

Own scripts
-----------

Every own script passed on the builds of the same run (``make signoff`` exit 0).

=========================================  ====================  ========================
Check                                      Revision A            Revision B
=========================================  ====================  ========================
Reset, unknown control outputs             0 (tile, cluster)     0 (both tiles)
Scan shift                                 4 and 34 chains       4 chains, both tiles
SLVT share                                 0% (tile, cluster)    0% (both tiles)
Spares on the final layout, least region   2.21%                 2.21% of unwired spares
Spares, least region that revision B uses  2.99% (bar 2.5%)      2.59% (bar 2%)
Kept units text-identical                                        5 of 5 (``tile_b_status``),
                                                                 4 of 4 (``tile_b``)
Tile utilization (placed)                  52.5%
Cluster north channel, south strip         11.81 um, 3.31 um     the same layout
Flat timing, setup SS, hold FF             +63.9 ps, +7.6 ps     +63.9 ps, +7.6 ps
Port-register spread, SS and FF            21.1 ps, 16.2 ps      21.1 ps, 16.2 ps
Base layers through V0                                           16 layers, no XOR
                                                                 shape, both tiles and
                                                                 the cluster
Bench figures                              pass                  pass
=========================================  ====================  ========================

The base-layer self-test failed, as it must, on a tile copy with one cell moved by a site, a copy
without the LVT implant and a missing file. The second proof of revision B by the team's
equivalence checker is no longer part of ``make signoff``; it passed on the working tree's
``tile_b`` build before this run (``make tile-b-equiv``).

Release bars
------------

After the run we ran ``signoff run signoff/NAME.toml --release --out build/release/NAME`` on the
same builds in the same clone, one configuration after another, from 18:32 to 19:51. The release
runs compare each figure with the rows that the run above recorded.

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_b_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

All five configurations pass the release bars, the record check included, with nothing on the
pending list. Release 1.0 is marked on eb3d99e.

CI
--

``bash .ci/run`` in another clean clone of eb3d99e with an empty HOME, beside this run: 31 of
31 steps passed in 13 min 16 s. The layout lane now routes the tile, because the spare check
reads the final layout.
