Tile reset register and a depth of 16
=====================================

The routed tile of the run before (``tile_reset_paths``) missed setup at sign-off by 14.6 ps,
on 8 ends that all started at ``rst_n``. The reset pin has 600 ps outside the tile, clock gates
are clocked about 110 ps ahead of the registers, and no clock-tree or repair setting gave the
reset more than 11 ps. So the cause was in the RTL: the reset crossed the whole tile in the
cycle of its pin.

The fix (8d34876) registers ``rst_n`` once in ``link_tile`` and resets every unit from that
register, so the reset has a whole cycle to reach the gates. A tile now enters and leaves reset
one cycle after its pin, which the interface note states cycle by cycle and both benches check.
The same commit set ``DESC_DEPTH`` to 16 and ended a receive frame at once on a link loss.

The whole tile flow then ran on the RTL at 86176b5 (``make tile-views``, 8 threads, about 8
minutes from synthesis to the timing views)::

    slow  setup WNS     74.3 ps  TNS        0.0 ps  hold WNS      4.9 ps
    fast  setup WNS    220.0 ps  TNS        0.0 ps  hold WNS      4.2 ps
    credit loop setup slack 221.7 ps (at least 100)

==================================  =================  ==================
Figure                              8497c79 (before)   86176b5 (after)
==================================  =================  ==================
Synthesized cells                   17,493             18,076
Die (um)                            52.27 x 180.63     53.46 x 180.63
Placed setup WNS, slow (ps)         -18.5              23.8
Routed setup WNS, slow (ps)         -16.4              74.3
Routed hold WNS, both corners (ps)  11.4               4.2
Credit loop setup slack (ps)        170.3              221.7
Router markers                      0                  0
==================================  =================  ==================

Hold at the fast corner is the flow's own figure and includes the SDC's 8 ps of uncertainty.
The whole sign-off run on this layout (``signoff run signoff/tile.toml``) passed every check but
``record``, which failed because ``runs/signoff.csv`` did not exist yet: setup slack 80.2 ps,
hold 4.7 ps, 16.84 mW, die 9,656.5 um2.
