Hold buffers of the cluster in release 1.0
==========================================

The cluster of release 1.0 (clean-checkout build of eb3d99e) carries 851 hold buffers, against 469
on the build of b634588 that the record Hold buffers of the cluster left behind. Both builds ran
the same flow scripts, settings, constraints and hold hook, with the same 10 ps margin. Only the
tile views and the cluster's own placed database differ. We traced every buffer in each build's
``11_droute.odb`` to the pins its chain feeds, and split them by repair step from the names in
``09_cts.odb``. We then ran the clock tree stage again on each build's ``08_place.odb``, up to the
hold repair, and timed it there. The reruns reproduce the logs exactly (772 ends below the margin
and 711 buffers on release 1.0, 554 and 451 on b634588). Last, we global-routed each
``09_cts.odb`` in a scratch session to see the tree as the second repair sees it. The scripts are
scratch work and are not kept.

Where the buffers are
---------------------

"Tree" is the repair after the clock tree, "routes" the repair on global routes.

===========================================  =====  ======  =====  =====  ======  =====
Chains end at                                b634588               release 1.0
-------------------------------------------  --------------------  --------------------
\                                            Tree   Routes  All    Tree   Routes  All
===========================================  =====  ======  =====  =====  ======  =====
Tile ``phy_rx_*`` pins                       134    0       134    315    0       315
Tile ``xb_tx_*`` pins                        6      0       6      72     6       78
Other tile inputs (``scan_in``, chain)       8      0       8      8      0       8
Column registers behind input ports          255    0       255    259    113     372
Column registers on scan shift paths         28     16      44     22     14      36
Gates and port buffers behind input ports    22     0       22     37     5       42
Cluster output ports                         0      0       0      0      0       0
All                                          453    16      469    713    138     851
===========================================  =====  ======  =====  =====  ======  =====

The older record's rows are these summed (148 at tiles, 299 at column registers, 22 at gates).
Of the 382 added, 247 sit at tile inputs after the tree, and 113 at column registers behind input
ports on global routes, 109 of them at the configuration decoder's ``packet`` registers.

Before repair, after the tree, counting ends below the margin at either corner (the worst are all
at FF):

=====================================  =====  =====  ================================
Ends below the margin                  Ends   Worst  Worst end
=====================================  =====  =====  ================================
b634588, registers behind ports        141    -12.8  ``u_cfg_decoder.packet[69]``
b634588, tile ``phy_rx_*``             368    -4.1   ``u_tile_0/phy_rx_data[15]``
b634588, other tile inputs             20     0.1    ``u_tile_0/phy_link_up``
b634588, scan shift                    25     -5.9   ``u_north_channel.arb_req_addr``
Release 1.0, registers behind ports    142    -19.5  ``u_cfg_decoder.packet[69]``
Release 1.0, tile ``phy_rx_*``         513    -6.4   ``u_tile_1/phy_rx_data[123]``
Release 1.0, other tile inputs         96     -1.6   ``u_tile_1/xb_tx_data[28]``
Release 1.0, scan shift                21     -0.3   ``u_north_channel.arb_req_addr``
=====================================  =====  =====  ================================

Tile-input ends per tile went from 114, 100, 11, 9, 0, 6, 71, 77 (tiles 0 to 7) to 164, 165, 40,
20, 59, 3, 34, 124.

Clock arrival
-------------

Figures at the clock tree stage before hold repair. The register mean is the budgets' mean over
the column's registers, midway between early and late. A tile pin shows its late arrival, as the
flow's log prints it. The view's insertion is its shortest and longest clock tree path at a
20 ps clock slew.

===================================  ========  ===========  ========  ===========
Figure (ps)                          SS                     FF
-----------------------------------  ---------------------  ---------------------
\                                    b634588   release 1.0  b634588   release 1.0
===================================  ========  ===========  ========  ===========
Column register mean                 341.5     352.5        202.3     209.2
Budget reference, early arrival      319.4     327.1        191.7     196.4
Tile 0 clock pin                     167.4     177.7        104.6     110.6
Tile 1 clock pin                     166.7     177.8        103.9     110.7
Tile 2 clock pin                     159.6     167.2        97.9      100.6
Tile 3 clock pin                     155.5     163.9        94.3      97.3
Tile 4 clock pin                     155.8     169.0        92.3      102.9
Tile 5 clock pin                     159.2     162.9        95.7      96.9
Tile 6 clock pin                     166.0     166.8        102.0     99.6
Tile 7 clock pin                     166.4     176.7        102.4     108.0
Tile view insertion, shortest        185.5     191.2        114.2     117.4
Tile view insertion, longest         212.6     223.3        133.1     139.6
Tile view hold, ``phy_rx_data``                             82.0      86.5
Tile view hold, ``xb_tx_data``                              78.2      85.8
===================================  ========  ===========  ========  ===========

The hold arcs are means over 128 bits (the spread per bit runs from -6 to +18 ps and from -15
to +36 ps). On global routes the register mean is 379.0 and 387.1 ps at SS, 226.4 and 232.4 ps
at FF. The flow's final summaries give 342.1 and 351.3 ps at SS, and the sign-off run of release
1.0 gives 355.3 ps at SS and 212.1 ps at FF.

Why the tree is later
---------------------

The tree holds the tile pins close to where the wires put them and delays the column's registers
until they meet the tile's registers behind its insertion, taken near the view's shortest path.
The tile view of release 1.0 has that path 5.7 ps longer at SS, and the longest 10.7 ps longer. We
swapped the views between the two placements to separate this from the placement:

======================  ===================  ===================
After the tree          b634588 views        release 1.0 views
======================  ===================  ===================
b634588 placement       341.5, 151.5, 453    351.4, 152.2, 485
Release 1.0 placement   345.5, 158.0, 598    352.5, 158.9, 713
======================  ===================  ===================

Each cell gives the column register mean and the tile pins' mean mid arrival (ps, SS), and the
hold buffers after the tree. On b634588's placement the new views alone move the column by 9.9
ps and leave the tile pins where they were. The 9 ps are therefore the tree's balance to the
tile's longer insertion. The budget reference is the register nearest the mean, so it follows
the tree and did not move it.

What the later tree costs is less direct. On the old placement the new views add only 32 buffers,
because the column and the reference move later with the tile's arcs. On release 1.0's placement
the tree (14 levels and 187 buffers, against 12 and 154) also reaches tiles 0, 1, 4 and 7 later, by
6 to 11 ps at FF, while the reference moves 4.7 ps. A tile input's hold is checked at its pin's
late arrival plus the view's hold arc, against data launched at the reference's early arrival. The
arcs grew by 4.5 ps (``phy_rx_data``) and 7.6 ps (``xb_tx_data``) on average, and the pins did
not come earlier to make up for it. Hence the 247 extra buffers at tile inputs.

At the column registers behind ports, the launch is the reference's early arrival and the capture
the register's late arrival, with no common-path credit. For ``packet[69]`` that gap grew from
22.5 to 28.4 ps after the tree. Of the 5.9 ps, 1.3 ps is the wider early-late spread of a later
tree and 4.4 ps is where the tree put the decoder against the reference (1.5 ps before the mean
and 2.6 ps after it in b634588, 1.4 ps and 1.1 ps after it in release 1.0). The repair after the
tree took these ends to the 10 ps margin and stopped there, in both builds. The reference is
chosen once, when the stage reads the constraints and before its parasitics are estimated. On
global routes the reference of b634588 (``u_conn_arbiter.tile_rsp_valid[0]``) came out 12.9 ps
after the mean at FF, and ``packet[69]`` 7.5 ps before it, so the gap fell to 9.4 ps and no end
there needed another buffer. In release 1.0 the reference (``u_conn_arbiter.xb_con_req_addr[10]``)
is 2.1 ps after the mean and ``packet[69]`` 7.2 ps after it, so the gap rose to 36.3 ps and 119
packet ends fell below the margin. The 469 of b634588 therefore rested partly on a favourable
reference, not on any margin of the design.

Fixes
-----

None of these was tried. Each can be judged at the cluster's clock tree stage, before the hold
repair, from the stage's ``TILE CLOCK`` lines and a count of ends below the 10 ps margin by class.

- Bring the tile pins earlier against the column by about 6 ps at SS, as the old placement with
  the new views had them (column mean minus the tile pins' mean late arrival 188.5 ps, against
  182.2 ps now). For example, the builder could be given the tile's longest clock path in place of
  its shortest, or the tile branches could be trimmed after the tree. Tile outputs have at least
  33.8 ps of hold slack at FF (routed database, placement parasitics), so they can take it.
  Figure: tile-input ends below the margin, 609 now and 388 in b634588, and the tile-input buffers
  after the tree, 395 now and 148 in b634588. Setup of tile outputs must be checked with it.
- Shorten the tile's tree back to b634588's insertion and hold arcs (185.5 and 212.6 ps at SS,
  82.0 and 78.2 ps at FF above). The swap puts this at 598 buffers after the tree, 115 fewer. The
  release 1.1 bar keeps the tile's arrival no later than release 1.0's, which caps growth only.
- Keep the registers behind input ports (``u_cfg_decoder.packet``, ``u_conn_arbiter.tile_rsp_*``)
  on leaves at or before the mean as the tree stands on global routes. Figure: capture late minus
  reference early at ``packet[69]``, FF, 28.4 ps after the tree and 36.3 ps on global routes now.
  It must not grow from one to the other, which a trial global route at the clock tree stage
  shows. This takes the 113 buffers on global routes back toward b634588's 0.
- Choose the budget reference after each stage's parasitics are estimated, so that the repair sees
  the reference at the mean of the timing it repairs. Reference mid minus mean, FF: 1.1 ps after the tree
  and 2.1 ps on global routes now, 2.6 and 12.9 ps in b634588. This removes chance, not buffers,
  and costs release 1.0 about 2 ps at these ends.

The first and third fixes together should bring release 1.0 near the old placement with the new
views (485 after the tree) plus the 16 of b634588 on global routes, so about 500. Reaching 469
then also needs the second fix, or the tile pins pulled further than 6 ps.

Not done
--------

- No fix was built. The estimates above come from the view swap, not from a cluster run.
- The setup repair on global routes in release 1.0 (171 ends, worst -91.5 ps at
  ``u_north_channel.tile_end_addr[461]``, none in b634588) resized 904 cells. We did not trace
  its cause. It left the ``AO32`` gates ahead of the ``packet`` registers unchanged.
- The global-route figures come from trial routes of each ``09_cts.odb`` without the repair that
  follows. Detailed routing and sign-off were not run again.
- The tree builder's balance rule is inferred from the arrivals above, not from its
  documentation.
