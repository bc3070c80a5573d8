Hold buffers of the cluster in release 1.1
==========================================

The cluster of the release 1.1 candidate (d682aed, built on the tile of trial u200 in the record
Power and area recovery of the tile) carries 526 hold buffers: 472 from the repair after the
clock tree, and 3, 1 and 50 from the repair on global routes. Release 1.1 holds the cluster to
469, counted at the 10 ps hold-repair margin. Release 1.1 itself (d273c07) adds an ECO stage on
the routed cluster, which put in 10 more buffers at tile inputs, for 536 (record Sign-off from a
clean checkout of release 1.1); the 526 traced here are the same in both. We traced the 526 as
the record Hold buffers of the cluster in release 1.0 traced the 851 of release 1.0, with the
same scratch scripts and the same classes.

What was run:

- Every buffer in ``11_droute.odb`` of the clean-checkout run of release 1.1 was traced to the
  pins its chain feeds, and split by repair step from the names in ``09_cts.odb``. That run's
  ``08_place``, ``09_cts`` and ``10_groute`` databases are byte for byte those of the u200
  build.
- The clock tree stage was run again on ``08_place.odb`` up to the hold repair and timed there.
  It reproduces the log (539 ends below the margin, worst -17.7 ps, 472 buffers, the same eight
  ``TILE CLOCK`` lines).
- ``09_cts.odb`` was global-routed in a scratch session and taken through the stage's repairs.
  It reproduces the log (159 ends before the hold repair, 50 buffers, and 3 and 1 inside the
  setup repair).

Release 1.0 and b634588 figures are those of the release 1.0 record, from its saved outputs.

Where the buffers are
---------------------

"Tree" is the repair after the clock tree, "routes" the repair on global routes.

===========================================  =====  ======  =====  =====  ======  =====  =======
Chains end at                                Release 1.0           Release 1.1           b634588
-------------------------------------------  --------------------  --------------------  -------
\                                            Tree   Routes  All    Tree   Routes  All    All
===========================================  =====  ======  =====  =====  ======  =====  =======
Tile ``phy_rx_*`` pins                       315    0       315    157    16      173    134
Tile ``xb_tx_*`` pins                        72     6       78     0      0       0      6
Other tile inputs                            8      0       8      5      2       7      8
Column registers behind input ports          259    113     372    258    10      268    255
Column registers on scan shift paths         22     14      36     30     26      56     44
Gates and port buffers behind input ports    37     5       42     22     0       22     22
Cluster output ports                         0      0       0      0      0       0      0
All                                          713    138     851    472    54      526    469
===========================================  =====  ======  =====  =====  ======  =====  =======

Of the 268 behind input ports, 253 sit at the configuration decoder's ``packet`` registers (113
bits with two buffers and 9 with three). The other tile inputs are ``phy_tx_ready`` (5) and
``scan_in`` (2). Against b634588, the 57 above the target are 39 at ``phy_rx_*`` pins, 13 behind
input ports and 12 on scan shift paths, less 6 at ``xb_tx_*`` and 1 at other tile inputs.

The table below counts ends under the 10 ps margin before each hold repair, with the worst slack
in ps. Every worst end is at FF. At SS only the registers behind ports fall under the margin
(140 ends, worst -14.5 ps in release 1.1). The routes column is taken after the setup repair
on global routes, as the hold repair there sees it.

========================  ===================  ===================  ===================
Ends below the margin     Release 1.0, tree    Release 1.1, tree    Release 1.1, routes
========================  ===================  ===================  ===================
Registers behind ports    142, -19.5           142, -17.7           70, 3.5
Tile ``phy_rx_*``         513, -6.4            351, -2.7            59, 7.3
Tile ``xb_tx_*``          85, -1.6             8, 9.0               4, 8.9
Other tile inputs         11, -1.3             8, -0.9              2, 7.5
Scan shift                21, -0.3             30, 1.1              24, 0.9
All                       772                  539                  159
========================  ===================  ===================  ===================

The worst ends of release 1.1 are ``u_cfg_decoder.packet[69]``, ``u_tile_7/phy_rx_data[106]``,
``u_tile_7/xb_tx_data[53]``, ``u_tile_7/phy_tx_ready`` and the SI pin of
``u_north_channel.arb_req_addr[262]`` after the tree, and ``u_cfg_decoder.packet[73]``,
``u_tile_1/phy_rx_data[94]`` and the SI pin of ``u_cluster_regs.status[1]`` on global routes.

Clock arrival
-------------

Figures at the clock tree stage before hold repair, as in the release 1.0 record. The register
mean is the budgets' mean over the column's registers. A tile pin shows its late arrival. The
view's insertion is the tile view's shortest and longest clock tree path at a 20 ps clock slew
(the pins see 12 to 26 ps at SS). At zero slew the release 1.1 view gives 175.0 and 217.0 ps at
SS, 105.8 and 133.8 ps at FF.

=====================================  =======  =======  =======  =======  =======  =======
Figure (ps)                            SS                         FF
-------------------------------------  -------------------------  -------------------------
\                                      b634588  1.0      1.1      b634588  1.0      1.1
=====================================  =======  =======  =======  =======  =======  =======
Column register mean                   341.5    352.5    344.2    202.3    209.2    202.8
Budget reference, early arrival        319.4    327.1    320.6    191.7    196.4    189.9
Tile clock pins, mean of eight         162.1    170.3    159.7    99.1     103.3    96.3
Tile view insertion, shortest          185.5    191.2    180.8    114.2    117.4    110.8
Tile view insertion, longest           212.6    223.3    223.1    133.1    139.6    138.7
Pins plus shortest, minus column       6.1      9.0      -3.7     11.0     11.5     4.3
Pins plus longest, minus column        33.2     41.1     38.6     29.9     33.7     32.2
Tile view hold, ``phy_rx_data``                                   82.0     86.5     83.2
Same, upper quartile of 128 bits                                  84.3     89.6     86.5
=====================================  =======  =======  =======  =======  =======  =======

The release 1.1 pins run from 147.0 ps (tile 3) to 165.5 ps (tile 6) at SS, and from 87.1 to
101.8 ps at FF. The budget reference of release 1.1 is ``u_cfg_decoder.packet[0]``, 0.6 ps after
the mean at FF. On global routes the register mean is 375.4 ps at SS and 223.3 ps at FF, and the
pins' mean 182.6 and 112.3 ps. The flow's final summary of the clean-checkout run gives a mean
of 342.6 ps at SS, pins from 145.7 to 169.2 ps, and hold of 8.7 ps at FF.

Causes
------

**Registers behind input ports (268).** The launch is the reference register's early arrival
with a zero minimum input delay, and the capture is the register's late arrival, with no
common-path credit. For ``packet[69]`` that is 189.9 against 216.4 ps at FF. The gap of 26.4 ps
is the spread between early and late arrival on one 200 ps clock path under the 5% derates,
since ``packet[69]`` sits 0.4 ps before the reference at mid arrival. With 8 ps of uncertainty and
6.6 ps of library hold, the 23.4 ps port path (``BUFx2`` port buffer and one ``AO32``) needs
27.7 ps more, so every bit takes two buffers after the tree. This class is set by the
constraints and the derate rather than by the tree, and it took 255 to 259 buffers after the
tree in every build. b634588 had a gap of 22.5 ps, because its reference sat 2.6 ps after the
mean and the decoder 1.5 ps before it. On global routes the gap of release 1.1 grew to 29.0 ps,
and 9 bits took a third buffer.

**Tile phy-side inputs (173).** A tile input is checked at its pin's late arrival plus the
view's hold arc, against data launched at the reference's early arrival. The recovered tile
has a wider tree than b634588 (shortest path 3.4 ps shorter at FF, longest 5.6 ps longer), and
the ``phy_rx_data`` arcs follow its late side: the upper quartile is 2.2 ps higher, and 49 bits
exceed 84 ps against 34. The cluster tree brought only some pins earlier against the reference
(late arrival of the pin minus early arrival of the reference, ps at FF):

====  =========  =========  =========  =========
Tile  Pin minus reference   ``phy_rx`` buffers
----  --------------------  --------------------
\     b634588    1.1        b634588    1.1
====  =========  =========  =========  =========
0     -87.1      -91.1      47         30
1     -87.8      -91.7      36         37
2     -93.8      -92.7      2          18
3     -97.4      -102.8     1          0
4     -99.4      -95.5      0          2
5     -95.9      -98.5      0          0
6     -89.6      -88.6      23         39
7     -89.3      -88.1      25         47
====  =========  =========  =========  =========

Tiles 2, 6 and 7 sit where b634588 had them, about 1 ps later, and with the heavier arc tail
they take 104 buffers against 50. Tiles 0 and 1 came 4 ps earlier and take 51 after the tree
against 83. On global routes tiles 0 and 1 drift 1.4 and 2.4 ps later against the reference,
which gives the 16 there (14 at tile 1). Release 1.0's ``xb_tx_*`` buffers are gone, since the
release 1.1 view's ``xb_tx_data`` arcs are 3 ps lower at FF and lie between 74.8 and 89.2 ps,
against 61.8 and 99.9 ps.

**Scan shift (56).** These are QN to SI paths between leaves of different branches. After the
tree the failing pairs have 25 to 29 ps between capture late and launch early at FF. On global
routes the register arrivals grow by 12 to 30 ps (20.5 ps on average), so the tree's balance
shifts between branches, and 12 pairs that met the margin after the tree fall under it. For
example, ``u_cluster_regs.status[0]`` to ``status[1]`` has 10.1 ps at placement parasitics and
0.9 ps on global routes. Its capture clock grows by 24.2 ps and its launch clock by 13.6 ps, and
7.7 ps of the difference lies in the stage that drives ``clkbuf_8_1_0_clk``::

    placement     launch 188.5 (clkbuf_leaf_65)  capture 215.5 (clkbuf_leaf_29)  slack 10.1
    global route  launch 202.1 (clkbuf_leaf_65)  capture 239.7 (clkbuf_leaf_29)  slack  0.9

**Gates and port buffers (22)** are chains placed ahead of port buffers that feed the two
classes above. The count equals b634588's.

What keeps the count above 469
------------------------------

The 469 of b634588 is no floor of the design. Its reference gave the ``packet`` registers 3.9
ps more than release 1.1 has after the tree, and on global routes its reference came out 12.9
ps after the mean (release 1.0 record), so that class took no buffer there. The reference of
release 1.1 sits 0.6 ps after the mean after the tree and 3.6 ps after it on global routes, with
the decoder within 0.5 ps of it.

With the 10 ps margin kept, release 1.1 stays above 469 for three reasons:

- About 250 buffers at the ``packet`` registers are fixed by the constraints (zero minimum
  input delay at the reference's early arrival, 5% derate, 8 ps uncertainty). Only the 9 third
  buffers on global routes can go, if the decoder's gap stops growing there.
- The tile view's longest clock path is 5.6 ps longer at FF than b634588's. At SS it is within
  release 1.0's (223.1 against 223.3 ps), as the release 1.1 bar asks, but the bar does not bound
  the spread between the tile's early and late registers. The cluster tree does not bring the pins
  earlier for it (pins plus longest path come 32.2 ps after the column mean at FF, against 29.9
  ps in b634588), so tiles 2, 6 and 7 take 54 more buffers than in b634588. They would need
  their pins about 3 to 4 ps earlier. Tile outputs have at least 32.4 ps of hold slack at FF on
  the routed database (placement parasitics) to allow it.
- The repair on global routes adds 54 buffers (16 in b634588), because the tree, balanced at
  placement parasitics, drifts by up to 18 ps between registers on global routes.

Tiles 2, 6 and 7 back at b634588's counts would give about 472 buffers, so the target needs a
smaller repair on global routes as well. Neither change was tried. The record Power and area
recovery of the tile found that a clock latency on the tile pins did not move the tree, and
that choosing the reference again on global routes changed nothing on main3's tile.

Not done
--------

- No fix was built, and no cluster was rebuilt. The figure of about 472 subtracts per-tile
  differences and assumes they add.
- The global-route figures come from a trial route of ``09_cts.odb`` in a scratch session that
  reproduces the stage's hold repair. Detailed routing was only read, and no sign-off check was
  run. The flow's final hold of 8.7 ps at FF is not a sign-off figure.
- Hold arcs were read at the 20 ps slew index of the views, not at each pin's slew. That the
  ``phy_rx`` capture registers sit on the late side of the tile's tree was inferred from the
  arcs, not traced in the tile.
- The ``HB*xp67`` hold cells, which the dont-use list bars, could replace two buffers on each
  ``packet`` bit with one cell. This was not looked into.
- The release 1.0 and b634588 columns come from the release 1.0 record's saved outputs and were
  not timed again.
- The scripts are scratch work and are not kept.
