First full pass and RTL freeze
==============================

Both levels went from the RTL at 86176b5 to GDS and through whole runs of the sign-off command,
the tile first, since the cluster's ``levels`` check needs the tile's own run on the same GDS and
RTL. The RTL is frozen at 86176b5. A later RTL change needs a reason from a report, a review or a
failing test.

Tile
----

``make tile-views`` built the tile from synthesis to its timing views in about 8 minutes on 8
threads (record ``tile_reset_register``). The first whole run failed only ``record``, because
``runs/signoff.csv`` did not exist. The second, with ``--record``, gave::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============
Figure                         Tile
=============================  ===============
Setup slack, SS (ps)           80.2
Hold slack, FF (ps)            4.7
Die (um)                       53.46 x 180.63
Placed cells                   21,805
Synthesized cells              18,076
Power, workload (mW)           16.8
IR drop                        0.56%
Lines and branches covered     98.1%, 96.2%
Mutants caught                 30 of 30, 20 of 20
=============================  ===============

The bench was tightened after that run (7e1b989: the primitive queue's fifth entry and a phy
close while an open is pending). Its lock, design, bench, mutant and coverage checks passed
again on their own, and so did gatesim (22 of 22, at ba272ea). The cluster's whole run used
its bench before its last added case (3dbac29). With that case, bench, mutants and coverage
passed on their own, and gatesim passed 16 of 16 at ba272ea.

Cluster
-------

The cluster was built with ``make cluster-views`` on the tile's views, then judged whole. Three
runs failed before the last:

- ``structure`` failed on 29 constant outputs, the zero bits of the start dword in lane 0 of
  every configuration response (``xb_cfg_out_data[0]`` and ``[29:2]``). They are constant by the
  packet format and are now listed under ``[[allow]]``.
- ``crossings`` failed on an entry for shift mode that matched nothing, since the check does not
  search shift mode. The entry was removed.
- ``crossings`` failed on ``u_tmr_tick.level reaches scan_out[33], which is no flip-flop``: chain
  33 ended on the register that the synchronizer samples. The stitch now ends no chain on such a
  register (38ae847).
- ``crossings`` then failed on ``u_tmr_tick.count[6] (tmr_clk) to scan_out[33] (clk)``: the SDC
  timed the timer chain's ports on ``clk``. They are now timed on ``tmr_clk``, which clocks
  every flop of that chain (a5e0694).
- The first run's ``bench`` failed on two traffic runs while the cluster bench was being edited.
  The committed bench passes.

The last run, on the rebuilt cluster, gave::

    SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ================
Figure                         Cluster
=============================  ================
Setup slack, SS (ps)           51.5
Hold slack, FF (ps)            12.3
Die (um)                       473.69 x 195.75
Placed cells, own              15,651
Cells of both levels           151,949
Power, workload (mW)           140.6
IR drop                        0.49%
Lines and branches covered     98.7%, 96.6%
Mutants caught                 27 of 30, 18 of 20
DRC markers                    0, on a fifth of the windows
=============================  ================

Flat timing
-----------

``make flat-timing`` timed the cluster with every tile's own netlist and parasitics (record
``flat_timing``). On the signed-off builds it passed in both modes at both corners: setup 36.0 ps
at SS and hold 10.5 ps at FF in ``func``, with no loaded net unannotated. Flat setup reads
15.5 ps less than the cluster's own sign-off. An earlier flat run traced such a gap to two
causes: the mean clock arrival that the port delays count from includes the tiles' registers,
which the tree clocks a little later, and a tile's timing view has a shorter setup arc at its
pin than the real path.
