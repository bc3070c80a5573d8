Ready selects of the grade's rate match
=======================================

The 1.1 GHz grade builds from a copy of ``rtl/`` with ``grade/ready_select/rtl.patch`` applied
(``make grade-sources``). The patch changes ``rate_match`` in two places, and in both a late
handshake input only selects between values that are worked out from registers alone.

- On transmit (``g_tx_input``) ``ready_next`` waited for ``in_take``, and so for ``xb_tx_valid``
  from the crossbar. Ready is now worked out with ``in_take`` taken as 1 (``ready_take``) and
  as 0 (``ready_idle``), and ``in_take`` selects one of them. The skid load takes the kept
  ``skid_next_take``.
- In the common code each receive clock-gate enable waited for ``out_ready``, which is the
  tile's ``xb_rx_ready`` on receive. The store gate (``g_rx_store.u_store_gate``), the three
  buffer gates (``g_buffer[*].u_buffer_gate``) and the head gate (``u_head_gate``) now take
  an enable worked out for ready high (``*_if_ready``) and for ready low (``*_if_stall``),
  and ``out_ready`` selects one of them. The transmit instance has the buffer and head gates
  in the same form, selected by its own ``out_ready`` from the packer.

The function and every cycle must stay as they were. The figures below are from runs of
8ee9c88, with the patch as committed in 5849e04.

Proofs
------

``make grade-equiv`` proves the patched ``rate_match.sv`` against its d273c07 text, which is
taken from git at build time with the d273c07 ``clk_gate`` and SRAM wrapper. Each proof has a
wrapper of one instance as its top (``tests/cases/grade/``). The new text is synthesized alone
and its netlist is proved twice, from a reset of two cycles with the registers free. The first
job compares it with the d273c07 text, with ``scan_en`` held at 0 and every clock gate taken as
the enable of its flip-flops. The second compares it with the patched text itself, gates as
cells. The SRAM is compared at its pins. Each job is held to the report's counts as well as the
exit code, so a point left open, broken, skipped or on one side fails it. On the current patch
all six jobs passed:

=========================  =========  ==========  =========  ===========  ============
Top                        RECEIVE    DESC_DEPTH  Points     Register     Result (both
                                                  compared   bits         jobs)
=========================  =========  ==========  =========  ===========  ============
``rate_match_tx``          0          16          382 / 382  1,415        pass
``rate_match_rx``          1          16          382 / 382  1,414        pass
``rate_match_tx_default``  0          8           358 / 358  1,316        pass
=========================  =========  ==========  =========  ===========  ============

::

    rate_match_rx
    EQUIV earlier PASS
    points: 382 of 382 compared, 0 open, 0 broken, 0 on one side, 0 skipped, 0 differ
    EQUIV own PASS
    points: 382 of 382 compared, 0 open, 0 broken, 0 on one side, 0 skipped, 0 differ

The points are the 168 output bits, the 139 SRAM pins and the 75 register inputs that the check
pairs. ``make grade-equiv-selftest`` runs the transmit proof on a copy with ``ready_take`` and
``ready_idle`` swapped in the select, and must see it refuted at ``in_ready``::

    EQUIV earlier FAIL (exit 1)
    points: 382 of 382 compared, 0 open, 0 broken, 0 on one side, 0 skipped, 1 differ
    differs: in_ready in frame 12

Note that the proof holds the outputs and the SRAM pins, not each gate enable. A gate that opens
too often and only rewrites a register that nothing reads before its next write is not a
difference there. We ran the receive proof once by hand on the copy ``buffer_ready_no_count``
(below), whose outputs never differ in the simulator. Its budget ran out after 1,221 s with no
answer and no trace, and the diagnosis pointed at the three buffer gate inputs::

    EQUIV earlier FAIL (exit 2)
    points: 0 of 382 compared, 0 open, 0 broken, 0 on one side, 0 skipped, 0 differ

The gate enables therefore rest on the directed tests below, which compare them at every cycle.

Directed test, transmit
-----------------------

``make grade-ready-test`` runs ``tests/grade/ready_select_tb.sv`` in the simulator. The patched
unit (``RECEIVE`` 0, default ``DESC_DEPTH``) runs beside the d273c07 text, renamed
``rate_match_ref``, on the same inputs, and all 15 outputs are compared at every cycle. The
crossbar side sends frames of 1 to 130 beats with ``in_valid`` drawn at random whether ready is
high or low, and a beat stays at the port until it is taken. Each of 36 phases of 400 cycles
draws its own odds for valid and ``out_ready``, and holds ``rate_matched`` low, high or toggling.
Without rate matching the crossbar pauses after a frame now and then, so that the queue drains
and bypass resumes. Every fourth phase ends in a synchronous reset.

The test also compares, at every edge, the enables of the three buffer gates and the head gate
with the d273c07 expressions (``buffer_write`` with the write pointer, ``head_load || !rst_n``)
worked out from the patched unit's nets and with the same gates of the reference unit, and
after every edge the buffer entries, count and pointers with the reference unit's. The covers
are sampled in the patched unit out of reset. Seed 11 gave 14,400 cycles and 0 mismatches:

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

===========  ====================  ====================  ====================  ====================
Gate         ready high, enable 1  ready high, enable 0  ready low, enable 1   ready low, enable 0
===========  ====================  ====================  ====================  ====================
buffer 0     688                   8,579                 211                   4,905
buffer 1     702                   8,565                 192                   4,924
buffer 2     667                   8,600                 225                   4,891
head         4,300                 4,967                 86                    5,030
===========  ====================  ====================  ====================  ====================

"Select decides" counts cycles where ``ready_take`` and ``ready_idle`` differ. The test fails on
a mismatch or on any bin at zero. Seeds 1 to 5 also passed with every bin covered.

Directed test, receive
----------------------

``make grade-gates-test`` runs ``tests/grade/ready_gates_tb.sv``, the patched unit with
``RECEIVE`` 1 and the tile's ``DESC_DEPTH`` of 16 beside ``rate_match_ref`` with the same
parameters. The phy side sends frames of 1 to 130 beats and cannot be stalled, so a beat is
taken whenever valid is up. Each of 36 phases of 400 cycles draws its odds for valid (40 to
100%) and a pattern for the crossbar's ready:

- random, at 30, 90 or 100%
- long stalls of 20 to 200 cycles between 5 to 60 cycles of flow
- bursts of 1 to 5 cycles of stall and 1 to 8 of flow
- short stalls of 3 to 12 cycles between 10 to 40 cycles of flow

``rate_matched`` is held low, high or toggling, for six phases at a time, so that each pattern
meets each mode. Without rate matching the phy goes quiet for the second half of every 200
cycles, after the end of its frame, with ready high, so that the queue drains through the
prefetch and bypass resumes. Every fourth phase ends in a synchronous reset of two cycles, with
ready low and then high.

The test compares, in every cycle:

- the 15 outputs with the reference unit's
- ``store_valid``, ``store_beat``, the three buffer entries, the buffer count and both buffer
  pointers with the reference unit's
- each of the five gate enables with its d273c07 expression worked out from the patched unit's
  nets (``sram_beat``, ``buffer_write && (buffer_write_ptr == entry)``, ``head_load || !rst_n``),
  and with the enable of the same gate in the reference unit

Seed 11 gave 14,400 cycles, 0 mismatches (outputs 0, registers 0, enables 0) and every bin
covered. The gate bins are sampled out of reset:

===========  ====================  ====================  ====================  ====================
Gate         ready high, enable 1  ready high, enable 0  ready low, enable 1   ready low, enable 0
===========  ====================  ====================  ====================  ====================
store        5,274                 5,234                 2,812                 1,063
buffer 0     213                   10,295                119                   3,756
buffer 1     221                   10,287                110                   3,765
buffer 2     214                   10,294                113                   3,762
head         4,520                 5,988                 116                   3,759
===========  ====================  ====================  ====================  ====================

"Select decides" counts cycles where the enables worked out for ready high and low differ, so
that ready chooses. For the store gate that happens only with the FIFO full in bypass and a beat
in S0, which then spills when ready is low and goes to the FIFO when it is high.

=================================  =====  =================================  =====
Bin                                Count  Bin                                Count
=================================  =====  =================================  =====
store select decides, ready high   48     store select decides, ready low    11
buffer select decides, ready high  2,988  buffer select decides, ready low   1,151
head select decides, ready high    3,630  head select decides, ready low     1,937
head enable in reset, ready high   9      head enable in reset, ready low    9
FIFO full and stalled              1,291  spill                              11
store entered                      19     prefetch to FIFO                   4,077
bypass resumed                     10     stall of 20 cycles                 17
=================================  =====  =================================  =====

Every bin was reached, so none is left out. Seeds 1 to 10 also passed with every bin covered.
Besides the reset bins, which count the nine resets, the smallest was "bypass resumed" at 8
(seeds 6 and 7).

Broken copies
-------------

``make grade-ready-selftest`` applies each ``tests/cases/grade/*.sed`` to the patched text and
needs the transmit test to fail with a mismatch. It also fails if a script no longer changes
the file.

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

``make grade-gates-selftest`` applies each ``tests/cases/grade/gates/*.sed`` and needs the
receive test to fail with a mismatch of a gate enable, whether or not an output differs. The
table gives the first mismatch of any kind, the first of a gate enable, and the mismatches seen
at the outputs over the run.

===========================  ==========================================  ==============================  ==============================  =======
Case                         Change                                      First mismatch                  First enable mismatch           Outputs
===========================  ==========================================  ==============================  ==============================  =======
``store_select_swapped``     store gate takes ``sram_beat_if_stall``     store gate enable at cycle 5:   (the same)                      23,370
                             with ready high, ``_if_ready`` when low     0, expected 1
``store_stall_no_spill``     ``sram_beat_if_stall`` without the spill    store gate enable at cycle 5:   (the same)                      30,240
                             term                                        0, expected 1
``room_ready_no_valid``      ``fifo_room_if_ready`` without              store gate enable at cycle      (the same)                      19,979
                             ``|| out_valid``                            815: 1, expected 0
``room_stall_with_valid``    ``fifo_room_if_stall`` with                 store gate enable at cycle 5:   (the same)                      36,279
                             ``|| out_valid``                            0, expected 1
``fifo_in_stall_no_route``   ``fifo_in_if_stall`` without the            head gate enable at cycle 244:  (the same)                      8,859
                             ``!store_route`` term                       1, expected 0
``buffer_select_swapped``    buffer gates take ``_if_stall`` with        buffer 0 gate enable at cycle   (the same)                      27,268
                             ready high, ``_if_ready`` when low          2: 0, expected 1
``buffer_ready_no_count``    ``buffer_write_if_ready`` without the       buffer 0 gate enable at cycle   (the same)                      0
                             count term                                  106: 1, expected 0
``buffer_stall_no_valid``    ``buffer_write_if_stall`` without the       buffer 0 gate enable at cycle   (the same)                      19,966
                             ``out_valid`` term                          2: 0, expected 1
``head_select_swapped``      head gate takes ``_if_stall`` with ready    head gate enable at cycle 2:    (the same)                      61,090
                             high, ``_if_ready`` when low                1, expected 0
``head_ready_no_reset``      ``head_enable_if_ready`` without            ``out_data`` at cycle 0: x,     head gate enable at cycle       1,265
                             ``|| !rst_n``                               expected 86e0...ce04            1600: 0, expected 1
``head_stall_no_valid``      ``head_enable_if_stall`` without            head gate enable at cycle 2:    (the same)                      25,162
                             ``!out_valid``                              1, expected 0
===========================  ==========================================  ==============================  ==============================  =======

``buffer_ready_no_count`` shows the masking that the enable comparison is there for. Its buffer
gate also opens when the beat goes straight to the head, and rewrites an empty entry that is
written again before it is read. No output differs in 14,400 cycles, and the copy is caught by
7,068 enable mismatches and by the entries against the reference unit's. ``head_ready_no_reset``
differs at the outputs from cycle 0 only because the bench's first reset runs with ready high,
so that the head never loads in that reset. Its enable differs in the mid-run resets, where
ready is high in the second cycle.

The buffer and head gate cases, all but the two ``store_*`` cases, also run against the transmit
test in ``make grade-ready-selftest``, which needs a gate enable mismatch from each. All nine
failed there on a buffer or head gate enable first, for example ``buffer_ready_no_count`` with
``buffer 0 gate enable at cycle 408: 1, expected 0 (reference unit 0)``. The store gate is on
receive alone, so its cases leave the transmit unit as it is.

A copy that drops the whole first product of ``s0_next_idle`` (``s0_free && skid_valid``) is
not a case, because it cannot be seen. ``s0_next_idle`` is read only in the bypass sum, and the
skid holds a beat only in store mode: in bypass a beat is taken only while S0 is free, and the
skid is never loaded. Counted over seeds 11 and 1 to 9, no cycle had the skid full with
``store_next`` at 0, and that copy passed the test on 20 seeds. The transmit proof of that copy
ended with no answer after about 20 minutes, with no difference found. The claim therefore rests
on the argument and the runs, not on a proof.

Run times
---------

The six targets run in CI in the layout lane, ahead of ``tile_1100-place``, which builds the
same patched copy. Times in the working tree, one after the other, on a machine shared with
other runs (load about 12 on 15 cores):

==========================  ======
Target                      Time
==========================  ======
``grade-equiv``             34 s
``grade-equiv-selftest``    21 s
``grade-ready-test``        3 s
``grade-ready-selftest``    12 s
``grade-gates-test``        3 s
``grade-gates-selftest``    15 s
==========================  ======

Not covered
-----------

- The proofs hold the outputs and SRAM pins, not the gate enables. A copy whose gate only
  opens too often is caught by the directed tests alone, and the one such copy that we gave the
  proof ended with no answer.
- The tests run one seed each in CI. Other seeds were run by hand, as stated above.
- Timing of ``g_tx_input.ready_q`` and of the receive gate enables after the change is not part
  of this record.
