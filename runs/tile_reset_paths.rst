Credit loop margin and the reset paths into clock gates
=======================================================

These runs took the RTL as of 8497c79 through the whole flow. The first routed tile had kept
88 ps on the credit loop, and revision B needs 100 ps there, so repair now sees 130 ps of setup
uncertainty (the SDC's 30 ps and the loop's 100 ps) at the clock pins of every endpoint of a path
through ``u_credit_check``. The loop ends on 198 register and clock gate pins. At extraction the
loop kept 170 ps.

The new RTL missed setup elsewhere. After the tree the worst 900 ends all started at ``rst_n``,
and global routing stopped at -34 ps, under the floor of -30 ps that the stage had then::

    GROUTE setup -34.3 ps hold 10.8 ps
    Error: global_route.tcl, 63 global route misses timing: setup -34.3 ps (floor -30), hold 10.8 ps

The worst ends are clock gate enables and registers whose reset synthesis merged into the
enable cone, for example::

    600.0  844.2 ^ input external delay
    ...
     40   27.2   45.8   32.2 1070.4 v rebuffer1990/Y (INVx8_ASAP7_75t_L)
      1    0.6   22.7   70.6 1141.0 v _27725_/Y (OA332x1_ASAP7_75t_L)
    ...
                             -34.3   slack (VIOLATED)     u_rx_crc.crc_received[23]

The reset port has 600 ps outside the tile. A clock gate is clocked about 110 ps ahead of the
registers and needs about 70 ps of setup, so the reset has about 160 ps to reach a gate across
the 180 um tile. We tried three changes in the clock tree stage alone, each from the same placed
tile:

==================================================  ==========  ===========
Clock tree stage                                    WNS (ps)    TNS (ps)
==================================================  ==========  ===========
Clusters of 24 sinks within 20 um (the setting)     -45.8       -3,727
Clusters of 32 sinks within 30 um                   -39.1       -2,578
Clusters of 48 sinks within 40 um                   -48.5       -3,156
The setting, with a higher price on period          -35.0       -999
==================================================  ==========  ===========

None moved the worst reset path by more than 11 ps, so the cluster settings stay. The floor at
global route went to -50 ps, since routed setup had come out 15 to 19 ps better than its
estimate, and a repair stage on the routed tile (11_eco) now follows detailed routing.

=====================================  ============  ============  ==================
Figure                                 Global route  Routed        After 11_eco
=====================================  ============  ============  ==================
Setup WNS, slow corner (ps)            -34.3         -16.3         -16.4
Setup TNS, slow corner (ps)            -2,367                      -275
Hold WNS, slow and fast corners (ps)   10.8          7.3           25.0 and 11.4
Credit loop setup slack (ps)           156.8                       170.3
=====================================  ============  ============  ==================

The repair on the routed tile changed no cell for setup. Its first version padded hold to 10 ps
and added 519 buffers; with 5 ps it added 257. Detailed routing ended with no markers both
times, and global routing left no edge over its real capacity.

Sign-off judged the routed tile with the 5 ps hold margin. Electrical and clocks passed, and
slack failed on the same paths, within 1.2 ps of the flow's own figure::

    FAIL  slack        35 of 36 items passed, 240 s
          fail setup/func/SS: -0.015215 ns (at least 0), rst_n to u_tx_scramble.stage_data[13]$_SDFF_PP0_/D;
          30 of 9934 endpoints miss, by 0.1586 ns in all
    figures: period_ns=1 setup_slack_ns=-0.015215 hold_slack_ns=0.010867

The reset paths need a change outside the layout, either a reset register inside the tile or a
smaller budget for ``rst_n``. Sign-off's other checks were not run on this layout, and its cell
area was not recorded.
