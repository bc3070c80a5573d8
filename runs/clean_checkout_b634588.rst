Sign-off from a clean checkout of b634588
=========================================

This is the record of the earlier clean-checkout run, on revision A synthesized flat but for
``credit_check``. The run that release 1.0 rests on is in the run record Sign-off from a clean checkout.

We ran ``make signoff SIGNOFF_FLAGS=--record`` once in a fresh clone of b634588, with an empty
build folder and an empty HOME, from 11:55 to 13:47. The RTL is the one frozen at 280e55d, and
revision B is that RTL with the two patches in ``eco/``. The run synthesized, placed and routed
the tile and the cluster, applied both ECO scripts to the routed tile, wrote every view, ran the
sign-off command on the five configurations, and then every own script. The work tree stayed
clean but for the two tables that the run writes (``runs/signoff.csv``, ``runs/checks.csv``),
which is why the rows of the checks table name the commit as dirty.

Sign-off
--------

::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN tile_b_status (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN tile_b (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cluster_b (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ======  =======  =============  ======  =========  ==============  =============
Figure                 tile    cluster  tile_b_status  tile_b  cluster_b  Limit           Unit
=====================  ======  =======  =============  ======  =========  ==============  =============
Setup slack, SS        58.1    65.2     57.1           56.3    65.2       0               ps
Hold slack, SS and FF  5.9     8.8      5.5            5.9     8.8        0               ps
Power                  17.0    141.7    17.0           17.0    141.7                      mW (estimate)
IR drop, worse rail    0.37    0.32     0.37           0.37    0.32       2 (tile), 1     % (estimate)
Synthesized cells      17,987  7,421    18,048         18,191  7,421      36,000, 15,000  cells
Die area               9,676   92,894   9,676          9,676   92,894     10,000, 95,000  um2
Mutants caught         30, 20  27, 19   30, 20         30, 20  28, 19     26, 14          of 30, of 20
=====================  ======  =======  =============  ======  =========  ==============  =============

The equiv item of both revision-B tiles is open. The sign-off command leaves the next states of
the 32 bits of ``u_tx_crc.crc_state`` undecided, because the patched RTL's resynthesis builds the
transmit CRC's XOR tree in another shape than revision A's netlist, which the layout keeps. Both
rows in ``signoff/pending`` are tool rows, and the proofs of ``make tile-b-status-equiv`` and
``make tile-b-equiv`` stand in. In the same run the equivalence tool proved the patched RTL equal
to each resynthesized netlist and each of those equal to the final netlist of its ECO. The
revision-B cluster is open only because the sign-off command's level check finds the tile's own
run open.

The cluster's mutants run left the survivors 12, 15, 27 and 90 in revision A and 15, 27 and 90
in revision B, whose draw set one mutant aside (record of the surviving mutants). The frozen check of both revision-B tiles found no cell added,
removed, resized or moved, and no change to ports, clock tree, placement, base layers, pins, pin
order or outline. The DRC deck ran on 36 of the tile's 114 windows and 192 of the cluster's 960.

Own scripts
-----------

Every own script passed on the builds of the same run.

=========================================  ====================  ====================
Check                                      Revision A            Revision B
=========================================  ====================  ====================
Reset, unknown control outputs             0 (tile, cluster)     0 (both tiles)
Scan shift                                 4 and 34 chains       4 chains, both tiles
SLVT share                                 0% (tile, cluster)    0% (both tiles)
Spares, least region                       2.18%                 2.18% of unwired spares
Spares, least region that revision B uses  2.66% (bar 2.5%)      2.55% (bar 2%)
Tile utilization (placed)                  52.7%
Cluster north channel, south strip         11.81 um, 3.31 um     the same layout
Flat timing, setup SS, hold FF             +55.0 ps, +10.0 ps    +55.0 ps, +10.0 ps
Port-register spread, SS and FF            13.6 ps, 13.6 ps      13.6 ps, 13.6 ps
Equivalence stand-in                                             proved, both tiles
Base layers through V0                                           16 layers, no XOR
                                                                 shape, both tiles and
                                                                 the cluster
Bench figures                              pass                  pass
=========================================  ====================  ====================

The base-layer self-test failed, as it must, on a tile copy with one cell moved by a site, a copy
without the LVT implant and a missing file.

Release bars
------------

After the run we ran ``signoff run signoff/NAME.toml --release --out build/release/NAME`` on the
same builds in the same clone, one configuration after another, from 13:49. The release runs
compare each figure with the rows that the run above recorded.

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL tile_b_status (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL tile_b (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cluster_b (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Both levels of revision A pass the release bars, the record check included. The release bars
take no pending row, so the tool rows of revision B's equivalence fail there, and the
revision-B cluster fails its level check on the tile's open run::

   ERROR equiv        5 of 6 items passed, 776 s
           error registers: 32 of 5162 registers' next states are undecided: u_tx_crc.crc_state[0],
           u_tx_crc.crc_state[10], u_tx_crc.crc_state[11], u_tx_crc.crc_state[12],
           u_tx_crc.crc_state[13] and 27 more [open: tool: ...]

Release 1.0 asks for SIGNOFF PASS on all five configurations from one clean-checkout run, so it
is not marked.

Not run here
------------

- The typical corner and the shift mode are not part of the port-register spread.
