SRAM clock pins during clock tree synthesis
===========================================

Both runs started from the same placed tile (flow at c066cc1's parent, 20,746 instances) and
differed only in the SRAM clock pins. In the first, the pins were taken off their nets before the
tree was built and joined again after, which is the usual cure for a tree builder that puts
macros on a tree of their own. In the second they stayed on.

Each SRAM is clocked through a clock gate of its own (``u_sram.u_gate.u_icg``), whose output
drives nothing but the SRAM. With the pin taken off, the tree builder saw that gate as an
ordinary leaf at the bottom of the register tree. After the pin was joined again, the gate's
single drive strength faced the SRAM's clock pin and about 20 um of wire::

    1   26.2  398.3  197.0  436.0 ^ u_rm_rx.u_sram.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
              299.0    6.7  442.6 ^ u_rm_rx.u_sram.u_ram/clk (fakeram_256x128)

The SRAMs were clocked about 220 ps after the registers, and hold repair padded every data and
address input with eight or nine buffers to meet the SRAM's 50 ps hold.

With the pins left on, the tree builder balanced the gate like the other gated branches and put
a BUFx12f after it. The SRAM clocks arrived at 230 and 243 ps, against register latencies of 219
to 232 ps at the slow corner. We keep the pins on the tree.

============================  ==============  ============
Slow corner, after 09_cts     Pins taken off  Pins kept on
============================  ==============  ============
SRAM clock arrival (ps)       442, 436        230, 243
Hold buffers added            2,546           743
Design area (um2)             6,466           6,288
Setup WNS (ps)                -9.1            -29.0
============================  ==============  ============

The setup figures differ mostly by the repair's own spread, since both runs miss on the same
reset paths into clock gate enables. The second run was carried on to a routed tile and is
recorded in `tile_first_route <tile_first_route.rst>`_.
