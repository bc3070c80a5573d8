Flat timing of the cluster
==========================

The sign-off command times the cluster through the tile's Liberty views, so its slack leaves out
the paths inside the tiles and does not show whether the two levels' port budgets agree. We
timed the cluster flat instead, from its final netlist and SPEF with the tile's final netlist and
SPEF under each of the eight instances. Each mode and corner had a session of its own, with
the cluster's SDC of that mode and its 5% derates.

The inputs were the third routed cluster (`cluster_route`_) and the tile views that it was placed
with, which were built from the RTL at 918e01f, before the tile's own reset register. The cluster's
build folder held no final views yet, so the run named them on the command line::

    make flat-timing FLAT_CLUSTER_FINAL=build/cluster-flow/run3/final \
        FLAT_TILE_VIEWS=build/cluster-flow/tile-views-2/final

Every loaded net of the 201,890 was annotated. The 12,586 drivers without parasitics drive no
load, because they are the outputs of spare gates and unused full-adder carries (1,571 in each
tile and 18 in the column). The kit has one set of extraction rules, so the slow corner (SS) and
the fast corner (FF) read the same SPEF of each level.

Results
-------

All figures are in ps. The boundary columns give the worst path that passes a tile pin.

=====  ======  =========  =========  ========  ========  ==============  =============
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Boundary setup  Boundary hold
=====  ======  =========  =========  ========  ========  ==============  =============
func   slow    23.0       0          30.6      0         23.0            30.6
func   fast    212.2      0          10.3      0         236.5           17.1
shift  slow    335.6      0          30.6      0         9023.0          30.6
shift  fast    423.7      0          10.3      0         9236.5          17.1
=====  ======  =========  =========  ========  ========  ==============  =============

``CHECK flat-timing PASS``. The same figures against each level's sign-off run on the same
layouts, in functional mode:

===================  =================  =========================  ====
Figure (func)        Tile, sign-off     Cluster with tile views,   Flat
                                        sign-off
===================  =================  =========================  ====
Setup, slow          -14.6              33.6                       23.0
Hold, slow           18.9               28.9                       30.6
Setup, fast          145.6              218.5                      212.2
Hold, fast           9.5                11.3                       10.3
===================  =================  =========================  ====

Paths across a tile boundary
----------------------------

The worst path of each kind, setup at the slow corner and hold at the fast one, in functional
mode:

==============  =====  ====================================================================
Kind            Slack  Path
==============  =====  ====================================================================
port to tile    23.0   ``xb_rx_ready[3]`` to ``u_tile_3/u_rm_rx.u_head_gate.u_icg/ENA``
tile to port    104.5  ``u_tile_2/u_rm_tx.out_data[85]`` to ``scan_out[10]``
column to tile  356.1  ``u_north_channel.tile_end_valid[0]`` to ``u_tile_0/u_conn.xb_con_req_valid``
tile to column  189.3  ``u_tile_1/u_conn.xb_con_req_valid`` to ``u_north_channel.tile_end_addr[65]``
tile to tile    615.4  ``u_tile_3/u_regs.cfg_req_out_data[4]`` to ``u_tile_2/u_regs.in_data[4]``
==============  =====  ====================================================================

==============  =====  ====================================================================
Kind (hold)     Slack  Path
==============  =====  ====================================================================
port to tile    17.1   ``scan_in[5]`` to ``u_tile_1/u_rx_crc.out_data[96]`` (SI)
tile to port    34.1   ``u_tile_6/u_tx_scramble.phy_tx_data[89]`` to ``phy_tx_data[857]``
column to tile  38.8   ``u_north_channel.west_tile_req_data[7]`` to ``u_tile_3/u_regs.in_data[7]``
tile to column  40.4   ``u_tile_3/u_regs.cfg_rsp_out_data[1]`` to ``u_north_channel.west_rsp_data[1]``
tile to tile    41.8   ``u_tile_2/u_regs.cfg_rsp_out_data[0]`` to ``u_tile_3/u_regs.cfg_rsp_out_data[0]``
==============  =====  ====================================================================

What the flat run shows
-----------------------

- The worst setup path is the one that sign-off finds, from ``xb_rx_ready[3]`` through its port
  buffer into tile 3, but it has 10.6 ps less slack flat. About 7 ps of that is the reference of
  the port delays. The SDC counts them from the mean clock arrival of all registers, and flat
  timing counts the tiles' registers too. The reference register then sits at 405.0 ps (late, slow
  corner) where sign-off chose one at 397.7 ps. The other 3 ps come from the tile's setup arc at
  ``xb_rx_ready``, which is that much shorter than the real path to the clock gate's enable.
- At the slow corner, the tree clocks the column's registers at a mean of 367.2 ps and the tiles'
  at 374.7 ps, midway between early and late. At the fast corner the means are 218.4 and 226.3 ps.
- The tile's own sign-off misses setup by 14.6 ps on paths from ``rst_n``, under the tile's budget
  of 600 ps outside. Flat, the reset reaches the tiles from ``u_north_channel.tile_rst_n`` with at
  least 409.8 ps of setup slack, so for this cluster the tile's reset budget is about 400 ps more
  pessimistic than the real path.
- Hold inside a tile is not worse flat. The worst fast-corner hold path is a scan path inside
  each tile (``u_rx_split.grant_frames[3]`` to ``u_rx_split.credit_use_rows[1]``, 10.3 ps), and a
  separate session on the tile alone, with the same netlist, SPEF and the tile's own SDC, gave
  10.3 ps for that path too. The tile's sign-off hold of 9.5 ps is a path from ``phy_rx_data``,
  and flat every such path also passes the cluster's port buffer and has at least 17.9 ps.

Clock arrival at the port registers
-----------------------------------

The sign-off command holds every register on a port path within a bound of the mean clock
arrival, at every corner (its timing help, item ``clocks``). For ASAP7 the bound is 5% of the
period or 30 ps, whichever is larger. The cluster's run states it as 0.05 ns for ``clk`` and
0.5 ns for ``tmr_clk`` in its items ``port_skew/func/SS/clk`` and ``port_skew/func/SS/tmr_clk``.
The mean there is taken over every register of the level, which is also the reference of the
port delays, and clock gates and macro pins are left out. At the cluster the command can count
only the column's own registers, although most cluster ports are served by registers inside
the tiles, behind the port buffers.

The flat script now traces every input to the first register it reaches and every output back
to the last register, through the tiles' netlists, and takes each register's clock arrival
midway between early and late. The mean is taken over every edge-triggered register of the flat
design less the SRAMs and clock gates (43,411 at ``clk``), the same set from which the flat SDC
takes its port reference. The check applies the command's bound to each register, against the port registers' own mean
(the table's deviations, from the run of 2cf66ba, are from the mean over all registers, which the
check now prints beside it), and records
``port_register_spread_func_slow_clk_ps`` and its fast and ``tmr_clk`` companions in
``runs/checks.csv``. It fails as unable to run when it finds no port register or reads a line
that it does not understand. Only the functional mode is judged.

We ran ``signoff run signoff/cluster.toml --only timing`` and ``make flat-timing
FLAT_BUILD=build/flat_spread`` (script of 2cf66ba) on the same layouts, the cluster routed at
10:51 in ``build/cluster/final`` with the tile of 10:34 in ``build/tile/final``. The cluster had
been rebuilt from its clock tree on, with changes to the clock-tree and global-routing scripts
that were not committed at the time. Both runs passed, and the flat run's other figures were a
setup slack of 55.0 ps at the slow corner and a hold slack of 10.0 ps at the fast one. All
figures below are in ps for ``clk``.

======  ==============================  ===============  ============  ==============  =====
Corner  Port registers (column, tiles)  Mean, all        Mean, port    Deviation       Bound
                                        registers        registers
======  ==============================  ===============  ============  ==============  =====
slow    409, 5,696                      348.2            348.3         -13.5 to +9.8   50
fast    409, 5,696                      210.0            209.6         -13.9 to +10.5  50
======  ==============================  ===============  ============  ==============  =====

The earliest port register at both corners is
``u_cfg_decoder.response_lanes[72]``, which drives ``xb_cfg_out_data`` from the column. The
latest is ``u_tile_0/u_tx_scramble.phy_tx_data[29]``, a phy transmit register of tile 0. The
two ``tmr_clk`` port registers, the first stage of the timer reset synchronizer and
``u_tmr_tick.count[0]``, lie within 0.1 ps of their mean. The trace also ends on 80 clock-gate
enables in the tiles and on the tied outputs (``xb_cfg_out_data`` bits, ``xb_cfg_out_dwords``
and ``xb_cfg_out_err``), which are counted but not judged.

The command's own figures on the same layout, counting 408 of the column's registers against
the mean of the column's 2,115:

======  ========  =======================================================  ==============
Corner  Skew      Register                                                 Mean, column
======  ========  =======================================================  ==============
SS      8.1       ``u_conn_arbiter.xb_con_req_addr[20]`` at 355.8          347.8
FF      7.7       ``u_cfg_decoder.response_lanes[72]`` at 199.7            207.4
======  ========  =======================================================  ==============

- Flat, the worst register lies 13.5 ps from the mean, against 8.1 ps in sign-off, with 36.5 ps of
  the bound left. The tiles' registers arrive 6.4 ps later on average than the column's
  (348.5 against 342.1 ps at the slow corner), so the flat mean moves later and the column's
  early response registers move away from it.
- The column's registers arrive 5.7 ps earlier flat than in sign-off (342.1 against 347.8 ps
  on average at the slow corner). We have not traced that difference. Sign-off extracts its own
  parasitics and loads each tile's clock pin through the tile's Liberty view, whereas the flat
  run reads the flow's SPEF of both levels and the tiles' own clock trees.
- The flat script counts 409 of the column's registers where the command counts 408. The script
  takes every register in a port's cone. We have not found which register the command leaves
  out.

Checks of the check
-------------------

``make flat-timing-selftest`` times a small top with two copies of a small block
(``tests/cases/flat/``). It passes the good case and fails, as it must, when the top's SPEF is read
for the block, when the block's SPEF lacks one loaded net, when an instance is named that the top
does not have, and when the clock is shorter than every path.

In the good case an input reaches ``u_block_0/r1`` first and an output leaves from
``u_block_0/r2``, beside the top's own ``r_in`` and ``r_out``. The self-test requires all four as
port registers at the slow corner, two of them in a block. The late case (``flat_top_late.v``)
clocks ``u_block_0`` through an extra buffer into 30 fF of wire. Its port registers then lie
+91.3 and -45.7 ps from the mean of all six registers at the slow corner (-68.5 ps from the port
registers' own mean in the check as it now stands), and the check fails on
``port_register_spread_func_slow_clk_ps`` as it must. Hold fails there too, because the late
capture clock eats the hold slack into that block. At the fast corner the same buffer gives
+39.0 ps, inside the bound.

The current tile
----------------

The tile built since (the reset register of 8d34876 and a descriptor depth of 16) has no routed
cluster yet. We timed its final netlist and SPEF in the same third cluster, although that cluster
was balanced to the older tile's insertion delay, so these figures only show what to watch. The
check passed, with setup at 35.8 ps (slow) and hold at 5.3 ps (fast). The worst hold path runs
from ``xb_tx_data[396]`` to ``u_tile_3/u_rm_tx.g_tx_input.skid_beat[17]``. With the older tile,
no path from a port into a tile had less than 17.1 ps of hold slack at the fast corner.

Not run
-------

- The current tile in a cluster routed with its own views. ``make flat-timing`` with its default
  inputs fails as it cannot run, because ``build/cluster/final`` does not exist.
- The typical corner, which sign-off also times, is not part of the flat run, so the port
  registers are not judged there. Nor are they judged in the shift mode.
- Paths through the SRAMs rest on their typical view, derated by 10%, so their slack is an
  estimate.

.. _cluster_route: cluster_route.rst
