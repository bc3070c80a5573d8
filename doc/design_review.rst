Design review
=============

The architecture was reviewed once before design work, by reviewers who had only the requirements
and the plan, and the kit's cell and macro files for arithmetic. Each hunted one kind of failure
across the whole design. The table keeps every fault that was shown with a failing case, the fix
that is now in the plan, and the test or run that covers it. Bench runs are named as in
``designs/tile.json`` and ``designs/cluster.json``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The crossbar port carried only ``sof``, ``eof`` and a dword count, so the transmit side knew
       a frame's length 65 cycles after its first beat. Every transmit frame had to be stored,
       giving a latency near 70 cycles and half line rate.
     - serious
     - The crossbar frame keeps the start dword in lane 0 of its ``sof`` beat, in the same lanes
       as the phy frame, so kind and length are known at the first beat.
     - Tile and cluster workload runs: ``tx_latency_cycles`` at most 8 (tile) and 10 (cluster),
       ``frame_cycles`` at most 66.
   * - 2
     - One cycle of ``xb_rx_ready`` low, or a credit packet inside a transmit frame, moved a
       full-rate connection into the single-port SRAM, which carries half a beat a cycle. The
       egress then ran at about 132 cycles a frame.
     - serious
     - Connections that are not rate-matched use a four-beat bypass FIFO. Transmit holds
       ``xb_tx_ready`` low rather than store. Receive spills to the SRAM only when the FIFO
       overflows, and grants no credit until the queue drains.
     - Tile stall run: ``xb_rx_ready`` stalls of 1 to 10 cycles in sustained traffic, data
       checked, ``frame_cycles`` back at 66 after the drain.
   * - 3
     - Per-frame credits each reserved 66 rows, so a rate-matched burst of short frames stopped
       after three whatever the descriptor depth.
     - serious
     - Credits come in two counts, frames and rows, in one extended binary primitive.
     - Tile rate-match run: ``burst_short_frames`` at least ``desc_depth``, ``burst_full_frames``
       at least 3.
   * - 4
     - Credit packets sent inside a frame made it 67 cycles at the phy egress and stalled the
       crossbar ingress mid-frame.
     - serious
     - The packer sends primitives and grants only between frames, batched, and holds
       ``xb_tx_ready`` low for that cycle. The receiver still accepts them inside a frame.
     - Tile workload run (two-way traffic, ``frame_cycles``); tile error run (a primitive inside
       a received frame).
   * - 5
     - Reservations for unused credits were never returned on close. After two or three short
       connections no room was left and every later device hung.
     - serious
     - On close or a broken connection both ends void outstanding credits and the receiver
       takes back the room it had granted.
     - Tile connection run: more than three connections opened and closed with credits unused,
       then a full-rate transfer.
   * - 6
     - A receive CRC error is known only at the last beat, after the destination tile has cut
       the frame through, so a good CRC was appended over bad data.
     - serious
     - ``xb_tx_err`` is valid with ``eof`` and makes ``tx_crc`` append the inverted CRC.
     - Tile error run: an error on ``xb_tx_err`` arrives as a CRC error at the phy.
   * - 7
     - A bypassed frame had nowhere to go when the egress paused mid-frame, and transmit had
       beats in flight between the north edge and the packer when ready fell.
     - serious
     - A frame may spill to the SRAM at any beat, held beats first. Transmit ready follows the
       FIFO's fill level with room for the beats in flight.
     - Tile stall run: stalls at every beat position, checked against the reference model.
   * - 8
     - Receive latency was 8 cycles, not 7, because a realignment stage waited for the second
       packet, and a primitive between the first two packets made it 9.
     - serious
     - Lanes are equal on both sides, so there is no realignment stage. The budget is 6 cycles
       on receive and 5 on transmit.
     - Tile workload and error runs: ``rx_latency_cycles``, including a frame with a primitive
       after its first packet.
   * - 9
     - Clock gates enabled only by the write strobe blocked the synchronous reset and
       event-set status bits.
     - serious
     - Every gate's enable includes the reset and each hardware update behind it.
     - Four-state reset run (no control output unknown after reset); tile configuration run
       (read in the first cycle after reset, status bits set by events).
   * - 10
     - The revision-B reserve rule compared only the count register, though a grant can arrive
       in the same cycle, and it adds gates to a loop with no slack to spare.
     - serious
     - The available count (count plus grant) is a named net at the kept boundary of
       ``credit_check``, and the loop keeps at least 100 ps of setup slack in revision A.
     - Credit-loop slack in the tile flow's final report (236.6 ps in revision A, 203.9 ps with
       both revision-B changes), and the sign-off runs of ``tile_b_status`` and ``tile_b``, whose
       equivalence checks prove the final netlists against the patched RTL's resynthesis.
   * - 11
     - Spares at exactly 2% per region fall below 2% once revision B uses some, and the
       region's only spare flop is gone.
     - serious
     - The credit-loop and ``tile_regs``/``conn_unit`` regions get about 2.5% and two spare
       flops each, judged on the final layout, for which placement allows 25% of growth.
     - The spare-area script on the final layout of revision A (``make tile-spare-area``), where
       clock-tree and repair buffers count, and on revision B (``make tile-b-status-checks
       tile-b-checks``), which counts only the spares that revision B left unwired.
   * - 12
     - Setting the outline from the first synthesis, before the scan swap, lands the tile near
       56% against 53%.
     - serious
     - The outline is computed from the area with scan flops.
     - The floorplan check in CI, which holds the placed tile to its utilization.
   * - 13
     - The 20 ps and 30 ps left for the cluster's port buffers were less than one ``BUFx4`` at
       SS (57 ps into 10 fF).
     - minor
     - Tile budgets of 440 ps for ``phy_*`` and 560 ps for ``xb_*``.
     - Flat timing across both levels at the slow corner.

The reviewers also recomputed and found sound: a full frame is 66 packets and 66 beats, three
full frames take 198 of 256 rows, the north edge's pins fit the tile's width on M5, the south
edge's 264 pins fit the logic band, the 180 um crossing takes about 100 ps, and the SRAM's
clock-to-output with its 10% derate fits the period.

Second review
-------------

A second reading of the plan against the requirements, after the first full pass, worked cases
at connection boundaries, in the framing and in the power check. Five held for the plan as
written. The first also held for the design, which was changed. The other four were already
settled in the interface note, and each now has a directed test.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A rate-matched connection holds three full frames in the receive SRAM when the phy closes
       and opens to another device. The CLOSE and the new OPEN requests overtook the frames, so
       the crossbar sent the old frames to the new device. On transmit, frames left in the SRAM
       at a close were dropped after a CLOSE response, reached the phy in the next connection,
       or blocked the next inbound address frame for ever.
     - serious
     - Requests wait until the frames received before them have left on ``xb_rx``. A CLOSE
       response waits until the transmit path has drained and is answered by a CLOSE request,
       so every connection ends with one CLOSE request from each tile. Frames taken before the
       response that starts the next connection are dropped at the transmit head. No grant goes
       out while a request waits. Crossbar rules for the same order are in the interface note.
     - Tile and cluster ``boundaries`` runs, connection model
   * - 15
     - The plan promised contiguous frames toward the phy. A frame cut through from a spilled
       receive path has gaps of about 100 cycles, and no data to fill them.
     - minor
     - The promise holds only while data is there. Cycles without valid may fall inside a
       frame, the receiver accepts them, and no primitive or grant is sent there.
     - Tile and cluster ``boundaries`` runs
   * - 16
     - A frame cut short at its source had no end, so the destination's packer waited for the
       rest of it and could send nothing else.
     - serious
     - A frame cut short by a link loss or a FIRST packet ends at once with ``err`` on its
       ``eof`` beat. The destination ends it there with the inverted CRC.
     - Tile error run, tile and cluster ``boundaries`` runs
   * - 17
     - A grant sent before the far end saw the tile's close arrived after it, counted in the
       next connection, and let the tile overrun the far receiver.
     - serious
     - Grants and frames from the phy outside OPEN are dropped without changing a count, and
       the in-order link brings them before the next connection's OPEN_ACCEPT or address frame.
     - Tile ``boundaries`` run, connection model
   * - 18
     - Row credits had no formula, so a frame whose CRC sits alone in its last packet was
       charged three rows at one end and returned as two at the other.
     - serious
     - rows(*L*) = ceil((*L* + 1) / 4) at both ends, with *L* the dwords after the start dword,
       CRC excluded.
     - Tile ``boundaries`` run (300 frames of *L* = 7)

The review's sixth case, that the cluster's IR-drop check carries no current for the tiles, did
not hold: the sign-off command adds each hardened block's power from that block's own run, which
for the tile includes 3 mW for each SRAM. The cluster's sign-off run on the RTL at 280e55d shows
136.2 mW of macro power, eight times the tile's 17.0 mW.

Revision B's sign-off runs
--------------------------

The sign-off runs of revision B found one more fault, in the flow rather than the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - Revision A was synthesized flat, but for ``credit_check``. Resynthesis of the patched
       RTL rebuilt the transmit CRC, which neither change touches, with its XOR tree in another
       shape than the revision-A layout keeps, and the sign-off command's equivalence check left
       the 32 next states of ``u_tx_crc.crc_state`` undecided in both revision-B tiles.
     - serious
     - The CRC, scrambler and descrambler keep their ports and are built once in revision A's
       synthesis, and each revision-B resynthesis takes revision A's port times and operator
       choices, so the untouched units come out gate for gate as before. The ECO scripts find
       their nets by kept or content-based names.
     - The kept-module check of ``make tile-b-status-checks`` and ``make tile-b-checks`` (every
       untouched kept unit text-identical); the equivalence check of the sign-off runs of
       ``tile_b_status`` and ``tile_b`` in the clean-checkout run.

Power and area recovery
-----------------------

The plan for release 1.1 was read once more, for power and area recovery, against the
requirements, release 1.0's figures and its run records, hunting faults against the budgets and
at mode changes (rows 20 to 24). The work on it found five more faults in the flow and the RTL
change (rows 25 to 29).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A spare bar of 2% in every region drops release 1.0's 2.5% and two spare flops where
       revision B draws. A flow trimmed to 2% leaves the ``tile_regs`` and ``conn_unit`` region
       near 2.2%, change 2 takes 0.4 points there, and no metal-only change can add a spare.
     - serious
     - Release 1.0's three spare bars stay on the final layout, and the flow's shares (2.6% and
       3.1%) stay as they were.
     - The spare-area script on revision A and on both revision-B tiles in the clean-checkout run
       of release 1.1.
   * - 21
     - A clock gate added in RTL whose enable misses one hardware update or the synchronous
       reset passes every check: equivalence compares the netlist with the changed RTL, the
       locked bench may not reach the case, and the reset check reads only control outputs.
     - serious
     - Each changed module is proved equal to its 280e55d text, with any later repair applied
       to that text as a patch, with every gate taken as its enable, in both revisions, and a
       directed test outside the locked files covers every load and the reset behind each new
       gate.
     - ``make conn-gating-equiv`` (both revisions, exit 0), ``make conn-gating-test`` and
       ``make conn-gating-selftest`` (five cases, each fails) in CI, and ``make tile-reset``.
   * - 22
     - A 25 ps floor on worst setup does not guard the credit loop. Change 1 costs the loop 33
       ps and can't resize cells, so a revision-A loop cut below 133 ps passes revision A and
       leaves ``tile_b`` under 100 ps.
     - serious
     - Revision A's loop keeps 190 ps and ``tile_b``'s 150 ps on the final layout. Repair and the
       tree builder see 170 ps more on the loop.
     - The flow's credit-loop report of ``tile`` and ``tile_b`` in the clean-checkout run of
       release 1.1.
   * - 23
     - New clock gates lengthen the tile's tree, to which the cluster's tree is balanced. 9 ps
       of later tree took the cluster's hold buffers from 469 to 851.
     - serious
     - The tile's mean and latest clock arrival at SS stay no later than release 1.0's. Gates are
       sized to drive their leaves, and inferred gates stay off registers behind a gate of the
       RTL.
     - The tile's clock-arrival figures of sign-off, and the cluster's hold repair logs with its
       mean arrival.
   * - 24
     - The hold-buffer target can be met by cutting the hold-repair margin. Sign-off hold stays a
       little positive, and no later metal-only change can add a buffer.
     - serious
     - Hold buffers are counted at release 1.0's 10 ps margin, and sign-off hold stays at 5 ps or
       more at both levels and flat.
     - Sign-off hold of ``tile`` and ``cluster``, and flat timing at FF.
   * - 25
     - Synthesis left the connection unit's request and primitive queues ungated (0.62 mW at
       their clock pins), because the kept net of the idle-close change lies in every enable.
     - moderate
     - The queues and the request port are gated in RTL.
     - The sign-off power check of ``tile``; the synthesis note of gated bits.
   * - 26
     - With a gate for each queue entry, each queue array was written under four clocks. The
       sign-off command's RTL reading turned it into a memory with four write clocks, which it
       could not map, and its ``rtl`` check ended in an error.
     - serious
     - One gate for each queue, so each array keeps one write clock.
     - The ``rtl`` check of the sign-off run of ``tile``.
   * - 27
     - Gating the write data and read response of ``tile_regs`` removed the inverted copy of
       ``access_wdata[6]`` that the idle-close ECO script takes, and the script stopped.
     - serious
     - These registers, and those behind the bank gate of ``tile_regs``, keep their
       multiplexers in synthesis.
     - The ECO stages of ``tile_b_status`` and ``tile_b``, and the equivalence check of their
       sign-off runs.
   * - 28
     - The scan chains, stitched by place alone, shifted between differently gated branches, and
       the skew between these branches took most of the tile's 1,363 hold buffers. Without a
       stop at the margin the ECO stage padded every end again.
     - moderate
     - Chains take the flops behind one gate together, and hold repair at every tile stage stops
       at the margin.
     - The tile's hold repair logs, and the scan shift check of ``make tile-checks``.
   * - 29
     - 190 ps more on the credit loop at repair put 300 buffers and 0.33 mW into the tile,
       since the uncertainty sits on every path into the loop's end registers, while 140 ps left
       the loop at 177 ps.
     - moderate
     - 170 ps more, and the tree builder sees it too.
     - The power check and the credit-loop report of ``tile`` in the clean-checkout run of
       release 1.1.

The 1.1 GHz grade
-----------------

The plan for the 1.1 GHz grade was read against the requirements, release 1.1's build and
reports, the kit's Liberty and the grade's locked limits, hunting faults against the budgets and
at mode changes (rows G1 to G4). The work on the grade found six more (rows 30 to 35).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The constraints set a 1,000 ps clock, and the tile's settings hold the threshold voltages,
       the gate cell and a credit-loop margin of 200 ps, all inside the synthesis stamp. Editing
       any of them for the grade resynthesizes the released tile, which then moves or fails at
       0.909 ns. Left at release 1.1's values, the grade spends about 0.17 mW on the loop.
     - serious
     - The grade's period, threshold voltages, gate cell, loop margin and tile budgets sit in its
       own settings file and in SDC variables whose defaults are release 1.1's values. It builds
       in folders of its own, and its loop margin is set for its own bar.
     - The clean-checkout run of 2f768b9, in which the five released configurations pass with
       release 1.1's recorded figures, and the final DEFs of ``tile`` and ``cluster`` are byte for
       byte those of a build of d273c07.
   * - G2
     - LVT first gives the tile's worst path nothing. The logic from ``xb_rx_ready`` to the store
       gate of ``u_rm_rx`` is LVT already, and the end is an RVT ``ICGx4`` clocked about 118 ps
       before the port's reference.
     - moderate
     - In the tile the gate enables are fixed first: the late input only selects between enables
       worked out from registers, the gates are LVT, and each is split so that it is clocked
       nearer its registers.
     - The first placement's report of the ``xb_rx_ready`` and ``xb_tx_valid`` ends with their
       gate cells, and trials t1 to t5 (run record 1.1 GHz grade closure).
   * - G3
     - The floorplan sizes the tile from the synthesized area, so a resynthesis at 0.909 ns moves
       both outlines and every pin, and the drop-in fails.
     - moderate
     - The grade's floorplan takes release 1.1's die width and pin order as fixed inputs, and
       its floorplan check holds utilization to 53% as for release 1.1.
     - ``make grade-lef-compare`` (outline, class, pins and pin shapes of both levels) and the
       floorplan check ``make tile_1100-check``.
   * - G4
     - The grade's locked tile limits carry no power goal, so a tile at 19 mW would still pass.
     - minor
     - No change to the lock. The bar of 18.0 mW stands in the README's table of the two grades.
     - The sign-off power figure of ``tile_1100`` in the README.
   * - 30
     - A margin on the credit loop given as clock uncertainty on the loop's end registers also
       falls on ``xb_tx_valid`` into ``g_tx_input.ready_q``. Repair saw that path about 140 ps
       short and left it 8 to 10 ps short after routing.
     - moderate
     - The margin is a delay limit through ``credit_check`` when a level's settings give
       ``CREDIT_LOOP_MARGIN``. ``ready_q`` is in the loop, so the path was also made short in the
       RTL (row 31).
     - Trials e6, e8 and t1 in the run record, and the credit-loop report of the grade's tile.
   * - 31
     - Ready was worked out from ``in_take`` through the skid and S0 next states and a level sum,
       13 cells after a port that arrives at 590 ps. Synthesis merged a select written in the
       RTL back into that logic.
     - serious
     - The grade's RTL patch selects by the late input between values worked out from
       registers, and synthesis keeps those values as nets.
     - ``make grade-equiv``, ``make grade-ready-test`` and its self-test in CI, and trial t3.
   * - 32
     - The cluster's hold buffers at its phy and beat inputs add up to 115 ps at SS, so the 60 ps
       a port of release 1.1's budgets no longer covers the cluster's delay to the tile pins.
     - serious
     - The tile's budgets are the routed cluster's needs, with budgets of their own for phy and
       beat inputs.
     - ``make cluster_1100-port-delays`` on the final cluster, against the budgets in the plan.
   * - 33
     - The grade's settings merge dropped a line that continued the one before, and a kept net
       of the RTL patch was lost without a message.
     - moderate
     - The merge stops on such a line.
     - ``make grade-selftest`` (two failing cases).
   * - 34
     - The grade's copy of the RTL was copied again whenever a synthesis stamp asked for it,
       because the stamp took that synthesis's settings text.
     - minor
     - The copy's stamp has a text of its own.
     - The copy's time stayed through a synthesis of both levels after ``make grade-sources``.
   * - 35
     - The grade's cluster needs 1,280 hold buffers against release 1.1's 536, 901 of them at the
       tiles' ``phy_rx`` and ``xb_tx`` inputs. The grade's tile clocks the registers behind those
       inputs about 10 ps later than release 1.1, while its mean arrival moved by 6 ps.
     - moderate
     - None in this release. The buffers' delay is in the grade's tile budgets, and the figure
       stands beside release 1.1's. The cause was not traced further.
     - The cluster flow's repair logs of the grade, and the buffers traced by the pins that they
       feed (README, Open items).

Revision B of the 1.1 GHz grade
-------------------------------

The plan for release 1.3 was read against the requirements, release 1.2's build, the revision-B
scripts, patches and make files, and the grade's run records, hunting faults in ordinary
operation, at mode changes and against the budgets (rows H1 to H5). The work on it found two more
(rows 36 and 37).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The fallback ships as eight change-2 tiles in the frozen cluster if the drive vendor refuses
       change 1, but no cluster configuration held that tile, at either grade. The shipped
       cluster had no sign-off, flat timing or base-layer comparison.
     - serious
     - ``cluster_b_status`` and ``cluster_1100_b_status`` join the configurations, each the frozen
       cluster with the fallback tile.
     - Their sign-off runs, ``make flat-timing-b`` and ``make cluster-1100-b-status-flat-timing``,
       and ``make base-layers``, all in ``make signoff``.
   * - H2
     - Each revision-B tile was compared with revision A rebuilt in the same run, not with the
       released masks. A changed layout input or tool re-places revision A, the ECOs then run on
       the new layout, and the comparison still comes out empty.
     - serious
     - The final DEF of each frozen start is checked against the digest of its release before any
       ECO or cluster import runs on it.
     - ``make released-masks`` in ``make signoff``, the check inside every ECO and import stage,
       and ``make released-masks-selftest`` in CI. It fails on the grade's final DEF with one
       filler moved by a site.
   * - H3
     - The grade's source copy holds ``rtl/`` alone, while the revision-B patches also change the
       model, its tests and the bench. Applied in place, they would change the sources of the
       grade's revision-A synthesis and rebuild it from revision-B RTL.
     - moderate
     - The grade's revision B builds trees of its own from ``rtl/``, ``tb/``, ``model/`` and
       ``tests/``: the ready-select patch, then change 2, then change 1.
     - ``make released-masks`` after the grade's revision B is built, and the locked bench on the
       grade's revision-B RTL and netlists in their sign-off runs and in CI.
   * - H4
     - ``rate_match`` is not a kept unit, so the resynthesis for the revision-B proof rebuilds the
       patched ``rate_match`` flat, while layout repair has remapped some of its logic. Undecided
       points would block revision B under masks that can't change.
     - moderate
     - The resynthesis keeps the grade's revision-A choices, and the equivalence of both grade
       tiles ran first, on trial ECO databases.
     - The ``equiv`` and ``rtl`` checks of ``tile_1100_b_status`` and ``tile_1100_b``, with their
       point counts (run record Revision B of the 1.1 GHz grade).
   * - H5
     - The run-time estimate counted sign-off and three ECO runs only, and the trial gave the
       new AND's hold at SS only, while FF is where hold binds.
     - minor
     - The plan gives 1.5 to 2 hours for the new configurations, and the ECO paths are reported
       at both corners.
     - The ECO stages' path reports, and the run time of the clean-checkout run of ae7891f:
       3 h 59 min in all, with two sign-off runs side by side, of which the five new
       configurations' runs took 2 h 44 min (run record Sign-off from a clean checkout of
       release 1.3).
   * - 36
     - An argument of a make function that was continued on the next line kept the
       line's leading space, so the grade's resynthesis got an empty design file and stopped,
       and the hand-off of the grade's B tile was given two folders.
     - minor
     - Continued arguments are stripped.
     - The resynthesis of both grade tiles and ``make handoff-grade-b``, in ``make signoff``.
   * - 37
     - Slew repair of the grade's revision A buffered the tie net of the spares around
       ``credit_check`` (six buffers, 268 spare inputs). The spare check took every spare behind
       them as wired by revision B, and found that region empty (0.08%).
     - moderate
     - A net that a buffer drives from a tie net is a tie net too, in the spare check.
     - ``make checks-selftest`` (a spare tied through a buffer must stay a spare), and the spare
       check of ``tile_1100_b`` (least region 2.29%, least region that revision B draws on 2.80%).
