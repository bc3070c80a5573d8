Constraints before routing
==========================

The constraints were first judged by the sign-off command's early run on the placed tile::

    signoff run signoff/tile.toml --early build/tile/08_place.def --out build/flow/early-tile

It passed lock, placement, exceptions and constrained, and failed sdc on ports that no budget
entry covered::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
    fail driver/func: clk, scan_in[0], scan_in[1] and 2 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: cfg_req_in_data[0], ... no [[timing.port]] gives input_ns

Every port that the SDC gives a delay or a driver needs an entry in every mode, shift included.
The tile's entries now name no mode, and cover the scan ports and the clock's driver. The
cluster's locked entries are for the functional mode, so the cluster gained shift entries with
the same figures.

A budget in these files is the delay outside the block, counted from the mean clock arrival.
The tile's are the cluster's plus 60 ps for the cluster's port buffer and wire: 440 ps for
``phy_*``, 560 ps for ``xb_rx_*`` and ``xb_tx_*``, and 600 ps for the ports that meet registers in
the north channel or a neighbour.

=================================  =================  ==================
Early run                          First              Now
=================================  =================  ==================
Tile, on the placed DEF            FAIL (sdc)         SIGNOFF PARTIAL
Cluster, on its netlist            not run            SIGNOFF PARTIAL
=================================  =================  ==================

The cluster was run with the tile as a black box, so paths into and out of the tiles were not
judged. The crossing entries of the cluster are not judged by an early run.
