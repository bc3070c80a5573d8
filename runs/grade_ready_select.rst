Ready select of the grade's transmit rate match
===============================================

The 1.1 GHz grade builds from a copy of ``rtl/`` with ``grade/ready_select/rtl.patch`` applied
(``make grade-sources``). The patch touches only ``g_tx_input`` of ``rate_match``, the transmit
side. There ``ready_next`` was worked out from ``skid_next`` and ``s0_next``, which both wait
for ``in_take``, and so for ``xb_tx_valid`` from the crossbar. The patched text works out ready
twice from the state alone, with ``in_take`` taken as 1 (``ready_take``) and as 0
(``ready_idle``), and ``in_take`` selects one of them at the end. The function must stay the
same in every cycle. The figures below are for the patch as committed in cd1c313, run from a
clean clone of 1d217fc.

Proofs
------

``make grade-equiv`` proves the patched ``rate_match.sv`` against its d273c07 text, which is
taken from git at build time with the d273c07 ``clk_gate`` and SRAM wrapper. Each proof has a
wrapper of one instance as its top (``tests/cases/grade/``). The new text is synthesized alone
and its netlist is proved twice, from a reset of two cycles with the registers free. The first
job compares it with the d273c07 text, with ``scan_en`` held at 0 and every clock gate taken as
the enable of its flip-flops. The second compares it with the patched text itself, gates as
cells. The SRAM is compared at its pins. Besides the exit code, the script now holds each job
to the report's counts, so a point left open, broken, skipped or on one side fails it.

=========================  =========  ==========  =========  ===========  ============
Top                        RECEIVE    DESC_DEPTH  Points     Register     Result (both
                                                  compared   bits         jobs)
=========================  =========  ==========  =========  ===========  ============
``rate_match_tx``          0          16          382 / 382  1,415        pass
``rate_match_rx``          1          16          382 / 382  1,414        pass
``rate_match_tx_default``  0          8           358 / 358  1,316        pass
=========================  =========  ==========  =========  ===========  ============

Each job printed a count line such as this one::

    EQUIV earlier PASS
    points: 382 of 382 compared, 0 open, 0 broken, 0 on one side, 0 skipped, 0 differ

The points are the 168 output bits, the 139 SRAM pins and the register inputs that the check
pairs. No point was left undecided. ``make grade-equiv-selftest`` runs the transmit proof on a
copy with ``ready_take`` and ``ready_idle`` swapped in the select, and must see it refuted at
``in_ready``::

    EQUIV earlier FAIL (exit 1)
    points: 382 of 382 compared, 0 open, 0 broken, 0 on one side, 0 skipped, 1 differ
    differs: in_ready in frame 12

Directed test
-------------

``make grade-ready-test`` runs ``tests/grade/ready_select_tb.sv`` in the simulator. The patched
unit (``RECEIVE`` 0, default ``DESC_DEPTH``) runs beside the d273c07 text, renamed
``rate_match_ref``, on the same inputs, and all 15 outputs are compared at every cycle. The
crossbar side sends frames of 1 to 130 beats with ``in_valid`` drawn at random whether ready is
high or low, and a beat stays at the port until it is taken. Each of 36 phases of 400 cycles
draws its own odds for valid and ``out_ready``, and holds ``rate_matched`` low, high or toggling.
Without rate matching the crossbar pauses after a frame now and then, so that the queue drains
and bypass resumes. Every fourth phase ends in a synchronous reset. The covers are sampled in
the patched unit. Seed 11 gave 14,400 cycles and 0 mismatches:

=================================  =====  =================================  =====
Bin                                Count  Bin                                Count
=================================  =====  =================================  =====
take, ``ready_take`` 0             719    idle, ``ready_idle`` 0             3,604
take, ``ready_take`` 1             4,038  idle, ``ready_idle`` 1             6,022
take, ``skid_next_take`` 0         4,258  idle, ``skid_next_idle`` 0         7,416
take, ``skid_next_take`` 1         499    idle, ``skid_next_idle`` 1         2,210
take, ``store_next`` 0             1,004  idle, ``s0_next_idle`` 0           6,687
take, ``store_next`` 1             3,753  idle, ``s0_next_idle`` 1           2,939
take, select decides               719    idle, ``store_next`` 0             3,668
bypass, ``level_next`` at 3        574    idle, ``store_next`` 1             5,958
valid with ready high              4,757  idle, select decides               1,082
valid with ready low               3,654  skid and S0 both full              2,705
skid load                          499    SRAM write lost to a read          2,678
store entered                      21     bypass resumed                     15
=================================  =====  =================================  =====

"Select decides" counts cycles where ``ready_take`` and ``ready_idle`` differ. The test fails on
a mismatch or on any bin at zero. Seeds 1 to 5 also passed with every bin covered.

Broken copies
-------------

``make grade-ready-selftest`` applies each ``tests/cases/grade/*.sed`` to the patched text and
needs the test to fail with a mismatch. It also fails if a script no longer changes the file.

==========================  =================================================  ==========================================
Case                        Change                                             First mismatch
==========================  =================================================  ==========================================
``ready_select_swapped``    ``ready_idle`` selected on a take, ``ready_take``  ``in_ready`` at cycle 85: 1, expected 0
                            otherwise
``level_take_idle_terms``   the take branch's level sum adds the idle terms    ``in_ready`` at cycle 85: 1, expected 0
``s0_idle_no_skid``         ``s0_next_idle`` without the ``skid_valid`` term   ``in_ready`` at cycle 101: 0, expected 1
                            (``s0_free`` alone)
``skid_take_no_s0``         ``skid_next_take`` is ``skid_valid`` alone         ``in_ready`` at cycle 549: 1, expected 0
``store_take_idle_skid``    the take branch in store mode reads                ``in_ready`` at cycle 549: 1, expected 0
                            ``skid_next_idle``
==========================  =================================================  ==========================================

A copy that drops the whole first product of ``s0_next_idle`` (``s0_free && skid_valid``) is
not a case, because it cannot be seen. ``s0_next_idle`` is read only in the bypass sum, and the
skid holds a beat only in store mode: in bypass a beat is taken only while S0 is free, and the
skid is never loaded. Counted over seeds 11 and 1 to 9, no cycle had the skid full with
``store_next`` at 0, and that copy passed the test on 20 seeds. The transmit proof of that copy
ended with no answer after about 20 minutes, with no difference found. The claim therefore rests
on the argument and the runs, not on a proof.

Run times
---------

The four targets run in CI in the layout lane, ahead of ``tile_1100-place``, which builds the
same patched copy. Times from the clean clone, one after the other:

==========================  ======
Target                      Time
==========================  ======
``grade-equiv``             30 s
``grade-equiv-selftest``    14 s
``grade-ready-test``        2 s
``grade-ready-selftest``    4 s
==========================  ======

Not covered
-----------

- The test runs the transmit side only. The receive side is covered by its proof alone, which
  is enough because the patch leaves it as it was.
- The covers count the terms of the ready select. Other enables and paths of the unit are
  compared at the outputs but have no bins of their own.
- Timing of ``g_tx_input.ready_q`` after the change is not part of this record.
