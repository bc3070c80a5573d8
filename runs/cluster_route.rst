Routes of the cluster
=====================

The cluster went from its synthesized netlist to GDS with the stages of ``mk/cluster.mk``, on the
RTL at 918e01f (86176b5 for the fourth run). The first two runs read the tiles by a first set of
views of the routed tile (LEF, slow and fast Liberty and GDS of the tile built from the RTL at
ddbd844). The third read the views of the tile's own flow, built from the RTL at 918e01f, so
before the tile's own reset register (8d34876). The fourth read the tile's views of the RTL at
8d34876, whose tile is 53.46 um wide in place of 51.354, which widens the cluster to 473.69 um.
Each run had a typical Liberty view written from the same routed tile, since the tile's flow
makes only the slow and fast ones. Timing that crosses a tile pin rests on those views and is an
estimate.

Clock tree
----------

The tree balances the tiles' clock pins against the column's registers with the insertion delay
of the tile's view (180 to 213 ps at the slow corner in the first views). The tile pins are
reached at 151 to 188 ps and the column's registers at a mean of 358 to 367 ps, so a flop inside
a tile is clocked within about 20 ps of the column's. The timer clock has ten flops, which the tree builder left on the
port's net. The clock stage gives it one buffer by name, because sign-off wants a built tree.

Port buffer lost in repair
--------------------------

The first sign-off timing run failed one electrical item::

    FAIL  electrical   12 of 13 items passed, 108 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[33]

The buffers of ``scan_en``, ``scan_in[32]`` and ``scan_in[33]`` are inserted by name, because
the port buffering skips a port under case analysis or without loads. Repair after the clock
tree removes buffers that it did not place itself, and took the one of ``scan_in[33]``, so its
first flop hung on the port's wire. The three buffers are now kept from repair, and the floorplan
check looks for any port that meets logic without a buffer, where it looked only for tile pins.
It fails on the first run's routed DEF and passes on the second.

Results
-------

=======================================  ======  ======  ======  ======
Figure                                   First   Second  Third   Fourth
=======================================  ======  ======  ======  ======
Placement setup WNS, ideal clocks (ps)   75.9    81.9    67.0    87.6
Clock tree setup WNS (ps)                30.4    28.3    48.0    53.6
Global route setup WNS (ps)              0.1     -4.0    5.9     26.2
Global route hold WNS (ps)               11.2    12.1    10.3    12.6
Hold buffers from repair                 1,537   2,282   1,879   1,006
Router markers after detailed routing    0       0       0       0
Final setup WNS, slow (ps)               23.4    18.7    35.3    64.4
Final hold WNS, fast (ps)                13.4    10.1    10.2    10.0
Sign-off setup slack (ps)                20.6    26.3    33.6    66.0
Sign-off hold slack (ps)                 12.5    7.3     11.3    5.4
Sign-off slack, electrical, clocks       FAIL    PASS    PASS    PASS
Cells outside the tiles, placed          12,951  12,949  12,931  12,964
Design area (um2)                        76,183  76,235  77,555  79,190
=======================================  ======  ======  ======  ======

On the first three runs the worst setup path at sign-off runs from ``xb_rx_ready`` through its
port buffer into a tile, against the tile's own setup arc. The fourth tile takes that input with
more margin, and the worst end is then the scan input of the timer reset synchronizer (66 ps).
The worst hold path ends at ``u_cfg_decoder.answered_event`` on the second run and at a scan
input in the north channel (``u_north_channel.tile_end_addr[19]``) on the fourth, both at the
fast corner.

Global route overflowed no track of the real capacity. The edges over the reduced capacity (416
on the second run) lie in the north channel just above the tiles east of the column.

Repair added 2,282 hold buffers on the second run, most of them at global route. About 620 of the
chains end at output ports, which a tile drives about 200 ps before the column's registers are
clocked, and about 200 at the column's input registers, whose ports count from the mean clock
arrival.

Layout, power and drop
----------------------

On the third and fourth runs the sign-off command's placement, macros, grid and routing checks
passed, and so did its early checks (constraints, exceptions and taps) on the third run's placed
cluster. Its power and drop checks gave these figures:

================================  =======  =======  =====
Figure                            Third    Fourth   Limit
================================  =======  =======  =====
Power of the cluster's own cells  5.78 mW  5.91 mW
Static drop on either supply      0.33%    0.46%    1%
================================  =======  =======  =====

The power holds no tile, since the sign-off command finds no run of the tile's own for these
views, so the drop leaves out the tiles' current through the M7 straps. The tile's own power run
gave 16.9 mW a tile. That current leaves the straps through the vias onto the tiles' M6 pins,
and the straps are fed along their whole length, so we expect little more drop, but it was not
measured.

LVS and DRC passed on the third run. LVS traced the tile to its pins only, on the strength of the
tile's own DRC and LVS run on the same GDS, which a scratch copy of the configuration named under
the tile's macro entry, since the committed one has no such entry. DRC took 40 minutes on six
cores for a fifth of the die::

    PASS  drc          3 of 3 items passed, 2404 s
            note: the deck ran on 188 of the die's 940 windows; --seed draws others
            note: 84227 markers lie in 14 rules that stock blocks break too, and are not judged

All 34 scan chains shifted in the simulator through the second and fourth runs' routed netlists,
with the tile's routed netlist for each copy (``signoff/checks/scan_shift.py``, run by hand into
the cluster's build folder).

Not checked
-----------

- The equivalence of the cluster's netlist was not run, and DRC saw only the windows that it
  drew. Flat timing of the third run across both levels is in the flat timing record.
- The tile's flow writes no typical view, which the sign-off command needs, so each run's was
  written by hand from the routed tile.
