Surviving mutants of the cluster bench
======================================

The sign-off command's mutants check on the cluster (``signoff run signoff/cluster.toml -j 4
--only mutants --out build/mutants/run1``, RTL 280e55d, bench at d84da6b) caught 27 of 30
mutants of the whole draw and 18 of 20 in control logic, above the bars of 26 and 14. Five
survived. Each is drawn in one tile, but the reasoning and the new case below hold for every
tile.

======  ================================  ============================================  =======================
Mutant  Place                             Change                                        Outcome
======  ================================  ============================================  =======================
12      ``rx_crc.sv``, line 42            ``in_crc_only`` stuck at 0 in ``beat``        no input found that
                                                                                        tells it apart, no proof
15      ``credit_check.sv``, line 36      bit 5 of ``rows_margin`` stuck at 1 in        proved equal
                                          ``rows_margin >= 0``
27      ``rate_match.sv``, line 214       ``used_rows[8]`` stuck at 0 in ``row_ok``     needs a crossbar frame
        (``u_rm_tx``)                                                                   over 66 beats
90      ``rate_match.sv``, line 239       ``wr_drop`` held in reset                     needs a crossbar frame
        (``u_rm_tx``)                                                                   over 66 beats
93      ``tx_pack.sv``, line 135          ``prim_last`` loses its reset                 caught by ``core_reset``
======  ================================  ============================================  =======================

Packer turn after a reset
-------------------------

Between frames, ``prim_last`` decides whether a frame that may start or a waiting primitive or
grant goes next. The interface note asks only that they take turns, but a core reset must leave
every register at its reset value, so the first decision after a reset must not depend on what
the packer sent before it. Mutant 93 keeps the turn across the reset. Every packet that the
packer sends sets the turn, so the mutant shows only if the first decision after a reset is a
contest, with a frame and a primitive both waiting.

That is rare. The OPEN_ACCEPT of an outbound connection and the address frame of an inbound one
each leave alone, well before anything else waits. Holding ``phy_tx_ready`` low does not help,
since the phy port's two-entry queue lets the first packets leave before the packer stalls. Our
first case tried that and did not catch the mutant. The case that does uses a drop, because the
packer sends nothing while it drops a frame:

- Every tile's phy opens, and the bench takes the OPEN requests without answering them.
- A maximum-size data frame goes to every tile on ``xb_tx``, and the packer drops it in
  OUT_PENDING.
- During the drop an INBOUND response crosses the OPEN, so the tile queues an OPEN_REJECT with
  reason 1. The inbound address frame follows the dropped frame on ``xb_tx``.
- When the drop ends, the OPEN_REJECT and the address frame wait together, and the bench notes
  which left first. The phy then rejects the inbound connection.

The ``core_reset`` run now ends with this case twice, after a core reset that follows a frame on
``phy_tx`` and after one that follows a grant, and the order must be the same both times. The
check does not fix which goes first, since no document does. On the RTL the OPEN_REJECT goes
first after both resets.

Logic that changes no output
----------------------------

Mutant 15 forces a bit that the test does not read. ``rows_ok`` compares a signed 12-bit sum
with zero, which depends on the sign bit alone.

Mutant 12 drops ``in_crc_only`` from ``beat``. The CRC stage reads ``beat`` only while it is not
waiting for a frame's CRC, and a CRC-only packet reaches it only while it waits:

- The splitter sends a CRC-only packet only after the frame's last data packet, which it sent
  with ``crc_here`` low, and only a FIRST packet or a link loss can come between them on the
  frame path. Either one ends the frame with an abort, so no CRC-only packet follows.
- The CRC stage took that last beat with ``hold_wait`` set, and clears it only on the CRC-only
  packet or an abort.
- Both units leave reset together, and a dropped frame sends neither packet on.

We checked both with the equivalence wrapper in ``tools/``. The tile was synthesized from a copy
of the RTL with the mutant written in, with the flow's synthesis settings. The wrapper's first
job proves the mutated RTL equal to that netlist, and its second proves that netlist equal to
the synthesized netlist of the real tile (``build/tile/synth``, RTL 280e55d), which the flow
proves equal to the RTL. The tile's ports take any input in these jobs, which covers every input
that the cluster gives a tile. The runs are in ``build/mutants/proof``.

======  ==========================  ==============================================
Mutant  Mutated RTL to its netlist  Against the real tile's netlist
======  ==========================  ==============================================
15      equal, 14 s                 equal, 2 s
12      equal, 31 s                 no answer after 18 minutes (budget of 30)
======  ==========================  ==============================================

For mutant 12 the checker found no run from reset that tells the two tiles apart, but it found
no relation between their registers either, because the argument above spans the splitter, the
descrambler and the CRC stage. The argument stands without a proof.

Frames longer than the interface allows
---------------------------------------

The transmit rate match opens a frame in its SRAM only while at most 190 of the 256 rows are in
use (``TX_START_USED``), and a frame of *L* = 262 has 66 beats, one row each. ``used_rows`` thus
reaches 256 only after the last beat of such a frame is written, while ``row_ok`` is read before
each write and sees at most 255. Bit 8 is 0 whenever ``row_ok`` counts, no beat is ever cut,
and ``wr_drop``, which on transmit only a cut can set, stays 0. Mutants 27 and 90 therefore act
only on a frame of 67 beats or more on ``xb_tx``. The interface note (section Crossbar frames)
limits *L* to 262 and has the crossbar keep *L* and ``eof`` consistent, so the bench sends no
such frame. A case with one would test behaviour that no document gives, and under free inputs
the mutants do change outputs, so no proof was tried. Both stay listed as weaknesses of the
bench.

Runs
----

Every run below had its own folder under ``build/mutants``, and all but ``run2`` (2 threads)
used 4 threads.

====================================================  ========  ====================================
Run                                                   Bench     Result
====================================================  ========  ====================================
``--only mutants``, ``run1``                          d84da6b   27 of 30 and 18 of 20 caught,
                                                                13 min
``--only mutants``, ``run2``                          b94e9dd   stopped, 93 had passed
                                                                ``core_reset``
``--only lock,design,bench``, ``bench2``              dd25dff   PASS, 9 runs in 4.1 s
``--only bench``, no ``prim_last`` reset, ``m93``     dd25dff   ``core_reset`` fails on tile 0
``--only mutants``, ``run3``                          dd25dff   27 of 30 and 19 of 20 caught,
                                                                11 min
====================================================  ========  ====================================

The ``m93`` run took a copy of the RTL with the reset of ``prim_last`` removed in every tile.
In ``run3`` the ``core_reset`` run catches mutant 93, and 12, 15, 27 and 90 survive as before.
The ``core_reset`` run now simulates 4 us instead of 3, so the bench stays far inside its
budget of 40 s.

Not run: a whole sign-off, and the coverage and gatesim checks with the new case. The gatesim
check runs ``core_reset`` on both netlists and has not run since the case was added. The proofs
took the tile's netlist of 280e55d from ``build/tile/synth`` and did not rebuild it.
