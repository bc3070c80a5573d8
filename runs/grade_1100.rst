1.1 GHz grade closure
=====================

The grade is the released design at 0.909 ns. We built it first with release 1.1's settings and
only the period moved (trial g1), read the worst paths by class, and then fixed each class at its
cause. Figures are the flow's own reports at the stage named, slow corner, in ps, unless a line
says sign-off. Trials t1 to t5 ran at 8 threads (t2 at 4) on the flow of cd1c313 with the
change of each row; 5849e04 and 8572b26 hold t5's changes, and the grade as released is t5.
Trials g2 to e8 ran in the same way on earlier states of the flow. Their builds are not kept, and
their figures are as their flow reports gave them. g1 was built again for this record on
cd1c313; the g1 of those trials read -49.8 ps after the tree, against -51.6 ps now.

First placement
---------------

Trial g1 is release 1.1's tile and cluster settings with ``CLK_PERIOD=909`` and nothing else
(tile budgets 440, 560 and 600 ps). Before placement repair the tile was 88.7 ps short (TNS
-773.8) and the cluster 33.2 ps over. After placement repair:

==============  =========  =====  ======  =====================================================
Level, unit     Endpoints  Slack  Levels  Worst path
==============  =========  =====  ======  =====================================================
tile u_rm_rx    26         -37.5  9       ``xb_rx_ready`` to ``u_rm_rx.buffer_count[1]``
tile u_conn     51         -1.6   11      ``xb_tx_valid`` to ``u_conn.tx_path_frames[5]``
tile top        7          -0.9   6       ``u_tx_scramble`` to ``scan_out[3]``
tile u_rm_tx    7          41.1   10      ``xb_tx_valid`` to ``u_rm_tx.g_tx_input.ready_q``
cluster         93         46.4   18      ``u_cfg_decoder.state[1]`` to ``u_cfg_decoder.crc[13]``
cluster         64         54.5   14      ``u_conn_arbiter.last[0]`` to ``stage1_key[17]``
==============  =========  =====  ======  =====================================================

Every tile path that fails starts at a crossbar handshake input. With ideal clocks the rate
match's clock gates still pass, and the report of their ends (``make tile_1100-port-ends
PORT_ENDS_STAGE=08_place``) names each gate's cell, all RVT ``ICGx4``::

  slack    start        end                                              cell               clock_ps
  80.4     xb_rx_ready  u_rm_rx.u_head_gate.u_icg/ENA                    ICGx4_ASAP7_75t_R  ideal
  82.9     xb_rx_ready  u_rm_rx.g_buffer[1].u_buffer_gate.u_icg/ENA      ICGx4_ASAP7_75t_R  ideal
  92.0     xb_rx_ready  u_rm_rx.g_rx_store.u_store_gate.u_icg/ENA        ICGx4_ASAP7_75t_R  ideal
  103.5    xb_tx_valid  u_rm_tx.u_s0_gate.u_icg/ENA                      ICGx4_ASAP7_75t_R  ideal
  108.0    xb_tx_valid  u_rm_tx.g_tx_input.u_skid_gate.u_icg/ENA         ICGx4_ASAP7_75t_R  ideal

Once the tree is built they are the class that fails. The same report after the tree
(``PORT_ENDS_STAGE=09_cts``) has the gates clocked at 161 to 165 ps, against 251 ps at the
registers of the same unit::

  -51.6    xb_rx_ready  u_rm_rx.buffer_count[1]$_SDFF_PP0_/D             SDFHx1_ASAP7_75t_R 251.2
  -50.8    xb_rx_ready  u_rm_rx.g_buffer[0].u_buffer_gate.u_icg/ENA      ICGx4_ASAP7_75t_R  160.9
  -39.6    xb_rx_ready  u_rm_rx.u_head_gate.u_icg/ENA                    ICGx4_ASAP7_75t_R  161.1
  -36.0    xb_rx_ready  u_rm_rx.g_rx_store.u_store_gate.u_icg/ENA        ICGx4_ASAP7_75t_R  164.8

The cluster starts above zero at placement, since its release 1.1 margins of 52.9 and 57.2 ps
were read after routing with the tree built. Its crossbar handshake pins (40.1 ps before repair)
are the tile's paths seen from outside.

Trials
------

=====  ==============================================================  ============  ===========  ======
Trial  Change from the trial before                                    Worst before  Worst after  Loop
=====  ==============================================================  ============  ===========  ======
g2     LVT gate cell, SLVT in repair, loop uncertainty 140 ps          -49.8 (CTS)   +6.4 (GRT)   180.9
g3     budgets 460/590/600                                             +6.4 (GRT)    -10.3 (GRT)  134.9
g4     loop uncertainty 160 ps, SLVT fill                              -10.3 (GRT)   -9.6         181.8
e1     tree built with its gate cloning option                         -9.6          no change
e2     useful skew of 60 ps in the tree builder                        -9.6          no change
g6     rate-match gates split at 36 registers before the tree          -9.6          +18.7        163.5
g7     phy budget 475 (resynthesis)                                    +18.7         -6.7         190.5
e6     gates split at 24 registers                                     -6.7          -9.7         -
e8     loop margin as a delay limit through the loop's cells           -9.7          -15.5        199.6
t1     RTL patch, transmit ready selected by ``in_take``               -15.5         -5.8         189.8
t2     t1 with the loop margin as uncertainty (4 threads)              -5.8          -7.9         142.5
t3     t1 with ready's two values kept as nets in synthesis            -5.8          +12.6        201.9
t4     budgets from the cluster: phy in 510, out 430, beats 645        +12.6         -4.1         165.9
t5     receive gate enables selected by ``xb_rx_ready``, kept nets     -4.1          +28.0        159.0
=====  ==============================================================  ============  ===========  ======

Worst is the final report's setup slack unless a stage is named (CTS, GRT for global route).
Loop is the credit loop's setup slack in the final report.

The gate class moved with each resynthesis, because the gates sit 55 to 90 ps before the
registers in the tree and the crossbar inputs count from the registers' mean. Splitting the
gates (g6, e6) clocked them 50 ps later and made them pass in most runs, but each resynthesis
moved the tile by 10 to 20 ps either way. In g6 and g7 the enable path was five LVT cells and an
``ICGx4`` of 48 to 50 ps setup, clocked at 115 to 137 ps.

Uncertainty on the loop's endpoint clock pins (g2 to e6) also fell on ``xb_tx_valid`` into
``g_tx_input.ready_q``, which repair then saw about 140 ps short and left. As a delay limit
through the loop's cells (e8) the margin still reached that path, since ``ready_q`` is in the
loop. The path itself was long: 13 SLVT cells and 250 ps from the port, because ready was
worked out from ``in_take`` through the skid and S0 next states and the level sum.

t1 to t5 are the fixes at the cause. The grade's RTL patch (``grade/ready_select/rtl.patch``)
works out the transmit ready for ``in_take`` at 1 and at 0, and each receive gate enable for
``xb_rx_ready`` high and low, from registers alone, so that the late input only selects. In t1,
synthesis merged the select back into the logic, and ``in_take`` still met five cells before
``ready_q``. With the values ahead of each select kept as nets (t3, t5), the path from
``xb_tx_valid`` is a port buffer, the AND of ``in_take`` and the select. The patch is proved
equal to release 1.1's text (run record Ready select of the grade's rate match).

In t5 the worst ends are the receive buffer gates at +28.0 ps, with the select as an ``AO22``
and the entry's pointer as the AND behind it::

  xb_rx_ready (in)                                  827.8   input delay 590 from 226.8
  input1072/Y (BUFx3_ASAP7_75t_SL)                  856.0
  _991330763621_/Y (INVx6_ASAP7_75t_SL)             866.7
  rebuffer269/Y (BUFx3_ASAP7_75t_SL)                889.7
  remap1844/Y (AO22x2_ASAP7_75t_SL)                 917.3
  remap2199/Y (AND2x6_ASAP7_75t_SL)                 945.2
  u_rm_rx.g_buffer[0].u_buffer_gate.u_icg/ENA       945.8   clocked at 143.2, setup 48.3
  slack                                              28.0

Port budgets
------------

t4 moved the tile's budgets to the routed cluster's needs (``make cluster_1100-port-delays``).
The cluster's hold buffers at its phy and beat inputs add up to 115 ps at SS on top of the port
buffer. On the cluster of t3 the worst needs were phy in 507.4, beats 642.9, handshakes 585.8,
phy out 425.6 and crossbar out 572.4 ps. On the cluster of t5 they were 449.1, 578.9, 536.3,
421.6 and 569.5 ps. The budgets take the larger of each, rounded up to 5 ps.

Cluster hold buffers
--------------------

The grade's cluster carries 1,280 hold buffers at the 10 ps margin (962 after the tree, 55 on
global routes, 263 in the ECO stage, from the repair logs of the clean-checkout run of 2f768b9),
against release 1.1's 536 in the same run. Each buffer in the final DEFs was traced along its
chain to the pins it feeds, with a scratch script that is not kept:

========================================  =============  =========
Chains end at                             Release 1.1    Grade
========================================  =============  =========
Tile ``phy_rx_*`` pins                    179            536
Tile ``xb_tx_*`` pins                     3              365
Cells of the cluster                      346            368
Other tile inputs                         8              11
========================================  =============  =========

A scratch session on each tile's final database, with its SPEF, timed the registers that the
tile's ``phy_rx`` and ``xb_tx`` inputs reach. At SS they are clocked at a mean of 230.1 and 225.2
ps in the grade, against 219.1 and 215.9 ps in release 1.1, while the tile's mean arrival moved
from 205.0 to 210.7 ps (flow reports). The cluster balances each tile by its mean, so these
registers sit later behind the cluster's reference and the inputs need more delay at FF. At SS
the buffers put up to 115 ps in front of a tile pin, which the grade's phy and beat budgets take
in. Why the tree clocks those registers later was not traced.

Revision-B trial
----------------

``make grade-revb-trial`` ran both revision-B scripts, unchanged, on the routed tile of t5 with
the grade's settings and constraints, change 2 first. Both ran to their end, rewired placed spares
only (119,808 cells in each database, none added, removed, resized or moved), and routed their
nets again. Excerpt of the trial's log::

  flow/eco_idle_close.tcl on build/tile_1100/11_eco.odb into build/tile_1100_b_status
  ran to its end
  ECO spare spare_flop_1_3_1 (SDFHx1_ASAP7_75t_R) at 35.10 88.56 um, 10.53 um from its nets
  ECO path through spare_flop_1_3_1/QN          slow setup   663.3 ps hold    67.0 ps
  ECO path through spare_flop_1_3_1/QN          fast setup   776.7 ps hold    23.5 ps
  credit loop setup slack 159.0 ps (slow)
  flow/eco_credit_reserve.tcl on build/tile_1100_b_status/11_eco.odb into build/tile_1100_b
  ran to its end
  ECO spare spare_AND2x2_1_3_1 (AND2x2_ASAP7_75t_R) at 32.35 88.02 um, 17.66 um from its nets
  ECO path through spare_AND2x2_1_3_1/Y         slow setup   139.5 ps hold   245.9 ps
  credit loop setup slack 139.5 ps (slow)

The loop keeps 159.0 ps in revision A of the grade and 139.5 ps after change 1, through the new
AND. The trial wrote no views and ran no sign-off: revision B of the grade is for a later release.

Not run or not judged here
--------------------------

- The trials before t1 had other flow scripts, and their figures cannot be rebuilt.
- t2 ran at 4 threads, so it is not comparable bit for bit with the others.
- The loop after change 1 is the trial's own timing, not a sign-off figure.
