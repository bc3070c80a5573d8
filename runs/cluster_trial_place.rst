Trial placement of the cluster
==============================

The center column was synthesized with ``link_tile`` as a black box (RTL at 918e01f, registers
kept) and placed on the cluster's floorplan with the eight tiles as fixed macros. The tiles were
read from a first abstract of the routed tile (its LEF and slow Liberty view, from the RTL at
ddbd844), so every figure here that crosses a tile pin is an estimate. Timing is at the slow
corner with 5% derates and 30 ps of setup uncertainty, and clocks are ideal.

Floorplan
---------

The die is 456.84 x 195.75 um. The tiles stand 3.312 um above the south edge, 2.022 um apart,
with a center column of 30.036 um, and the north channel is 11.808 um deep. ``place_macro`` put
the R0 copies on multiples of 48 nm and the MY copies 30 nm off them, which puts every M5 pin of
both kinds on a track. Each port that meets a single tile pin stands on the die edge straight
across from that pin, so its buffer and wire stay in the strip or the channel. The 377 other
ports spread over the center column.

Cells
-----

The estimate for the top was 14,000 cells.

======================================  ======  ==========
Cells outside the tiles                 Count   Area (um2)
======================================  ======  ==========
Synthesized center column               7,429   1,124.9
of them registers                       2,125
Port buffers                            4,678
Buffers from placement and repair       844
Placed, without taps and end caps       12,951  1,705.2
======================================  ======  ==========

The port buffers are more than a third of the placed cells. The synthesized logic alone is about
half of the estimate.

Worst paths
-----------

The repair at placement found no setup miss and its changes were taken back. The worst path is
the configuration decoder's CRC update, 14 levels from one CRC bit to another::

    Startpoint: u_cfg_decoder.crc[22]$_SDFFE_PP1P_
    Endpoint: u_cfg_decoder.crc[8]$_SDFFE_PP1P_
                              75.9   slack (MET)

The crossbar ready inputs come next. ``xb_rx_ready`` has 500 ps outside the cluster, one port
buffer, and then the tile's own setup arc of 169 ps, with the capture clock moved 180 ps earlier
by the clock network delay that the tile's view carries::

    Startpoint: xb_rx_ready[0] (input port clocked by clk)
    Endpoint: u_tile_0 (rising edge-triggered flip-flop clocked by clk)
                              85.2   slack (MET)

===============================  ======  =========  ==================================
Unit                             Slack   Endpoints  Worst path
                                 (ps)    under 100
===============================  ======  =========  ==================================
``u_cfg_decoder``                75.9    14         ``crc[22]`` to ``crc[8]``, 14 levels
every tile                       85.2    1 each     ``xb_rx_ready[k]`` to the tile pin
``u_conn_arbiter``               87.1    19         ``stage1_key[41]`` to ``stage2_index[2]``
===============================  ======  =========  ==================================

The worst hold slack is 16.2 ps with ideal clocks. The phy ports have 215 ps at the worst.

Not checked
-----------

- The tile abstract is older than the RTL that the column was synthesized from. The tile's
  clock insertion, which the ideal clocks here leave out, moves every slack at a tile pin.
- No clock tree, routing or extraction was run, so the north channel's routing over the tiles
  and the stacked supply vias is unproven.
- ``flow/check_cluster_floorplan.py`` passed on this placement. The scan chains of the column
  were stitched (chain 32 with 2,115 flops, chain 33 with the 10 timer-domain flops) but not
  shifted in simulation.
