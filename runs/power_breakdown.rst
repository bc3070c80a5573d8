Power, cells and clock arrival of the release 1.0 tile
======================================================

This record takes apart the tile of release 1.0, as built by the clean-checkout run of eb3d99e,
before any change for power or area. Nothing was rebuilt. We read the sign-off outputs and the
stage databases of that run in scratch sessions, which are not kept.

- Power: OpenSTA (in openroad) on the sign-off layout of the tile, with the TT SPEF of sign-off and
  the TT Liberty that the sign-off power step reads. The activity is the sign-off's own. It was
  counted pin by pin in a Verilator simulation of a flattened netlist of the final layout
  running the workload test (2,471 cycles at 1 ns, no cell delays, so glitches are left out)
  and set on every pin with ``set_power_pin_activity``. Our first pass gives every instance's
  power exactly as the sign-off table does (11.016 mW before the 3 mW added for each SRAM).
- Register clock pins: a second pass sets every register pin other than CLK to zero activity,
  keeping its duty, so that each register is left with the internal power of its clock pin.
- Clock paths: each register's CLK net traced back to the ``clk`` port in the layout database.
- Clock arrival: OpenSTA with the SS Liberty of both Vt (the flow's slow library list) and the
  SRAM's Liberty, the SS SPEF of sign-off, and the functional SDC sourced through the sign-off command's SDC
  procedures, as its own scripts do. Their mean arrival comes out at 210.27 ps, as in sign-off.
- Cell counts: instance names and masters of every stage database, read with the router, since
  openroad does not read its databases, and of the final DEF.

Power at the workload
---------------------

Figures in mW, TT, at the workload, the clean-checkout run of eb3d99e. Each row includes its own
leakage.

==========================================  =======  ======  ==========================
Part                                        mW       Share   Cells
==========================================  =======  ======  ==========================
Clock tree buffers, above the gates         0.903    5.3%    103
Clock tree buffers, below the gates         0.710    4.2%    253
Clock gates                                 0.043    0.3%    61 ``ICGx1``
Register clock pins (internal power)        2.952    17.3%   5,162 flops
Registers, the rest (data and output)       1.738    10.2%
Combinational logic and all other cells     4.413    25.9%   17,169
SRAMs, Liberty (leakage only)               0.258    1.5%    2
SRAMs, 3 mW each added by sign-off          6.000    35.3%
Total                                       17.016   100%
Of which leakage                            0.267            0.258 of it in the SRAMs
==========================================  =======  ======  ==========================

The clock network, counted with the register clock pins, takes 4.61 mW, 27% of the tile and 42%
of what is left without the SRAMs. The register clock pins alone outweigh the whole tree. The SRAM
Liberty has no internal power tables, so the SRAM figure is the flat estimate and nothing else.
The sign-off groups are the same sums: clock 1.655 (tree and gates), sequential 4.690,
combinational 4.413, macros 6.258.

Gating
------

The 61 gates feed 3,894 of the 5,162 registers (75.4%) and both SRAMs. Activity is in
transitions per cycle, where the free-running clock has 2.

=========================  =========  ==================  ===============  ==============
Registers                  Count      Mean CLK activity   Clock-pin mW     Register mW
=========================  =========  ==================  ===============  ==============
Behind a gate              3,894      0.662               1.435            3.004
Not behind a gate          1,268      2.000               1.518            1.686
=========================  =========  ==================  ===============  ==============

The workload runs every connection without rate matching, so 43 gates never open in it: the 32
descriptor gates, both SRAM gates, the three receive buffer gates, the four prefetch gates and
the receive store and transmit input gates. They hold 1,570 registers whose power here is near
zero. The other gates open on 20 to 74% of cycles, except ``u_regs.u_bank_gate`` (2.7%) and
``u_tx_scramble/u_skid_gate`` (0.5%).

Gate loads: 8 gates drive 140 registers, 8 drive 133, 4 drive 130, 6 drive 128,
``u_regs.u_bank_gate`` 70, and each descriptor gate 11 through a ``BUFx12f`` of its own, which
is a full tree level for 11 flops.

Registers without a gate
------------------------

Of the 1,268 ungated registers, 932 have an enable in synthesis (``$_SDFFE_``). 797 of those
are in groups whose D inputs toggle less than once in a hundred cycles on average, and they spend
0.97 mW, almost all of it at the clock pin. The 25 ungated groups with the most power follow
(power in uW, D activity in transitions per cycle, groups over all indices).

==============================  =====  ======  =====  =========  =====
Group                           Count  Enable  uW     Clock pin  D
==============================  =====  ======  =====  =========  =====
``u_conn.queue_addr``           256    yes     310.6  310.6      0.000
``u_conn.xb_con_req_addr``      64     yes     80.3   80.1       0.000
``u_conn.open_addr``            64     yes     77.7   77.7       0.000
``u_conn.queue_awt``            64     yes     77.6   77.6       0.000
``u_rx_crc/crc_state``          32     yes     74.1   36.1       0.365
``u_tx_crc/crc_state``          32     yes     63.8   35.8       0.336
``u_regs.response_data``        32     yes     38.9   38.9       0.001
``u_conn.prim_queue_code``      32     yes     38.9   38.8       0.000
``u_rx_descramble/lfsr``        16     yes     38.0   17.8       0.360
``u_tx_scramble/lfsr``          16     yes     36.6   17.9       0.333
``u_rx_crc/crc_received``       32     yes     36.1   35.7       0.006
``u_conn.xb_con_req_awt``       16     yes     20.1   20.0       0.000
``u_conn.open_awt``             16     yes     19.4   19.4       0.000
``u_conn.idle_threshold``       16     no      19.4   19.4       0.000
``u_conn.idle_count``           16     yes     19.4   19.4       0.000
``u_regs.access_wdata``         16     yes     19.3   19.2       0.001
``u_regs.in_data``              8      no      18.5   8.8        0.497
``u_regs.cfg_req_out_data``     8      no      17.7   9.1        0.499
``u_rx_split.grant_rows``       9      no      16.7   10.2       0.377
``u_rx_split.prim_code``        8      no      14.3   8.9        0.355
``u_conn.pass_rows_stage1``     7      no      12.6   7.7        0.367
``u_rx_split.credit_use_rows``  7      no      12.6   7.7        0.369
``u_conn.pass_rows_stage2``     7      no      12.6   7.7        0.367
``u_conn.tx_row_credits``       10     no      11.9   11.6       0.012
``u_conn.pipe_rows``            9      no      11.0   10.9       0.005
==============================  =====  ======  =====  =========  =====

The connection unit's request queue, open-connection and request registers (``queue_addr``,
``queue_awt``, ``prim_queue_code``, ``open_addr``, ``open_awt``, ``xb_con_req_addr``,
``xb_con_req_awt``) hold 512 flops and 0.62 mW with an enable that synthesis folded into the D
multiplexer. They load once per connection, so a gate on each would save nearly all of it.
``u_regs.response_data`` and ``access_wdata`` are alike. The CRC and scrambler state registers load
on most cycles and gain little from a gate.

Cells from synthesis to the final layout
----------------------------------------

Classes follow the instance names that the flow scripts and the router give: ``clkbuf_*`` (tree),
``hold*``, ``rebuffer*`` (buffers of timing-driven global placement and of setup repair),
``remap*`` (logic cones that setup repair rebuilt), ``load_slew*`` (slew repair), ``input*`` and
``output*`` (port buffers), ``spare_*``. Taps, fill and the SRAMs are left out of the totals.
The scan swap replaces each flop in place, so it adds no cell, and stitching removes the one tie
cell that held ``scan_out`` low. The kit has no antenna diode, and none was inserted.

=====================================  ======  ======  ======  ======  ======  ======  ======  ======
Tile, run of eb3d99e                   synth   05      06      08      09      10      11      final
=====================================  ======  ======  ======  ======  ======  ======  ======  ======
Synthesized logic (5,145 flops)        18,624  18,490  18,490  18,366  18,278  18,278  18,278  18,278
Clock gates                            61      61      61      61      61      61      61      61
Tie cells                              1       1       1       0       0       0       0       0
Placement and setup buffers            0       726     726     735     776     780     780     780
Rebuilt logic of setup repair          0       0       0       157     273     273     273     273
Slew repair                            0       0       0       4       3       3       3       3
Port buffers                           0       0       0       623     623     623     623     623
Spares (14 ties, 17 flops)             0       0       1,011   1,011   1,011   1,011   1,011   1,011
Clock tree                             0       0       0       0       356     356     356     356
Hold repair                            0       0       0       0       816     1,363   1,363   1,363
Total                                  18,686  19,278  20,289  20,957  22,197  22,748  22,748  22,748
=====================================  ======  ======  ======  ======  ======  ======  ======  ======

Columns 05 to 11 are ``05_gplace``, ``06_spares``, ``08_place``, ``09_cts``, ``10_groute`` and
``11_droute``. ``07_stitch`` equals ``06_spares`` less the tie cell, and ``11_eco`` equals
``11_droute``, because the routed tile met setup and hold and the ECO stage changed nothing. Setup
repair and timing-driven placement removed 346 synthesized cells along the way. The tile grows by
4,062 cells, and hold buffers (1,363) and spares (1,011) are over half of that.

The center column and channels of the cluster, tiles left out:

=====================================  ======  ======  ======  ======  ======  ======
Cluster, run of eb3d99e                synth   05      08      09      10      final
=====================================  ======  ======  ======  ======  ======  ======
Synthesized logic (2,125 flops)        7,420   7,415   7,415   7,415   7,415   7,415
Tie cells                              1       1       24      24      24      24
Buffers behind tie cells               0       0       20      20      20      20
Placement and setup buffers            0       761     761     735     735     735
Slew repair                            0       0       24      13      571     571
Port buffers                           0       4,676   4,678   4,678   4,678   4,678
Clock tree                             0       0       0       188     188     188
Hold repair                            0       0       0       713     851     851
Total                                  7,421   12,853  12,922  13,786  14,482  14,482
=====================================  ======  ======  ======  ======  ======  ======

The two scan-input port buffers join at ``07_stitch``. The center column has no clock gate and
no spare. Port buffers make up two thirds of its 7,061 added cells.

Clock arrival at SS
-------------------

Every register sits six stages below the ``clk`` port, five buffers and a gate or six buffers.
The gates stand at stage 3, counted from the root at 0, and the descriptor gates at stage 4.
The tree builder counted 315 leaf buffers for 5,164 sinks, so a leaf drives 16 registers on
average against the cluster size of 24. Late arrivals at SS (5% derate) run from 220.8 to
237.7 ps, and the sign-off mean, midway between early and late, is 210.3 ps. Mean delay per stage
over all sinks, late:

=====  =================================  ==========  ===========  ================================
Stage  Cells (gated sinks)                Wire in ps  Cell in ps   Cells (ungated sinks)
=====  =================================  ==========  ===========  ================================
0      ``BUFx12f`` root, one load         6.4         21.8         the same
1      ``BUFx12f``, 6 loads               14.6        34.4         the same
2      ``BUFx12f``                        11.9        34.6         ``BUFx12f`` (10.4, 34.8)
3      ``ICGx1``                          2.6         38.6         ``BUFx4f``, ``BUFx8``, fanout 2 (32.9)
4      ``BUFx12f`` after the gate         0.3         31.3         ``BUFx6f`` (32.0)
5      leaf ``BUFx6f``                    2.1         30.9         leaf ``BUFx6f`` (32.4)
=====  =================================  ==========  ===========  ================================

A typical ungated sink, ``u_rx_crc/crc_received[30]``, is reached at 226.6 ps late, a typical
gated one, ``u_rm_tx.g_buffer[1].entry_q[128]``, at 230.4 ps, and the latest,
``u_rm_tx.g_buffer[1].entry_q[139]``, at 237.7 ps (its leaf is a ``BUFx8`` driving 17 pins in
37.2 ps). The two SRAM clock pins are reached at 238.6 and 233.4 ps. Cells take 188 ps of a
typical 227 ps, and wire only 39 ps, 15 of it on the trunk from the north-edge pin to the first
branch. A clock-tree estimate on M5 (``CLOCK_LAYER``) therefore moves little. The length comes
from the number of stages at about 33 ps each at SS:

- The gates stand at stage 3 and an ``ICGx1`` can't drive its registers, so each gate gets a
  ``BUFx12f`` and leaves of its own, two stages after the gate. Stage 3 of the descriptor
  registers is a ``BUFx4f`` ahead of their gate.
- To balance that, every ungated branch gets a stage that only delays (fanout 2).
- The root drives one buffer through the trunk, which is a stage without branching.

Suggestions
-----------

- Gate the 512 connection-unit registers and the 48 of the two ``u_regs`` groups in RTL behind
  the existing ``clk_gate`` wrapper. That takes about 0.68 mW of clock-pin power, and some of the
  tree buffers that now feed them at full rate. The enables need the reset and every hardware
  update, as the plan requires of every gate (Clocks, resets and modes).
- Merge the 32 descriptor gates of each direction into fewer gates or drive each group from a
  stronger gate straight to the leaves. That removes 32 ``BUFx12f`` and a stage behind them.
- Build the tree with the gates one stage from the root: a stronger ICG, or the gate at the first
  branch, lets the gated and the ungated branches both drop to five stages, for about 33 ps less
  arrival. The ungated padding stage then goes too.
- A larger cluster size (24 to 32) and diameter would cut the 315 leaves and their switching
  power. The leaves now drive 11 to 12 fF in about 31 ps, so they have room.
- Place the root buffer at the first branch and let the port drive the trunk, or size the trunk
  wire, which saves the one-load stage (about 22 ps).
- Every change to the tree must keep the tile's mean and latest arrival at SS no later than
  these, because the cluster tree is balanced to them.

Not done
--------

- The activity of the enables behind ungated registers was not found. Synthesis folded them into
  the D-input logic, and their nets carry no name that survives. The D activity is given instead.
- The workload never uses rate matching, so the gates of the SRAMs, descriptors, receive buffers
  and prefetch never open. No power was measured with rate-matched traffic.
- The SRAM dynamic power rests only on the sign-off estimate of 3 mW each, so every SRAM figure is
  an estimate.
- No change was tried. The savings above are estimates from the clock-pin power of the groups.
