Power, cells and clock arrival of the release 1.1 tile
======================================================

This record takes apart the tile of the release 1.1 candidate, as built by the clean-checkout run
of d682aed, in the same way as the record of release 1.0 (Power, cells and clock arrival of the
release 1.0 tile), and sets its figures beside those of the clean-checkout run of eb3d99e.
Nothing was rebuilt. We read the sign-off outputs, stage databases and final DEF of both runs in
scratch sessions, which are not kept, with the scripts of the release 1.0 record changed only in
their paths. Run on the outputs of eb3d99e, they gave that record's power, gating and clock
figures again. The cell counts of eb3d99e are taken from that record.
Release 1.1 is d273c07, whose clean-checkout run rebuilt the tile of d682aed byte for byte, so
every tile figure below is release 1.1's. Its cluster differs by the ECO stage on the routed
cluster (10 more hold buffers), and its figures are given where they differ.

- Power: OpenSTA (in openroad) on the sign-off layout of each tile, with the TT SPEF and TT
  Liberty that the sign-off power step reads. OpenSTA reads the sign-off's own activity file,
  which the sign-off command counts pin by pin in a Verilator simulation of a flattened netlist of
  that run's final layout running the workload test (2,471 cycles at 1 ns in both runs, no cell
  delays, so glitches are left out). The sign-off power check reads the same file. Our first pass
  gives every instance the power of the sign-off table of its run (15.993 mW for d682aed, 17.016 mW for eb3d99e, with 3 mW for each
  SRAM).
- Register clock pins: a second OpenSTA pass on the same activity sets every register pin other
  than CLK to zero activity, keeping its duty, so that each register keeps only the internal
  power of its clock pin.
- Gate openings: the transitions of each gate's GCLK pin and the duty of its ENA pin, read from
  the same activity file.
- Clock paths: each register's CLK net traced back to the ``clk`` port in the final netlist.
- Clock arrival: OpenSTA with the SS Liberty of both Vt and the SRAM, the SS SPEF of sign-off and
  the functional SDC, as in the release 1.0 record. It reads no activity. Its mean arrival is the
  sign-off figure of each run (204.71 ps for d682aed, 210.27 ps for eb3d99e).
- Cell counts: instance names and masters of every stage database, read with the router, and of
  the final DEF.
- Cluster power: the figures of each run's cluster sign-off report, as the sign-off power check
  wrote them. That check runs OpenSTA on the cluster layout with the activity of the cluster's
  own workload run in Verilator, and counts each tile at the total of its own tile run.

Power at the workload
---------------------

Figures in mW, TT, at the workload, from the clean-checkout runs of eb3d99e and d682aed. Each row
includes its own leakage, and the cells are those of d682aed with release 1.0's in parentheses.

==========================================  ===============  ===============  ========  =================
Part                                        eb3d99e          d682aed          Change    Cells (d682aed)
==========================================  ===============  ===============  ========  =================
Clock tree buffers, above the gates         0.903 (5.3%)     0.667 (4.2%)     -0.236    91 (103)
Clock tree buffers, below the gates         0.710 (4.2%)     0.691 (4.3%)     -0.019    260 (253)
Clock gates                                 0.043 (0.3%)     0.071 (0.4%)     +0.028    86 ``ICGx4`` (61 ``ICGx1``)
Register clock pins (internal power)        2.952 (17.3%)    2.109 (13.2%)    -0.843    5,162 flops
Registers, the rest (data and output)       1.738 (10.2%)    1.772 (11.1%)    +0.034
Combinational logic and all other cells     4.413 (25.9%)    4.424 (27.7%)    +0.011    16,180 (17,169)
SRAMs, Liberty (leakage only)               0.258 (1.5%)     0.258 (1.6%)     0         2
SRAMs, 3 mW each added by sign-off          6.000 (35.3%)    6.000 (37.5%)    0
Total                                       17.016           15.993           -1.023
Of which leakage                            0.267            0.266                      0.258 in the SRAMs
==========================================  ===============  ===============  ========  =================

The tile of d682aed takes 1.02 mW (6.0%) less
than release 1.0, and 0.16 mW less than the 16.15 mW that release 1.1 must reach. The register
clock pins give 0.84 mW of it and the tree above the gates 0.24 mW. The clock network, counted
with the register clock pins, now takes 3.54 mW, 22% of the tile and 36% of what is left without
the SRAMs (4.61 mW, 27% and 43% in release 1.0). The sign-off groups of d682aed are clock 1.429
(tree and gates), sequential 3.882, combinational 4.424 and macros 6.258.

Gating
------

The 86 gates of d682aed feed 4,612 of the 5,162 registers (89.3%) and both SRAMs. Of them, 61
come from the RTL as in release 1.0, three are the new RTL gates of ``conn_unit`` (queue, request
port and primitive queue), and 22 were inferred in synthesis. Activity is in transitions per
cycle, where the free-running clock has 2.

=========================  =============  =============  ==================  ===============  ==============
Registers                  Run            Count          Mean CLK activity   Clock-pin mW     Register mW
=========================  =============  =============  ==================  ===============  ==============
Behind a gate              eb3d99e        3,894 (75.4%)  0.662               1.435            3.004
Behind a gate              d682aed        4,612 (89.3%)  0.568               1.461            3.085
Not behind a gate          eb3d99e        1,268          2.000               1.518            1.686
Not behind a gate          d682aed        550            2.000               0.649            0.797
=========================  =============  =============  ==================  ===============  ==============

The workload still runs every connection without rate matching. In the run of d682aed, 45 gates
never open: the 43 of release 1.0 (descriptors, SRAMs, receive buffers, prefetch, receive store
and transmit input) and two inferred gates on the ``read_*`` flags of the two rate-match units.
They hold 1,580 registers and both SRAMs. The new ``conn_unit`` gates open on 0.5 to 0.7% of
cycles, and the inferred gates on 0.5 to 2.2%, with three exceptions: ``clockgate$_18``
(``u_rx_split.data_left``, 73%) and two gates whose enable never falls in the workload,
``clockgate$_4`` (8 packer output flags) and ``u_tx_crc/clockgate$_1`` (4 flops). The RTL gates
of release 1.0 open as they did.

Of the 550 ungated registers, 17 are spare flops. The largest groups are the CRC state and
scrambler registers (96 flops, 0.20 mW), which load on most cycles, and ``u_regs.response_data``
and ``access_wdata`` (48 flops, 0.06 mW). These two are kept out of the inferred gates, because
the idle-close change of revision B takes their nets as revision A built them.

Cells from synthesis to the final layout
----------------------------------------

Classes and columns are those of the release 1.0 record. Taps, fill and the SRAMs are left out.

=====================================  ======  ======  ======  ======  ======  ======  ======  ======
Tile, run of d682aed                   synth   05      06      08      09      10      11      final
=====================================  ======  ======  ======  ======  ======  ======  ======  ======
Synthesized logic (5,145 flops)        18,316  18,170  18,170  18,045  17,851  17,837  17,837  17,837
Clock gates                            86      86      86      86      86      86      86      86
Tie cells                              3       1       1       0       0       0       0       0
Placement and setup buffers            0       709     709     763     1,049   1,059   1,059   1,059
Rebuilt logic of setup repair          0       0       0       144     451     475     475     475
Slew repair                            0       0       0       4       3       3       3       3
Port buffers                           0       0       0       610     610     610     610     610
Spares (14 ties, 17 flops)             0       0       1,011   1,011   1,011   1,011   1,011   1,011
Clock tree                             0       0       0       0       351     351     351     351
Hold repair                            0       0       0       0       326     344     344     347
Total                                  18,405  18,966  19,977  20,663  21,738  21,776  21,776  21,779
=====================================  ======  ======  ======  ======  ======  ======  ======  ======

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

The gates are ``ICGx1`` in synthesis and ``ICGx4`` from ``05_gplace`` on. In the run of d682aed
the ECO stage (``11_eco``) added 3 hold buffers, which the final column holds. The final tile
has 969 cells fewer than release 1.0. Hold repair gives back 1,016 and the synthesized logic 441,
while setup repair adds 481 (279 buffers and 202 rebuilt cones). Setup repair and timing-driven
placement removed 479 synthesized cells along the way (346 in release 1.0).

The center column and channels of the cluster, tiles left out:

=====================================  ======  ======  ======  ======  ======  ======
Cluster, run of d682aed                synth   05      08      09      10      final
=====================================  ======  ======  ======  ======  ======  ======
Synthesized logic (2,125 flops)        7,420   7,415   7,415   7,415   7,415   7,415
Tie cells                              1       1       24      24      24      24
Buffers behind tie cells               0       0       20      20      20      20
Placement and setup buffers            0       752     752     717     738     738
Slew repair                            0       0       19      10      543     543
Port buffers                           0       4,676   4,678   4,678   4,678   4,678
Clock tree                             0       0       0       161     161     161
Hold repair                            0       0       0       472     526     526
Total                                  7,421   12,844  12,908  13,497  14,105  14,105
=====================================  ======  ======  ======  ======  ======  ======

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

The center column's synthesis is the same in both runs. Its hold buffers fall from 851 to 526,
against the target of at most 469, and its tree from 188 to 161 buffers. In the run of d273c07
the ECO stage on the routed cluster adds 10 hold buffers, for 536 and 14,115 cells in all.

Clock arrival at SS
-------------------

Late arrivals at SS (5% derate), in ps, in the clean-checkout runs of eb3d99e and d682aed. The
sign-off mean is midway between early and late.

==========================================  =================  =================
Figure                                      eb3d99e            d682aed
==========================================  =================  =================
Sign-off mean arrival                       210.3              204.7
Late arrival, mean over register clocks     229.5              222.7
Late arrival, earliest                      220.8              210.4
Late arrival, latest                        237.7              236.2
Gated registers, mean and latest            230.4, 237.7       223.4, 236.2
Ungated registers, mean and latest          226.8, 231.8       217.0, 226.5
SRAM clock pins (receive, transmit)         238.6, 233.4       221.5, 221.2
Tree buffers, of them leaf buffers          356, 315           351, 303
==========================================  =================  =================

Both the mean and the latest arrival are earlier than in release 1.0, the latest by only 1.5 ps.
The latest register is now ``u_conn.queue_awt[1][7]`` behind the new queue gate of ``conn_unit``,
whose leaf ``BUFx8`` drives 21 pins in 39.6 ps. The flow's own final summary gives 203.8 ps for
the mean.

Every register is still six stages below the ``clk`` port, except 128 at five (behind
``u_rx_split.u_data_gate``) and 60 at seven (behind four inferred gates). The gates of 3,726
registers stand at stage 3, as in release 1.0. An ``ICGx4`` drives the 352 descriptor registers
and 72 others directly from stage 5, and 274 registers have their gate at stage 4. Mean delay per
stage over all sinks, late, for the two largest groups:

=====  ==========================  ==========  ==========================  ==========  ==========================  ==========
Stage  eb3d99e, gated (3,542)      Wire, cell  d682aed, gated (3,726)      Wire, cell  d682aed, ungated (550)      Wire, cell
=====  ==========================  ==========  ==========================  ==========  ==========================  ==========
0      ``BUFx12f`` root            6.4, 21.8   ``BUFx12f`` root            6.9, 22.0   the same                    6.9, 22.0
1      ``BUFx12f``                 14.6, 34.4  ``BUFx12f``                 13.6, 32.3  the same                    13.6, 32.3
2      ``BUFx12f``                 11.9, 34.4  ``BUFx16f``, ``BUFx12f``    8.6, 36.3   ``BUFx16f``, ``BUFx12f``    7.6, 35.9
3      ``ICGx1``                   2.7, 38.8   ``ICGx4``                   4.9, 37.7   ``BUFx12f``, ``BUFx4f``     5.8, 30.6
4      ``BUFx12f`` after the gate  0.3, 30.4   ``BUFx12f`` after the gate  0.3, 25.3   ``BUFx4f``                  2.5, 28.4
5      leaf ``BUFx6f``             2.3, 31.4   leaf ``BUFx6f``             2.4, 31.7   leaf ``BUFx4f``             0.7, 30.0
=====  ==========================  ==========  ==========================  ==========  ==========================  ==========

At stage 3 an ``ICGx4`` still drives one ``BUFx12f`` ahead of the leaves, and the ungated
branches keep their delay stage. The gated branches arrive 7 ps earlier, mostly because that
buffer takes 25 ps behind an ``ICGx4`` against 30 ps behind an ``ICGx1``, and because the wires
into stages 1 and 2 are 4 ps shorter.

Cluster power at the workload
-----------------------------

Figures in mW, TT, from the power check of the cluster sign-off report of each clean-checkout
run. The workload is the cluster test (2,312 cycles of ``clk`` at 1 ns, 2,312.5 ns) in both runs.

============================================  ==========  ==========  ========
Figure                                        eb3d99e     d682aed     Change
============================================  ==========  ==========  ========
Total                                         141.882     133.516     -8.366
Eight tiles (macros), each at its tile run    136.125     127.944     -8.181
Center column and channels                    5.757       5.572       -0.185
Of these, clock                               1.555       1.435       -0.120
Of these, sequential                          2.563       2.563       0
Of these, combinational                       1.639       1.574       -0.064
Of these, leakage                             0.004       0.003
Of these, internal                            3.693       3.586       -0.107
Of these, switching                           2.060       1.983       -0.077
Energy of the workload, nJ                    328.1       308.8       -19.3
============================================  ==========  ==========  ========

The cluster of d273c07 gives 133.519 mW in all, 5.575 mW in the center column and channels
(combinational 1.577 mW), the rest as for d682aed.

The sign-off command counts each tile at the total of its own tile run (17.02 mW for eb3d99e,
15.99 mW for d682aed), so the tile share is eight times the tile figure above and not a figure
of the cluster's own activity. The center column and channels save 0.18 mW, 0.12 mW of it in the
clock group, whose tree has 161 buffers against 188, and 0.06 mW in combinational cells, with 353
fewer hold and slew buffers. The report of d682aed gives the cluster a worst hold slack of 4.6 ps
at FF (7.1 ps for eb3d99e), under the 5 ps that release 1.1 must keep. The ECO stage of d273c07
brings it to 5.9 ps.

Not done
--------

- The workload never uses rate matching, so 45 gates never open. No power was measured with
  rate-matched traffic.
- The SRAM dynamic power rests on the sign-off estimate of 3 mW each, so every SRAM figure is an
  estimate.
- The cluster's power was taken from its sign-off report only. It was not split by class.
- The activity of the enables behind the remaining ungated registers was not found, as in
  release 1.0.
