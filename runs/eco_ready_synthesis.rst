ECO-ready synthesis of revision A
=================================

The sign-off command's equivalence check had left the next states of the 32 bits of
``u_tx_crc.crc_state`` undecided in both revision-B tiles, after three attempts on revision B's
side (plain resynthesis, resynthesis built like revision A's recorded choices, and more
patience; run record Revision B ECOs). Revision A was synthesized flat, but for ``credit_check``, so
any edit of the text let synthesis rebuild logic that the edit did not touch: here the transmit
CRC's XOR tree, in another shape than the one that the revision-A layout keeps. This record is
the fourth attempt, by another mechanism: revision A itself is synthesized so that a small edit
leaves the untouched units gate for gate as they were. Revision A's RTL stays at 280e55d; its
synthesis and layout were rebuilt.

What changed
------------

- The tile's synthesis keeps the ports of five units and builds each once
  (``KEEP_MODULES`` in ``flow/tile.mk``): the transmit and receive CRC (``tx_crc``, ``rx_crc``),
  the scrambler and descrambler (``tx_scramble``, ``rx_descramble``), and ``credit_check`` as
  before. Neither change touches the first four. The undecided points were the CRC's state, whose
  cone is the CRC unit and the packer's data into it; the scrambler and descrambler are the other
  XOR trees of the data paths.
- Made-up names follow what a net computes (content-based names), which leaves the cells as they
  are, and synthesis writes the port times of the kept units. Each revision-B resynthesis builds
  with those port times and with revision A's recorded operator choices.
- The write strobe of STATUS is a kept net (``u_regs.write_status``), and the idle-close script
  finds the other two decoded nets by their content-based names (``_767208159869_``, the address
  is not STATUS; ``_797961961824_``, a read access out of reset), with the same fan-in checks as
  before. The numbered names of one synthesis (``_05904_``, ``_05902_``, ``_06748_``) are gone.
- The rate match, the splitter and the packer were left flat, since no undecided point lay in
  them. Two synthesis trials, both before the write strobe became a kept net, compared the
  chosen set with one that kept those three as well (``rx_split``, ``rate_match``,
  ``tx_pack``): the larger set gave 19,123 cells against 18,607 and 5,216 registers against
  the RTL's 5,145, for the same estimate of the period (37 ps short, against 38). The credit loop runs through
  the packer and the connection unit, which stay flat beside the kept ``credit_check``, as in
  revision A before.

Judged before any whole run
---------------------------

The tile was rebuilt from the new synthesis (``make tile-views``), both ECO scripts applied
(``make tile-b-status-views tile-b-views``), and the equivalence check run alone:
``signoff run signoff/tile_b_status.toml --only equiv --out build/exp/eq/tile_b_status`` and the
same for ``tile_b``.

==================  ==============================================  ==========================
Configuration       Before (revision A of b634588)                  After (kept units)
==================  ==============================================  ==========================
``tile_b_status``   32 of 5,162 registers undecided                 PASS, 6 of 6 items, 36 s
``tile_b``          32 of 5,162 registers undecided                 PASS, 6 of 6 items, 39 s
==================  ==============================================  ==========================

The kept-module check (``signoff/checks/kept_modules.py``, run by ``make tile-b-status-checks``
and ``make tile-b-checks``) found every kept unit that no patch touches text-identical in
revision A's netlist and in each resynthesis: five of five for ``tile_b_status``, four of four
for ``tile_b``, whose patch changes ``credit_check``. Its self-test fails on a netlist whose kept
``tx_crc`` has another gate, and on a kept unit that a netlist lacks.

What it costs revision A
------------------------

Against the build of b634588. Synthesis figures are from the synthesis log, placed figures from
``reports/08_place_*`` and routed ones from ``reports/12_final_summary.txt`` of ``make
tile-views``; the sign-off figures are from ``signoff run signoff/tile.toml --record`` on the
working tree's build before the clean-checkout run.

==============================================  ===========  ===========
Figure                                          b634588      Kept units
==============================================  ===========  ===========
Synthesized cells (synthesis's count)           17,989       18,688
Synthesized cells (sign-off ``synth_cells``)    17,987       18,686
Cell area after synthesis (um2)                 5,695.7      5,727.9
Synthesis's estimate of the period              41 ps short  45 ps short
Placed worst setup slack (ideal clocks)         17.9 ps      20.4 ps
Placed worst CRC path                           17.9 ps      22.2 ps
Routed setup WNS, SS                            52.3 ps      57.3 ps
Routed hold WNS, SS / FF                        18.6 / 6.8   11.5 / 9.9
Credit loop, SS                                 229.0 ps     236.6 ps
Credit loop with both changes                   203.5 ps     203.9 ps
Sign-off setup / hold                           58.1 / 5.9   63.0 / 8.0
Tile outline (um2)                              9,676        9,764
==============================================  ===========  ===========

The placed CRC paths are now the receive CRC's and the transmit CRC's own state paths (the
descrambler's led before). The outline grew by the spare share as well (below). The first
layout of the kept units, with the old spare shares, came out at 45.2 ps routed setup and
180.2 ps on the credit loop; the layout with the new shares at 57.3 and 236.6 ps. The two differ
only in 0.3% of cell area for spares, so this spread is the placement's own from run to run,
and no target is near it.

Spares on the final layout
--------------------------

The spare check now reads the final layout, where clock-tree and repair buffers count as cell
area. On the first layout of the kept units, with the old shares (2.3%, 2.7% where revision B
draws), region 1_6 fell to 1.90% and failed. Clock tree and repair had grown a region's cell
area by up to 18.5% (region 1_5) from placement to the final layout. The shares are now 2.6%
and 3.1%, which allow 25% of growth. On the final layout the least region keeps 2.21% and the
least region that revision B draws on 2.99%, with two spare flops there
(``make tile-spare-area``).

The cluster
-----------

The cluster was rebuilt on the new tile, which is 0.49 um wider (cluster 478.44 x 195.75 um,
93,654 um2). Its hold repair added 851 buffers (713 after the tree, 138 on global routes),
against 469 on the build of b634588. Before repair after the tree, 772 ends missed the 10 ps
margin, worst -19.5 ps at ``u_cfg_decoder.packet[69]``, against 554 and -12.8 ps: the tree came
out 9 ps later on average (mean clock arrival 351.3 against 342.1 ps at SS), which moves the
column registers behind input ports further from the reference launch of their budgets. The
north channel stays at 11.8 um.
