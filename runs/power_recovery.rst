Power and area recovery of the tile
===================================

The record of release 1.0's power and cells (Power, cells and clock arrival of the release 1.0
tile) found the tile's power outside the SRAMs in its clock network and registers: 2.95 mW at
register clock pins, 1.61 mW in the tree, and 0.62 mW at the clock pins of one group of 512
connection-unit registers that load once per connection. It found 1,363 hold buffers, most of
them on scan shift paths between differently gated branches, and every register six stages
below the clock port. We changed the flow and one RTL unit at these causes and judged each
change on trial layouts before any whole run.

Every trial below is a tile built from RTL to the final layout (``make tile-final``) in a scratch
folder at 8 threads, on 5a7e84b with the changes named. Power is the sign-off command's power
check alone (``--only power``) on that layout, at the workload and TT, with 3 mW for each SRAM,
as in release 1.0. Clock arrival, credit loop and slacks are the flow's final summary
(``12_final_summary.txt``). Cell counts are taken from the final DEF, taps, fill and the SRAMs
aside. A dash marks a trial whose power was not measured.

Changes
-------

- Clock gates in synthesis. Synthesis now turns enables of register groups into ``ICGx1``
  gates of up to 64 flops. Groups behind the RTL's bank gate of ``tile_regs`` are left out,
  because a gate in series added a tree level (7 instead of 6). So are the write data and read
  response of ``tile_regs``, since the idle-close change of revision B takes their nets as
  revision A built them (without the exception its script found no inverted copy of
  ``access_wdata[6]``). The scan swap ties the test enable of each inferred gate to ``scan_en``.
- Clock gates in RTL. The request queue, request port and primitive queue of ``conn_unit``
  are gated in RTL (record Clock gates of the connection unit), because the kept net of the
  idle-close change lies in their enables and keeps synthesis from gating them.
- Gate size. Every gate becomes ``ICGx4`` at the scan swap. An ``ICGx1`` needed a buffer stage
  behind it, and every free branch got a stage that only matched it.
- Scan order. The chains take the flops behind one clock gate together. A shift between two
  gated branches met their skew, and that was where the hold buffers stood.
- Hold repair stops at the 10 ps margin in the tile too (the hold hook), and the ECO stage on
  the routed tile mends ends below 8 ps with the same hook.
- Power recovery after setup repair at the tree stage gives back slack above 45 ps.
- Credit loop. Repair and the tree builder see 170 ps more on the loop (100 ps at repair only
  before). The tree moves the loop's capture clock, so with 100 ps the loop came out anywhere
  between 167 and 237 ps.
- Tree buffers. ``BUFx16f`` and ``BUFx24`` join the tree's buffer list.

Trials
------

=======  =============================================  =======  =======  ======  =======  =====  =====  =====
Trial    Changes (on the trial named)                   Clock    Hold     Cells   Arrival  Loop   Setup  Power
                                                        buffers  buffers          SS, ps   ps     ps     mW
=======  =============================================  =======  =======  ======  =======  =====  =====  =====
release  clean-checkout run of eb3d99e                  356      1,363    22,748  210.3    236.6  57.3   17.02
a        inferred gates, hold hook                      429      1,146    22,237  224.2    166.9  39.2   16.62
b        hold hook, power recovery                      356      749      22,166  210.4    168.5  41.9   16.81
c        a, 190 ps more on the loop                     432      950      22,626  211.1    269.6  58.5   16.86
e        b, scan order, ECO hold to 8 ps (gates lost)   373      944      22,887  225.9    246.7  48.2   -
f        e with the gates back                          421      569      22,257  222.5    234.7  41.2   -
g        f, ``ICGx4``                                   329      239      21,744  203.1    182.3  71.4   16.77
h        g, loop shown to the tree                      367      454      21,422  205.4    244.7  41.6   -
i170     h, 140 ps more on the loop                     336      433      21,434  199.3    201.5  54.8   16.55
main1    i170, a gate for each queue entry (RTL)        372      407      21,395  201.4    207.8  48.8   15.85
main3    main1, exceptions, ``BUFx16f`` and ``BUFx24``  337      410      21,223  204.6    203.3  52.2   15.87
main4    main3, one gate for each queue (RTL)           356      324      21,541  212.8    176.8  35.8   15.84
u200     main4, 170 ps more on the loop                 351      347      21,779  203.8    234.5  59.8   15.99
cg2      u200, gates copied by the tree builder         139      616      22,040  204.0    234.0  49.5   16.24
=======  =============================================  =======  =======  ======  =======  =====  =====  =====

Trial u200 is the layout of d682aed, which the clean-checkout run of release 1.1 rebuilt
byte for byte (same final summary and DEF).

What the trials showed:

- The inferred gates alone took 0.40 mW (a), but lengthened the tree by 14 ps, since each
  gate with its ``ICGx1`` needs a buffer stage behind it. ``ICGx4`` gates drive their leaves
  directly, and the tree came out 6 to 11 ps earlier than release 1.0's (g, i170, u200) with
  fewer buffers (329 to 351 against 356).
- The hold hook and the scan order together took the hold buffers from 1,363 to between 239
  and 454. On the same netlist (trials d and e, whose gates a quoting fault in the exception
  list had turned off), the scan order alone took the buffers after the tree from 751 to 391.
  Without the hook the ECO stage padded every end and put 509 buffers back (e). With it, 6 to
  10 went in.
- At 190 ps more on the loop (c), setup repair added 300 buffers and 0.33 mW, since the
  uncertainty sits on every path into the loop's end registers. With 140 ps the loop came out
  at 177 ps on main4, after global routes took 31 ps of it. 170 ps holds it at 234.5 ps for
  0.15 mW.
- Power recovery took 0.13 mW of combinational power (b).
- The RTL gates of ``conn_unit`` took another 0.69 mW (i170 to main1). Register power fell from
  4.69 to 3.83 mW and tree power from 1.61 to 1.40 mW. One gate for each queue (main4), which
  the sign-off command's RTL reading needs, costs no measurable power against a gate for each
  entry.
- The tree builder's result moves by up to 11 ps between trials that differ in a few cells
  (main3 to main4, u200 to u215 at 185 ps more on the loop: 214.4 ps). The buffer list moved
  the arrival by -6.5 ps on one placement and +11.6 ps on another, so it is no fix by itself.
- Letting the tree builder copy the gates (cg2) made each copy drive a leaf group: 139 tree
  buffers and 245 gates, arrival unchanged at 204.0 ps. It cost 0.25 mW and 270 more hold
  buffers, and the cluster built on that tile needed 1,844 hold buffers, so it was dropped.

Cluster hold buffers
--------------------

The cluster's hold buffers follow the tile's view more than its own changes. Built on the
tiles of trials g, main1, main3, u200 and cg2, its repair put in 518, 736, 600, 526 and 1,844
buffers, against 851 in release 1.0. On main3's layout variant without the larger buffers
(main2) it put in 455. The tile view's shortest clock tree path, by which the cluster's tree
places the tile pins, was 175, 152, 175, 175 and 166 ps at SS (186 ps for main2), against 184 ps
in release 1.0. We tried two changes of the cluster's own, besides the shorter tile tree:

- A clock latency on the tile pins ahead of the tree build, as a request to the tree builder
  for earlier pins (+10 and +20 ps): the tree came out exactly as without it.
- The budgets' reference register taken again on global routes (the record Hold buffers of the
  cluster in release 1.0): on the tile of main1 the buffers of the global-route repair fell from
  147 to 96, with hold after that repair at 8.3 ps, under the 10 ps margin. On main3's tile it
  changed nothing (601 against 600). It was not kept.

The buffers that remain sit where the record of release 1.0 found them: at the tiles' phy-side
inputs, and at column registers behind input ports. Both follow the gap between the tile's
shortest clock path and its registers' mean, which the tile's gated branches set.

Release 1.1
-----------

The clean-checkout run of d273c07 (record Sign-off from a clean checkout of release 1.1) rebuilt
the tile of trial u200 and gave these figures against the targets of the recovery.

============================================  ================  ================  ======
Target                                        Release 1.0       Release 1.1       Status
============================================  ================  ================  ======
Tile power at the workload, at most 16.15 mW  17.02 mW          15.99 mW          met
Cluster hold buffers, at most 469             851               536               missed
Tile cells, fewer than 22,748                 22,748            21,779            met
Tile outline, at most 9,764 um2               9,764 um2         9,735 um2         met
Spares, least region and heavy region         2.21%, 2.99%      2.46%, 3.04%      met
Spares after revision B, least region         2.21%             2.46%             met
Tile clock arrival at SS, mean and latest     210.3, 237.7 ps   204.7, 236.2 ps   met
Cluster mean clock arrival at SS (sign-off)   355.3 ps          345.9 ps
Sign-off hold, tile, cluster, flat            8.0, 7.1, 7.6 ps  6.7, 5.9, 8.3 ps  met
Credit loop, revision A and ``tile_b``        236.6, 203.9 ps   234.5, 234.5 ps   met
Sign-off setup at SS, tile and cluster        63.0, 71.6 ps     63.8, 62.9 ps     met
============================================  ================  ================  ======

The latest tile arrival is the late arrival of the latest register at SS (record Power, cells and
clock arrival of the release 1.1 tile). The cluster's hold buffers stay above 469 after three
attempts: the shorter tile tree (851 to 536), a clock latency on the tile pins (no change) and the
budgets' reference taken again on global routes (no change on the released tile). The record Hold
buffers of the cluster in release 1.1 traces them: about 250 at the configuration decoder's
``packet`` registers behind input ports, which the zero minimum input delay of the budgets sets,
and most of the rest at the tiles' ``phy_rx`` inputs, which follow the spread of the tile's own
tree.

Not done
--------

- No power was measured with rate-matched traffic, which opens the SRAM and descriptor gates.
- The trials of the tree were compared at one placement each. The spread of a rebuild was not
  measured on the recovered tile.
