Repair price, the routed repair and the tile in the flow's folder
=================================================================

The RTL had moved on to f1c6081 with the receive rate-match change that followed it, and the
reset paths of `tile_reset_paths <tile_reset_paths.rst>`_ still missed. Repair stopped early on
them each time with the same message, that further steps gained less than they cost in area.
The tile's cells take 69% of the core and the SRAM column leaves room, so we gave the repairs a
higher price on period and let them close the ends within reach while the worst one stayed. This
is a hook of the router's own settings, in the tools folder, and every repair stage sources it.
Both runs below started from the same placed tile.

==========================================  ==============  ==============
Figure                                      Default price   Higher price
==========================================  ==============  ==============
Setup WNS at global route (ps)              -29.2           -38.3
Setup WNS after 11_eco (ps)                 -20.0           -17.3
Setup TNS after 11_eco (ps)                 -385            -85
Hold WNS, slow and fast corners (ps)        21.8 and 10.7   18.0 and 10.3
Credit loop setup slack (ps)                140.4           127.8
Design area (um2)                           6,495           6,510
==========================================  ==============  ==============

The repair on the routed tile had padded hold ends that already met, with 438 buffers in one
run. It now repairs hold only where hold misses, and added none here.

We also tried a shortcut for the reset on the routed tile. Each gate pin at the end of a failing
reset chain was moved to a pair of buffers fed from the port's own repeater. One round moved
three pins and read -18.8 ps after extraction, because the added load on the port's repeater
slowed every other reset path. Repeated rounds ran away (14, 117, then 1,049 pins), so the
script was dropped.

The same flow then ran in the flow's own folder with ``make tile-views``, and sign-off judged it::

    FAIL  slack        35 of 36 items passed, 120 s
          fail setup/func/SS: -0.014626 ns (at least 0), rst_n to u_tx_crc.u_data_gate.u_icg/ENA;
          8 of 10203 endpoints miss, by 0.06917 ns in all
    PASS  clocks       10 of 10 items passed, 399 s
    figures: period_ns=1 setup_slack_ns=-0.014626 hold_slack_ns=0.009508

Electrical passed too. All eight misses start at ``rst_n``. About 15 ps of the reset's 600 ps
budget, or a reset register inside the tile, would close them.

The layout checks passed on this build: placement, grid, macros, routing, lvs and drc (on 36 of
the die's 114 windows, with the kit's stock markers left out)::

    PASS  drc          3 of 3 items passed, 581 s
    figures: die_area_um2=9441.9 core_area_um2=9413.7 cell_area_um2=3651.5 wire_length_um=1.5659e+05

The final netlist was also proved equal to the synthesized one (equiv, with ``scan_en`` held at 0
and the scan outputs left out), and structure passed. Parasitics, corners, power and ir passed,
with 16.85 mW on the bench's workload and a static drop of 0.31% (2.2 mV) against the tile's 2%.
Both figures rest on the SRAM's typical model and its 3 mW, so they are estimates. The rtl,
gatesim and crossing checks were not run here.
