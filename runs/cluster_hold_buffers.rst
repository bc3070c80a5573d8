Hold buffers of the cluster
===========================

The cluster's flow added 1,286 hold buffers on the build of 280e55d, most of them in the north
channel, which the specification holds to 12 um. We traced every chain of buffers in the routed
database of that build (``11_droute.odb``) to the cell that drives it and the pins that it feeds,
and timed the placed cluster again at the fast corner with the tree built and before any hold
repair. The runs read the same tile views, built from the RTL at 280e55d.

Where the buffers were
----------------------

============================================  ========  =====
Chains end at                                 Before    After
============================================  ========  =====
Tile input pins (``phy_rx_*``, ``xb_tx_*``)   408       148
Column registers behind input ports           541       299
Cluster output ports (``phy_tx_data``)        210       0
Other (gates behind port buffers)             127       22
All                                           1,286     469
============================================  ========  =====

Of the 1,286, 466 came from the repair after the tree and 820 from the repair on global routes,
although only 98 ends missed the 10 ps margin there. The buffers on ``phy_tx_data`` all sit on
tiles 4 and 5, whose outputs had 28.6 ps of hold slack at the fast corner before that repair
(``phy_tx_data[630]``). The router's hold repair pads, by default, every end that meets the
margin narrowly, and that padding took most of the 820.

The two accounts
----------------

The earlier record said both that a tile drives its outputs about 200 ps before the column's
registers are clocked and that the tree brings a tile's flops within about 20 ps of the column's.
The second holds. The tree reaches the tile pins at 151 to 167 ps at the slow corner, against a
column register mean of 341.5 ps, but the tile view carries its own insertion delay in every arc
(shortest and longest clock tree paths of 179 and 206 ps at the slow corner, 107 and 124 ps at
the fast one, and about 200 ps from ``clk`` to ``xb_rx_valid`` at the fast corner). A tile's
outputs therefore leave from registers clocked within about 20 ps of the column's, and an output
to the phy had 28 to 67 ps of hold slack at the fast corner. The fast view carries the fast delays,
because each corner's view is written in a session of its own.

What needs the buffers that remain
----------------------------------

- Input ports into column registers. The budgets count from a reference register at the mean
  arrival. At the fast corner its early arrival (191.7 ps) launches the input and the capturing
  register's late arrival (214.2 ps) checks it, with no common-path credit across the port. With
  the 8 ps uncertainty and 6 ps of hold, a register behind a port buffer and one gate misses by
  12.8 ps (``xb_cfg_in_data[69]`` into ``u_cfg_decoder.packet[69]``). The gap grows with the
  tree's latency, which the tiles' insertion delay sets.
- Phy inputs into the tiles. The tree balances a tile pin against the tile's shortest clock tree
  path, and the tile's phy-side registers stand at the far end of its own tree, up to 27 ps
  later. ``phy_rx_data[5]`` into tile 0 missed by 2.3 ps before repair. Moving a whole tile
  earlier would trade this against the tile's crossbar-side outputs, whose registers are the
  earliest in the tile. We did not try it.

The tree builder's own skew options (``-useful_skew 20``, ``-may_skew 20``) left the tree and the
buffer count exactly as they were, under the 30 ps bound on skew.

Fix
---

Hold repair keeps its 10 ps margin and now stops there (the hold hook in ``tools/``). Margin,
budgets and the tree are unchanged.

Results
-------

The cluster was rebuilt in a scratch folder from the same placement and judged with the sign-off
command's timing group (``--only timing``). "Before" is the cluster's whole sign-off run of 09:54
on the build of 280e55d, with the same flow figures from today's rebuild of it.

=========================================  ======  =====
Figure                                     Before  After
=========================================  ======  =====
Hold buffers                               1,286   469
Flow setup WNS, slow (ps)                  51.2    55.0
Flow hold WNS, fast (ps)                   8.0     9.8
Global route edges over reduced capacity   336     213
Global route overflow of real capacity     0       0
Sign-off setup slack (ps)                  53.0    65.2
Sign-off hold slack (ps)                   4.3     8.8
Sign-off timing checks                     PASS    PASS
=========================================  ======  =====

The edges over the reduced capacity lie in the north channel. The other sign-off groups were not
run on the scratch build.

Not done
--------

- The tile's own tree was not changed, so its spread between phy-side and crossbar-side
  registers stays. A change there means a new tile and a new sign-off of both levels.
