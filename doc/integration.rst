Integrating the cluster
=======================

The cluster (``link_cluster``) is one hard macro of 477.14 x 195.75 um that terminates eight
phys and meets the expander crossbar. It holds eight copies of the hardened tile (``link_tile``,
53.892 x 180.63 um) in a row around a center column. It is delivered for two revisions, and
revision B differs from revision A only inside the tile's metal. The ports, registers and packet
formats are in the interface note. This note gives what the chip needs around the macro.

Placement
---------

The macro is placed with the phy abutting its south edge and the crossbar a channel
of about 50 um away to the north. Signals are routed on M1 to M7 inside it, and its supply pins
are on M7, so the chip can route over it from M8 up.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``phy_*`` (2,112 pins)
     - south
     - M5
     - Straight across from each tile's own phy pins
   * - ``xb_rx_*``, ``xb_tx_*`` (2,160 pins)
     - north
     - M5
     - Straight across from each tile's crossbar pins
   * - ``xb_con_*``, ``xb_cfg_*``
     - north
     - M5, then M3
     - Spread over the center column and the nearest tiles, M3 where M5 runs out
   * - ``clk``, ``tmr_clk``, resets, ``scan_*``
     - north
     - M5 or M3
     - Over the center column, ``clk`` at the middle of the edge
   * - ``VDD``, ``VSS``
     - over the die
     - M7
     - Straps of 0.544 um at a 5.4 um pitch

Every signal port meets a buffer inside the macro before it reaches a tile pin. The buffers stand
in the macro's north channel (11.81 um deep) and south strip (3.3 um), and every data output of a
tile comes from a register.

Port budgets
------------

The budgets are counted from the mean clock arrival at the cluster's registers. They are given
in the SDC files of each mode, and were judged by the sign-off command with the driver and loads
below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 14 30

   * - Ports
     - Input delay
     - Output delay
     - Load
     - Driver
   * - ``phy_*``
     - 380 ps
     - 380 ps
     - 4 fF
     - ``BUFx4_ASAP7_75t_R``
   * - ``xb_*``
     - 500 ps
     - 500 ps
     - 10 fF
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_in*``, ``scan_out*``
     - 500 ps
     - 500 ps
     - 10 fF
     - ``BUFx4_ASAP7_75t_R``

What the budgets assume outside the macro:

- The phy launches its inputs to the cluster at most 380 ps after its clock edge, wire included,
  and captures the cluster's outputs with a setup time and wire of at most 380 ps. Its registers
  are clocked at the cluster's mean arrival.
- The crossbar does the same within 500 ps, which includes about 50 um of channel wire and a
  receiver. This assumes that the crossbar registers its side of every port.
- The minimum delays are 0. Inputs may change at the outside clock edge, and outputs are held
  until that edge only, so a receiver outside may need no hold time at the mean arrival.
- The crossbar keeps the ordering rules of the interface note's section Connection boundaries.
  They were checked with a crossbar model in the cluster bench and with two tiles in the
  connection model, not against the real crossbar.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - One tree inside the macro, from the pin at the middle of the north edge
   * - ``tmr_clk``
     - 10 ns
     - Asynchronous to ``clk``, synchronized inside the macro

The cluster's tree reaches the tiles' clock pins at 166.5 to 173.6 ps and its own registers at a
mean of 387.9 ps, at the slow corner (the cluster flow's final report of the working build of
f4e7b06, whose final DEF has the digest that release 1.5 records). The chip must therefore
clock the phy's and the crossbar's registers about 388 ps after it drives ``clk`` at the macro's
pin, or shorten the port budgets by the difference. The cluster's own layout is the same in both
revisions, and the timing views carry the insertion delay in their arcs.

Flat timing in the sign-off of release 1.5 (working build of f4e7b06) puts the 6,001 port
registers within 19.8 ps of their mean at SS and 13.0 ps at FF, and within 28.1 and 20.3 ps at
1.1 GHz.

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV, at SS (0.63 V, 100 C) for setup
and at SS and FF for hold.

Resets
------

``rst_n`` and ``tmr_rst_n`` are asynchronous and active low. Each is synchronized by two flops in
its own domain, so it may change at any time, but its clock must run during the reset. A core
reset takes effect within two edges of its fall and ends two edges after its rise, and the tiles
follow two cycles after the center column. While the core is in reset, no port accepts a
transfer and every valid output is 0. A timer reset alone stops the tick and leaves traffic
running. Either reset may be asserted alone, and the interface note gives what each does.

Scan
----

The macro has 34 chains on ``scan_in[33:0]`` and ``scan_out[33:0]``. Chains 4k to 4k+3 run
through tile k, 32 holds the center column's core flops and 33 its timer flops. The tile chains
hold 1,296 flops each at both grades (the tile flow's stitch logs of the working build of
f4e7b06). In ``shift`` both clocks run at 10 ns (100 MHz) with ``scan_en`` at 1. The scan
flops store QN, so each chain inverts on its way through.

In the same run every chain shifted through the netlists of both grades' tiles and clusters and
of their revision-B tiles, with no flop off a chain.

Configuration port
------------------

Configuration packets arrive on ``xb_cfg_in_*`` as single beats and are answered on
``xb_cfg_out_*``, in the form of the crossbar frame ports. One access is in flight at a time, and
``xb_cfg_in_ready`` stays low until the response has been taken. An access to a tile that does
not answer within 255 cycles gets an error response. The crossbar must route these packets to
and from the cluster like any other port, and must take the response to free the port.

Power
-----

The supply pins are the M7 straps, which cross the tiles' own M6 pins. The static drop limit of
3% is shared between the levels, 2% to the tile and 1% to the cluster, so the chip's grid above M7
must keep its own drop to what is left of the chip's budget. The grid was fed along the full
length of every strap in these figures.

In the same sign-off the tile drew 15.93 mW at the workload (TT) with a static drop of 0.32%, and
the cluster 133.1 mW with 0.21%. At 1.1 GHz the tile drew 17.69 mW with 0.43%, and the cluster
147.6 mW with 0.24%.

Each SRAM is counted with 3 mW on top of its Liberty power.

What rests on the SRAM model
----------------------------

The SRAM (``fakeram_256x128``, two a tile) has a typical Liberty view only. It stands in at the
slow and fast corners with a 10% derate, so the SRAMs' own timing, the power and the drop above
are estimates. The cluster's Liberty views contain these estimates for every path through an
SRAM. The SRAMs are empty cells in the GDS, so the memory's own layout must be merged in by the
chip.

Hand-off
--------

``make handoff`` fills ``build/handoff`` with one folder a revision and level. Each holds the
GDS, the LEF, Liberty at the slow, typical and fast corners, the final netlist, SPEF under each
corner's name, the SDC of each mode, and a MANIFEST with every file's sha256, the commit and
whether the work tree was clean. The kit has one set of extraction rules, so the three SPEF files
of a level are one extraction. The SDC files source the sign-off command's ``sdc.tcl`` for the
port delays, which count from the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Contents
   * - ``rev_a/tile``, ``rev_a/cluster``
     - Revision A
   * - ``rev_b_status/tile``
     - The tile with the idle-close status alone, with its ECO script and RTL patch
   * - ``rev_b/tile``
     - The tile with both changes, with both ECO scripts and RTL patches
   * - ``rev_b_status/cluster``
     - The cluster on the tile with the idle-close status alone
   * - ``rev_b/cluster``
     - The cluster on the tile with both changes
   * - ``grade_1100/tile``, ``grade_1100/cluster``
     - The 1.1 GHz grade, revision A
   * - ``grade_1100_b_status/tile``, ``grade_1100_b_status/cluster``
     - The 1.1 GHz grade with the idle-close status alone, the tile with its ECO script and RTL
       patch
   * - ``grade_1100_b/tile``, ``grade_1100_b/cluster``
     - The 1.1 GHz grade with both changes, the tile with both ECO scripts and RTL patches

The 1.1 GHz grade
-----------------

The grade (``tile_1100``, ``cluster_1100``) is the same macro at a ``clk`` period of 0.909 ns in
``func``. It is a mask set of its own with revision A's function, ports, registers and packet
formats, and it drops into the floorplan of release 1.1.

- Outline and pins: 477.14 x 195.75 um, with every pin where release 1.1 has it, on the same
  layer and with the same shape. The tile inside is 53.892 x 180.63 um, as in release 1.1.
- Clock: ``clk`` at 0.909 ns in ``func`` and 10 ns in ``shift``, ``tmr_clk`` at 10 ns. The
  uncertainty (30 ps setup, 8 ps hold) and the 5% OCV are as at 1.0 GHz.
- Port budgets: as at 1.0 GHz, 380 ps for ``phy_*`` and 500 ps for ``xb_*`` each way, counted from
  the mean clock arrival at the cluster's registers. They do not shrink with the period, so the
  expander's wire and logic outside the macro must fit the same 380 and 500 ps.
- The chip clocks the phy's and the crossbar's registers at the macro's mean arrival, 341.7 ps
  after ``clk`` at its pin at SS (the grade cluster flow's final report of the layout whose
  digest release 1.5 records).

``make handoff`` writes the grade's views into ``grade_1100/tile`` and ``grade_1100/cluster`` of
``build/handoff``, in the same form as revision A's. Their ``func`` SDC sets the grade's period
(and, for the tile, its budgets) ahead of the project's constraints. The grade's B steppings are
in ``grade_1100_b_status`` and ``grade_1100_b``, with the grade's SDC files.

Revision B
----------

Revision B changes the tile by two scripts on the routed revision-A tile, which rewire placed
spares only. No cell is added, removed, moved or resized, so the tile's outline, pins and LEF
are those of revision A (its LEF is the same file), and the cluster's own cells and wiring are
unchanged.

- ``flow/eco_idle_close.tcl`` (change 2) adds STATUS.idle_close, bit 6 of the STATUS register.
  It is set when the idle timer closes a persistent connection, cleared by a configuration write
  of 1 to the bit and by a core reset, and reads 0 in revision A. It is applied first and
  ships alone as ``rev_b_status`` if change 1 is not approved.
- ``flow/eco_credit_reserve.tcl`` (change 1) keeps one frame credit in reserve on a rate-matched
  connection. Such a connection starts a frame only when two or more frame credits are
  available, counting a grant in the same cycle. Other connections keep the rule of revision A.
  With one credit left, a frame waits for the next grant.

The revision-B cluster is revision A's routed cluster with the revision-B tile's GDS merged in
and its timing views written on the revision-B tile's Liberty (``make cluster-b-views``). Its
netlist, SPEF and LEF are the same files as revision A's. Every layer through V0 must match
revision A in both GDS files, and the credit loop must keep at least 100 ps of setup slack.
Revision B of release 1.5 is made on revision A of release 1.5 at each grade.

In the same sign-off every layer through V0 matched revision A (16 layers at 1.0 GHz, 17 at 1.1
GHz). The credit loop kept 243.0 ps with both changes at 1.0 GHz (the tile flow's final report)
and 164.5 ps through change 1's gate at 1.1 GHz (the grade's own loop check). The revision-B tiles
signed off with +52.0 ps setup and +8.2 ps hold at 1.0 GHz and +11.0 and +7.6 ps at 1.1 GHz, and
the 1.0 GHz B clusters with +43.3 and +10.9 ps and flat timing of +33.3 and +6.3 ps. The 1.1 GHz B clusters signed off with +28.8 ps setup and
+7.8 ps hold, and +25.4 and +26.2 ps setup and +9.4 ps hold flat.

Revision A's synthesis keeps the CRC, scrambler and descrambler units with their ports, so that
each revision-B resynthesis leaves them gate for gate as they are in the layout, and the sign-off
command's equivalence check decides every point.

Steppings
---------

The expander orders one stepping of the cluster at each grade. Every stepping has the same
outline, pins, LEF, clocks, modes and port budgets as revision A of its grade, so a floorplan and
the timing budgets made for revision A take any of them. The B steppings differ from revision A
only in the tile's metal above V0.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Stepping
     - Configurations
     - What it changes at the ports and registers
   * - A, 1.0 GHz
     - ``cluster`` on ``tile``
     - Nothing: STATUS bit 6 reads 0, and a rate-matched connection starts a frame on one credit.
   * - B, 1.0 GHz
     - ``cluster_b`` on ``tile_b``
     - STATUS.idle_close (bit 6), set by the idle timer's close and cleared by writing 1 or by a
       core reset, and the credit reserve on rate-matched connections. No port changes.
   * - B fallback, 1.0 GHz
     - ``cluster_b_status`` on ``tile_b_status``
     - STATUS.idle_close alone. Credits as in revision A.
   * - A, 1.1 GHz
     - ``cluster_1100`` on ``tile_1100``
     - As stepping A at 1.0 GHz, with the grade's period of 0.909 ns.
   * - B, 1.1 GHz
     - ``cluster_1100_b`` on ``tile_1100_b``
     - As stepping B at 1.0 GHz.
   * - B fallback, 1.1 GHz
     - ``cluster_1100_b_status`` on ``tile_1100_b_status``
     - As the B fallback at 1.0 GHz.

The expander orders stepping B at its grade, and the B fallback of the same grade if the drive
vendor refuses change 1. A crossbar that runs at 1.1 GHz needs a 1.1 GHz stepping. Software
must take STATUS bit 6 as 0 on stepping A.
