Setup at placement
==================

The tile was placed with scan flops, spares, clock gates, 5% derates and 30 ps of setup
uncertainty at the slow corner, with ideal clocks. The first placement, on the RTL at 1406b03,
missed by 618 ps. Its worst paths ran through the CRC state of ``tx_crc`` and ``rx_crc``, about 45
gates deep, because the CRC over one to four dwords was built as four chained dword updates::

    Startpoint: u_tx_crc.crc_state[27]$_SDFFE_PP1P_
    Endpoint: u_tx_crc.crc_state[9]$_SDFFE_PP1P_
                            -617.6   slack (VIOLATED)

The CRC was rewritten from constant parity masks with one shared data tree (c7d47c0 and 4d186a4),
which took the CRC paths to 11 to 13 levels. The worst path then ran from ``xb_rx_ready`` through
15 levels into the receive rate match, and most of the other failing ends were reached from
``rst_n``, whose 600 ps budget leaves 400 ps to fan out to every flop of the tile.

The placement stage repaired no timing at that point. We added one setup repair after
``repair_design``, against ideal clocks, and kept the report from before the repair so that the
netlist's own long paths stay visible. On the RTL at 918e01f the common repair left the credit
loop with 79 ps, through the packer's start decision into the transmit rate match's ready::

    Startpoint: u_rx_split.grant_valid$_SDFF_PP0_
    Endpoint: u_rm_tx.g_tx_input.ready_q$_SDFF_PP0_
                              79.4   slack (MET)

Revision B needs 100 ps there, so the repair now sees the loop's endpoints with 130 ps of
uncertainty, as the later stages do. That costs the rest of the tile 25 ps.

===============================  ==========  ==========  ==========  ==========  ==========
Slow corner, placed tile         1406b03     4d186a4     4d186a4     918e01f     918e01f
                                 no repair   no repair   repair      repair      loop margin
===============================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)                   -617.6      -150.7      +10         +6.7        -18.5
Setup TNS (ps)                   -64,237     -20,388     0           0           -392
Credit loop setup slack (ps)                             165         79.4        151.5
===============================  ==========  ==========  ==========  ==========  ==========

Before repair, the RTL at 918e01f gives -39.5 ps and -1,392 ps. The ends left failing are all
reached from ``rst_n``. Hold was not judged, since the clocks are ideal until the tree. The repair
swapped threshold flavours only between RVT and LVT, since no SLVT library is read at placement.
