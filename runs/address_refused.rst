Answer to an address frame that finds no room
=============================================

Release 1.5 repairs one defect of release 1.4. In CLOSED, a good address frame from the phy that
the receive rate match dropped for want of room got no answer at all. The partner's own open ends
only with OPEN_ACCEPT or OPEN_REJECT, or when it yields to an inbound address frame, so the
partner waited for good unless the crossbar happened to announce an inbound connection to the
tile. The repair is one commit on the connection unit (1e4ec5b), the tile bench has a case that
fails without it (ee0b407), and revision A of both grades was laid out again from synthesis.

Cause and repair
----------------

An address frame needs no credit. A closed rate-matched connection's frames that still wait for a
slow crossbar can fill the receive store, and the rate match then drops a new address frame. The
connection unit acts on an address frame's end three cycles after it leaves the CRC stage, once
the rate match would have reported the drop. On a drop it cleared the end's goodness
(``address_dropped``, ``drop_now``), and mode ADDRESS_FORWARD then pushed neither a request nor a
primitive. The interface note's state table of release 1.4 had a row for the case that said the
same ("No request, no change").

The unit now pushes OPEN_REJECT (reason 0) at that end when the forwarded frame was good, the
rate match dropped it, the state is still CLOSED and no INBOUND has already carried its OPEN
(``address_refused`` in ``rtl/conn_unit.sv``). The frame stays off ``xb_rx``, STATUS.overrun is
set as before, no request is sent and the state holds, so the partner can open again later. No
descriptor or row is held back from the partner's credit, so the bursts that the credits allow
(16 short frames, three of maximum size) are unchanged. The interface note's row and the plan's
section Rate match and SRAM use state the repaired rule.

The gating test's reference, the repaired 280e55d text of the connection unit, carries the same
lines (``tests/cases/gating/conn_unit_repairs.patch``), so that the two units still differ by the
clock gates alone. ``make conn-gating-test`` compared 19,200 cycles with no mismatch, and ``make
conn-gating-equiv`` proved the gated unit of both revisions equal to that text (exit 0). The
revision-B RTL patches and the grade's patch apply to the repaired text with fuzz 0.

The bench case
--------------

The protocol run of the tile bench gained ``protocol_full_store_address``. The tile opens a 6G
connection (ACCEPT response, rate 2). The bench's crossbar takes nothing on ``xb_rx`` for the
partner's first five data frames, then one beat in four. The partner sends 20 data frames on its
credit (L = 98, 7, 208, 216, 200, 25, 56, 6, 85, 15, 10, 1, 11, 52, 5, 77, 5, 208, 4, 128), then
CLOSE and, in the next packet slot, a good address frame of L = 11. The frame must never leave
``xb_rx``, no OPEN request may follow, OPEN_REJECT (reason 0) must reach ``phy_tx`` within 200
cycles of the frame's end with no other primitive, CONN_STATE must read CLOSED and STATUS must hold
overrun. The case fails if overrun is clear, since then the drop was not reached. Once ``xb_rx``
has drained, the partner's next address frame must leave ``xb_rx`` with its OPEN request, and that
connection is accepted and closed. On the unrepaired RTL the case fails::

   BENCH FAIL protocol: full receive store: the address frame of L = 11 was dropped (STATUS 0000000c) and no OPEN_REJECT reached phy_tx in the 200 cycles after its end (cycle 16470, 16471000)

On the repaired RTL the OPEN_REJECT reached ``phy_tx`` about 14 cycles after the frame's end, and
every run of the tile bench passed in the simulator, as did the protocol run of the revision-B
source trees of both grades, which failed with the same line before the repair.

Layout
------

The repair changes the connection unit alone. Revision A of both grades was synthesized, placed
and routed again, on the working build of 9721674's code, and revision B is the same two
metal-only changes on the new layouts. With the flow unchanged, the 1.0 GHz tile's region 1_0
lost its spare flop out of the region, the grade's defect of release 1.4. A CI dry run of bd82082
failed the own spare check on it::

   region 1_0: cells 104.3 um2, spares 2.62 um2 (2.52%), 0 spare flops on a chain and the ungated clock, SHORT
   FAIL spare_regions_short: regions short of spare area or flops: 1_0

The 1.0 GHz tile now takes the grade's settings (f4e7b06): each region's spares start 7 um inside
it, and the stages after detailed placement hold them. Region 1_0 then holds one spare flop and
2.91% spare area, the least region 2.44% and the least region that revision B draws on 3.08%.
The flow's final reports, the 1.5 columns with these settings:

======================================  ==================  ==================  ==================  ==================
1.0 GHz grade, SS unless marked, ps     ``tile`` 1.4        ``tile`` 1.5        ``cluster`` 1.4     ``cluster`` 1.5
======================================  ==================  ==================  ==================  ==================
Setup WNS, SS and FF                    57.5, 203.6         33.3, 208.0         47.7, 260.7         42.8, 248.2
Hold WNS, SS and FF                     14.8, 8.1           9.7, 8.3            39.9, 10.1          24.1, 10.0
Credit loop                             214.2               246.2
Mean clock arrival                      212.7               215.6               360.7               387.9
Tile clock pins in the cluster                                                  159.8 to 170.7      166.5 to 173.6
Hold buffers (``make grade-cells``)     475                 408                 1,421               509
DRC markers after routing               0                   0                   0                   0
Design area, um2                        6,596               6,565               79,845              79,767
Synthesized cells (registers)           18,802 (5,167)      18,864 (5,167)      7,421               7,421
======================================  ==================  ==================  ==================  ==================

With the flow unchanged the same tile had given +62.0 ps setup, 240.2 ps of credit loop, a mean
arrival of 213.0 ps and 556 hold buffers, and its cluster +41.8 ps, a mean arrival of 378.6 ps
and 1,035 hold buffers. The tile's worst setup path now runs from ``u_pack.out_dwords[0]`` to
``u_tx_crc/crc_state[10]`` (33.3 ps). We did not trace why the held spares cost that path 29 ps.

======================================  ==================  ==================
1.1 GHz grade, SS unless marked, ps     ``tile_1100`` 1.5   ``cluster_1100`` 1.5
======================================  ==================  ==================
Setup WNS, SS and FF                    13.0, 106.9         25.3, 188.3
Hold WNS, SS and FF                     8.5, 8.1            25.9, 10.3
Credit loop                             192.1
Mean clock arrival                      203.9               341.7
Tile clock pins in the cluster                              154.2 to 165.1
Hold buffers (``make grade-cells``)     728                 402
DRC markers after routing               0                   0
Design area, um2                        6,611               79,741
Synthesized cells (registers)           18,958 (5,167)      7,574
======================================  ==================  ==================

The 1.4 columns are the record Connection and link-loss repairs of the tile, whose 1.0 GHz
layouts the clean-checkout run of ec6d162 rebuilt byte for byte, with hold buffers counted by
``make grade-cells`` in that run. The grade's release 1.4 layouts of that run had 674 hold
buffers in the tile and 587 in the cluster, whose mean clock arrival was 378.4 ps. The grade
tile's worst setup path in the flow runs from ``xb_tx_valid`` to the enable of a split clock gate
of the transmit rate match (``u_rm_tx.u_s0_gate.u_icg_split2``), the input budget's class. The
grade cluster's routed-cluster ECO left setup at its floor of 25 ps, as in release 1.4.

Revision B
----------

Every frozen start was checked against its new digest (``signoff/released_masks.txt``) before
any ECO or cluster import ran on it. On the 1.0 GHz tile the idle-close script stopped at first
with ``no net _767208159869_``. That net tells an access address other than STATUS, and the new
synthesis names the same function ``_275214505429_``. We evaluated each net's function over the
eight ``u_regs.access_address`` registers from the cells' Liberty functions in both synthesized
netlists, with a short Python script that is not kept in the project. Only
``_275214505429_`` matched the grade's ``_767208159869_``, and ``_348254764433_`` matched its
complement. The script now takes ``_275214505429_`` where the old name is missing (bd82082),
holds it to the same fan-in as before, and the equivalence checks of revision B decide its
polarity. The grade's tile keeps the old name, and its ECO wires the same spares as before. Every
ECO reported no cell added, removed, resized or moved. The credit loop in the flow's final
reports is 243.0 ps in ``tile_b`` (246.2 ps in ``tile_b_status``) and 164.5 ps in ``tile_1100_b``
(192.1 ps in ``tile_1100_b_status``).

Sign-off
--------

We ran ``make signoff SIGNOFF_JOBS=2 SIGNOFF_FLAGS="-j 7 --record"`` on the working build of
f4e7b06 from 18:29, with every layout of that code already built, so that its hand-off step
rebuilt nothing. Every layout is new, so each run recorded its figures in ``runs/signoff.csv``
and its record check stood aside. At 20:52 we stopped the make process, with the runs of
``cluster_1100`` and ``cluster_1100_b_status`` going on, and started the last run,
``cluster_1100_b``, by the same command beside them. The own checks of ``make signoff`` ran
beside the last runs with the commit set to f4e7b06 (``CHECKS_COMMIT``), by the same make targets,
with ``grade-checks`` after ``cluster_1100``. No run is from a clean checkout.
The verdicts::

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_b_status: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1100_b_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_1100_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_1100_b_status: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_1100_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The 1.0 GHz tile gave +52.0 ps setup (``u_pack.out_dwords[0]`` to ``u_tx_crc/crc_state[10]``),
+8.2 ps hold, 15.93 mW at the workload, 0.32% drop, a mean clock arrival of 215.3 ps at SS, 30 of
30 and 20 of 20 mutants, and 98.5% of lines and 97.1% of branches covered. The cluster gave
+43.3 ps, +10.9 ps, 133.1 mW and 0.21%, with mutants 12, 15, 29 and 90 surviving as before. The
grade's tile gave +11.0 ps (``xb_tx_valid`` to the enable of ``u_rm_tx.u_s0_gate.u_icg_split2``),
+7.6 ps and 17.69 mW, and its cluster +28.8 ps (``xb_cfg_in_valid`` to
``u_cfg_decoder.packet[43]``), +7.8 ps, 147.6 mW and 0.24%. The B steppings give the figures of
their revision A within 0.1 ps. Among the own checks, flat timing gave +33.3 ps setup and +6.4 ps
hold at 1.0 GHz (+6.3 ps at the B steppings) and +25.3 ps and +9.4 ps at the grade (+25.4 and
+26.2 ps setup at its B steppings), the port registers within 19.8 and 13.0 ps of their mean
(28.1 and 20.3 ps at the grade), spares at least 2.44% at 1.0 GHz and 2.26% at the grade, and the
grade's credit loop 164.5 ps through change 1's AND and 192.1 ps in the fallback. Every own check
passed (83 verdicts, none failed).

A first run of the same command on the build of bd82082 gave SIGNOFF PASS on the six tiles
before we stopped it for the spare miss. A CI dry run of f4e7b06 in a fresh clone passed the 36
steps that it reached before we stopped it to free the cores for the sign-off runs. Its other 13
steps did not run there. CI passed all 49 steps on af39e50 (764 s), which carries the same code,
and a dry run in a fresh clone with an empty HOME passed all 49 on c10b8ab, whose only change
since af39e50 is to the interface note.

Not run or not checked
----------------------

- The OPEN_REJECT is pushed into the primitive queue once. A push that finds the queue full is
  lost, as every primitive push is, and the partner then gets no answer. In CLOSED the queue holds
  few primitives, but no case fills it at the moment of such a drop.
- An INBOUND acted on in the cycle of the refusal sends the OPEN_REJECT and then the inbound
  address frame to the phy. That follows the open-collision rule of the state table, but no case
  covers it.
- The net match of the idle-close script's new name was computed once outside the project. The
  script itself checks only the net's fan-in.
- Why the new 1.0 GHz cluster needs 509 hold buffers against 1,421 in release 1.4 was not traced.
  The tile's mean clock arrival moved by 2.9 ps and the cluster's by 27.2 ps.
