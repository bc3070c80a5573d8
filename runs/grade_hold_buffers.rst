Hold buffers of the 1.1 GHz grade
=================================

The grade's tile (``tile_1100``) carries 763 hold buffers against 347 in release 1.1's tile
(``tile``), and its view asks the cluster for more hold at ``phy_rx`` and ``xb_tx``. We traced both
on a rebuild from RTL whose four final DEFs have the digests recorded for releases 1.1 and 1.2,
in scratch router sessions on copies of its databases (4 threads, final SPEF for the final
layout). Figures are in ps, and arrivals are late unless a row says otherwise.

Clock of the input registers
----------------------------

The first registers behind ``phy_rx_*`` are ``u_rx_split.port_data``, ``port_type`` and
``port_valid`` (131), behind ``u_rx_split.u_port_gate``. Those behind the crossbar beat inputs are
``u_rm_tx.g_tx_input.skid_beat`` and ``u_rm_tx.s0_*`` (276), behind ``u_skid_gate`` and
``u_s0_gate``, two of the seven gates that the grade splits.

======================================  ======  ========  ======  ========
Final layout                            1.1 SS  Grade SS  1.1 FF  Grade FF
======================================  ======  ========  ======  ========
Register mean, midway early and late    203.8   210.7     122.5   127.4
All registers, late                     221.8   228.5     132.5   137.3
Shortest clock path                     209.7   215.1     121.7   128.6
Registers behind ``phy_rx``             219.9   230.8     130.3   137.9
Registers behind ``xb_tx``              216.6   227.5     126.8   136.6
======================================  ======  ========  ======  ========

These registers moved 10.9 ps at SS, the tree's mean 6.7 ps and its shortest path 5.4 ps. The
builder made the tree one level deeper for most registers:

==============================================  ================  ================
Final layout, SS                                Release 1.1       Grade
==============================================  ================  ================
Clock gates, of them split copies               86, 0             121, 35
Registers seven cells below the clock port      60                4,284
Clock at the gates, mean                        159.0             175.2
``u_port_gate`` cell                            RVT ``ICGx4``     LVT ``ICGx4``
Buffers above it, its clock in and out          3, 121.0, 160.2   4, 143.4, 168.9
Leaves below it, of them ``BUFx4f``             8, 16             8, 130
Clock slew at its registers at FF               17.1              22.0
Skid and S0 gates, buffers above, clock in      3, 116.5-119.0    5, 170.9-176.0
==============================================  ================  ================

For ``phy_rx`` the gate's clock comes 22.4 ps later, behind one more buffer, the LVT gate gives
back 13.7 ps, and the weaker leaves add about 4 ps. The registers end 2.3 ps after the tree's
late mean, where they were 1.9 ps before it, and their library hold at FF rises from 3.6 to 7.2
ps with the clock slew. The split copies sit two levels deeper than the gates they replace, and
their registers end 18 ps apart. We also ran the tree builder alone on copies of both placed
databases (placement parasitics, SS). Rows marked "flow" reproduce the stage's own tree.

=========  =====  ==========  ==========  ==========  =========  ======
Placement  Split  Gate cell   Mean, mid   ``phy_rx``  ``xb_tx``  Others
=========  =====  ==========  ==========  ==========  =========  ======
Grade      24     LVT (flow)  219.2       239.4       235.9      237.2
Grade      none   LVT         211.3       231.9       232.0      229.1
Grade      24     RVT         208.5       221.8       226.2      227.0
Grade      none   RVT         208.5       220.4       223.8      226.8
1.1        none   RVT (flow)  212.5       228.7       227.0      231.1
1.1        24     LVT         204.4       219.0       217.5      222.3
=========  =====  ==========  ==========  ==========  =========  ======

On the grade's placement the LVT gate moves the ``phy_rx`` registers from 6.4 ps before the
others to 2.8 ps after them, and the split adds the extra level only together with it. On
release 1.1's placement the same settings give an earlier tree, so neither moves the tree by a
fixed amount. At FF the tile view's hold arcs (20 ps slew index) rose from 83.2 to 90.8 ps at
``phy_rx_data`` and from 82.8 to 91.8 ps at ``xb_tx_data``, which the cluster's buffers answer.

Where the tile's hold buffers sit
---------------------------------

Each buffer in the final databases was timed at the worst hold path through it, which is at FF
for every one, and split by step from the names in ``09_cts.odb`` and ``10_groute.odb``. The
tree step includes the buffers that its setup repair puts in itself (33 and 47).

================================  ====  ======  ===  ====  ======  ===
Final layout, buffers             Release 1.1        Grade
--------------------------------  -----------------  -----------------
\                                 Tree  Routes  ECO  Tree  Routes  ECO
================================  ====  ======  ===  ====  ======  ===
Registers to the SRAM inputs      254   7       2    361   5       0
``phy_rx`` inputs                 26    5       0    93    18      5
``xb_tx`` inputs                  0     0       0    79    74      11
``cfg_*`` inputs                  29    0       0    30    0       0
Other inputs                      2     0       0    8     2       0
Scan shift, ``scan_in`` included  15    6       1    73    4       0
All (347 and 763)                 326   18      3    644   103     16
================================  ====  ======  ===  ====  ======  ===

The SRAMs' write data and address pins are the only register-to-register ends with buffers. We
ran the clock tree stage again on each ``08_place.odb`` up to its hold repair (182 and 382 ends
under the 10 ps margin, as the logs give) and global-routed each ``09_cts.odb`` for the ends
that the next stage starts from.

========================  ============  ============  ===========  =============
Ends below margin, worst  1.1, tree     Grade, tree   1.1, routes  Grade, routes
========================  ============  ============  ===========  =============
Registers to the SRAMs    124, -10.5    141, -23.6    4, 8.3       2, 9.4
``phy_rx`` inputs         26, 6.3       64, -4.1      5, 8.7       25, 5.3
``xb_tx`` inputs          0             80, 2.0       0            85, 0.3
``cfg_*`` inputs          19, -12.9     19, -17.8     9, 7.3       6, 8.9
Scan shift                12, -39.4     69, -38.5     6, 7.8       1, 9.7
========================  ============  ============  ===========  =============

**Port inputs.** Input hold is checked from the budget reference's early clock with a zero
minimum delay, against the capture register's late clock. The capture clock and library hold
grew far more than the launch, and the data paths got faster.

================================  ===========  =============  ==========  ============
FF, final layout, mean over ends  phy_rx, 1.1  phy_rx, grade  xb_tx, 1.1  xb_tx, grade
================================  ===========  =============  ==========  ============
Launch at the port                114.6        116.7          116.9       117.8
Capture register clock            130.3        137.9          126.8       136.6
Library hold at D                 3.6          7.2            2.9         3.8
Required time                     142.0        153.1          138.0       148.4
Data path without hold buffers    42.9         36.4           53.0        30.9
Hold buffers on these ends        31           116            0           164
================================  ===========  =============  ==========  ============

The placement stage names no port buffer cell, and the router chose ``BUFx3`` in LVT for
release 1.1 and in SLVT for all 286 input buffers of the grade, though the grade's ``phy_rx``
ends keep 179.4 ps of setup slack at SS. A beat path has 1.7 cells, nearly all SLVT, against
3.5 LVT and RVT cells in release 1.1.

**Repair on global routes.** The repair after the tree stops at the margin, and 76 of the grade's
``xb_tx`` ends had under 16 ps after it (none in release 1.1). On global routes they lost 5.9 ps
on average (data 4.2 ps faster, requirement 1.7 ps higher), where release 1.1's gained 1.1 ps, so
74 took a buffer there. The ECO stage (margin 8 ps, hold -1.4 ps before it) added 16 more.

**Registers to the SRAMs.** The receive SRAM's gate also went a level deeper, behind a ``BUFx6f``
of fanout one. At FF the SRAM is clocked at 144.1 ps against 133.2 ps, while its ``store_beat``
registers, behind the split store gate, moved from 114.6 to 117.3 ps early. The gap grew from
18.6 to 26.8 ps, and the buffers per end from 1.8 to 2.5.

**Scan shift.** The chains are stitched within each gate before the split, which hands
neighbouring flops to different copies. 53 of the 66 shift ends below the margin after the tree
run between two copies of one gate, whose clock paths part above the copies.

What a next base would change
-----------------------------

Release 1.3 is a metal-only respin, which cannot add, remove or move a buffer, so no flow change
goes into it for this. These are proposals for a next base, none of them built or tried:

- The LVT ``ICGx4`` on the split rate-match gates only. Figure: the ``phy_rx`` and ``xb_tx``
  registers against the late mean at SS, +2.3 and -1.0 ps now, -1.9 and -5.2 ps in release 1.1.
- Chains of a split gate stitched after the split, or the split made along the chain order.
  Figure: shift ends below the margin after the tree, 69 now and 12 in release 1.1.
- Stronger leaves below the ``rx_split`` and rate-match gates. Figure: library hold at
  ``port_data`` at FF, 7.2 ps now and 3.6 ps in release 1.1.
- An LVT or RVT port buffer named in the placement stage. Figure: the port data paths without
  hold buffers at FF, with the beat inputs' setup slack (28.6 ps now).
- More margin on the port-input ends after the tree, or their repair left to global routes.
  Figure: input buffers added on routes and in the ECO stage, 108 now and 5 in release 1.1.

Not checked
-----------

- The trial trees were built without the repairs that follow and read at SS alone. The
  builder's reasons are inferred from the arrivals, not from its documentation.
- Global-route figures come from scratch routes of ``09_cts.odb``, and the ECO stage was read
  from its log. Why the grade's port paths are faster on global routes was not traced.
- The cluster's 1,280 buffers were not traced again, only the tile views' arcs. The input
  registers' means differ from the grade's run record by 0.7 to 2.3 ps (another selection).
