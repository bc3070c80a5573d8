First routed tile
=================

The placed tile was taken through the clock tree, global and detailed routing, fill, extraction,
the GDS merge and the timing views by ``make tile-views``. The sign-off command then judged its
timing::

    signoff run signoff/tile.toml -D build=build/backend/tile --only slack,electrical,clocks

The run used the RTL at ddbd844. The tree has 317 buffers on six levels, a latency of 235 to
247 ps and 12 ps of skew before repair. Global routing left no edge over its real capacity. Seven
edges went over the adjusted capacity, all of them on the north edge where the ``xb_rx_data``
pins enter beside the receive SRAM, so the adjustment stays at the platform's 0.25 on every
layer. The router finished with no markers.

=======================================  ============  ===========  ===========
Figure                                   Global route  Routed       Sign-off
=======================================  ============  ===========  ===========
Setup WNS, slow corner (ps)              -6.7          12.1         11.5
Hold WNS over both corners (ps)          11.2          10.6         9.6
Credit loop setup slack (ps)             72.8          88.3
Design area (um2)                        6,371         6,371
=======================================  ============  ===========  ===========

The checks slack, electrical and clocks passed. The estimate at global route was 19 ps worse
than the extracted figure, and the flow's own extracted figures came within 1 ps of sign-off's.
The routed tile from the second run of `tile_cts_sram_clock <tile_cts_sram_clock.rst>`_ also
passed all three checks, with 7.6 ps of setup and 9.9 ps of hold.

Two targets were still missed. The credit loop kept 88 ps against the 100 ps that revision B
needs, on paths from ``u_rx_split.grant_valid`` through ``u_credit_check`` to the enables of the
transmit buffer gates. The worst setup paths were from ``rst_n`` to clock gate enables, which
are clocked about 110 ps ahead of the registers and have a 70 ps setup time, so the 600 ps input
budget leaves about 160 ps to cross the tile.

The layout checks passed on the same tile: placement, grid, macros, routing and lvs, with
antenna not applicable to the kit. Sign-off's lvs traced the merged GDS to every cell pin and
port and took the SRAMs as black boxes::

    PASS  lvs          7 of 7 items passed, 106 s
    PASS  routing      6 of 6 items passed, 167 s
    figures: die_area_um2=9305.3 core_area_um2=9277.5 cell_area_um2=3512.5 wire_length_um=1.5584e+05

Not run on this layout: drc, power, ir and the logic checks of the final netlist.
