Clock gates for the connection unit's request and primitive queues
==================================================================

The connection unit holds outgoing connection requests in a four-entry queue behind the request
port register (``xb_con_req_*``), and primitives for the packer in a four-entry queue. Each entry
loads on a push into its slot or on a shift toward the head, and the port register loads from
the queue head or straight from a push. These registers load about once per connection.

Reason
------

The power record "Power, cells and clock arrival of the release 1.0 tile" (section "Registers
without a gate", clean-checkout run of eb3d99e, TT, workload test) lists this group as ungated,
with an enable and a D activity under 0.01:

==============================  =====  ======
Group (``u_conn``)              Flops  uW
==============================  =====  ======
``queue_addr``                  256    310.6
``xb_con_req_addr``             64     80.3
``open_addr``                   64     77.7
``queue_awt``                   64     77.6
``prim_queue_code``             32     38.9
``xb_con_req_awt``              16     20.1
``open_awt``                    16     19.4
==============================  =====  ======

With the kind, rate, persist and reason fields the group is about 512 flops and 0.62 mW, almost
all of it at the clock pins. Its section "Suggestions" asks for gates behind the ``clk_gate``
wrapper, with the reset and every hardware update in each enable.

Inferred gates first
--------------------

The tile's synthesis now infers gates (``ICGx1``, at most 64 flops a gate). On the release 1.0
RTL it gates ``open_addr``, ``open_awt``, ``open_rate``, ``open_persist`` and ``address_mode`` (85
bits in two gates) and none of the queue or port registers::

    module link_tile: 24 clock gates for 301 bits, of which 0 keep a multiplexer; no gate for 81 bits in small sets and 94 with a late or untimed enable

We rewrote the enables into the plain form (``if (!rst_n) ... else if (load) q <= d``) and got the
same 24 gates for 301 bits. Synthesized alone, the unit gets every group in both forms, and the
tile without its kept nets gets them too (41 gates for 810 bits). The kept revision-B net
``idle_close_event`` lies in every request enable, and synthesis does not take an enable through
it. The ECO scripts need that net, so we used instantiated gates instead.

Change
------

Three ``clk_gate`` instances in ``conn_unit``, each with ``scan_en`` on its test enable (a new input
of the unit, wired in ``link_tile``). Each enable is ``~rst_n`` or a load of its registers, and the
registers keep the always blocks of 280e55d under the gated clock.

==================  ====  ================================================================
Gate                Bits  Enable (besides the reset)
==================  ====  ================================================================
``u_request_gate``  85    the port loads from the queue head or from a push
``u_queue_gate``    340   a push into the queue, or a shift toward the head
``u_prim_gate``     36    a push into the primitive queue, or a pop
==================  ====  ================================================================

The registers and their names stay one to one with 280e55d (5,145 registers). A first form gave
each queue entry a gate of its own (nine gates). Its entries were written under four clocks, and
the sign-off command's reading of the RTL turned each queue array into a memory with four write
clocks, which it could not map (its ``rtl`` check ended in an error on the whole tile run of
37b971c). One gate for each queue keeps one write clock for each array. It opens on every push
and shift, which the workload makes about once per connection, so it saves nearly as much, but
each entry keeps its hold multiplexer: synthesis counts 18,407 cells against 18,087 for the
first form.

Proofs
------

``make conn-gating-equiv`` synthesizes the new unit alone and proves its netlist in mode
``replace`` twice: against the 280e55d text, with ``clock_gates: as_enables`` (each kit gate
stands for the enable of its flip-flops) and ``scan_en`` held at 0, and against the new text
with the gates as cells. The 280e55d text gets an unread ``scan_en`` input so that the ports pair.
Revision B is proved the same way, the new unit with the patches of both changes against 280e55d
with release 1.0's patches. The two revision-B trees hold the same ``conn_unit.sv``.

=========================================  ===============  ===============
Proof (at 7fb0617)                         Against 280e55d  Against itself
=========================================  ===============  ===============
Revision A ``conn_unit``                   exit 0           exit 0
Revision B ``conn_unit``                   exit 0           exit 0
=========================================  ===============  ===============

No point was left undecided. On the first form, a unit that missed a queue shift failed the
proof (exit 1), and a proof of the whole synthesized tile against the 280e55d tile passed (exit
0, run by hand). Neither was repeated on the final form. The sign-off command's own proof of the
final tile netlist against the RTL runs in every whole run.

Directed test
-------------

``make conn-gating-test`` runs ``tests/gating/conn_gating_tb.sv`` in the simulator: the gated
unit beside the 280e55d unit (taken from git at build time) on the same random inputs, 24
phases of 400 cycles that hold or drain the port and the primitive queue, and a synchronous
reset at the end of each phase. Every output and every register behind the new gates is
compared each cycle, and each load must be taken at least once. 9,600 cycles, 0 mismatches:

=====================================  ====================================
Load                                   Times (entries 0, 1, 2, 3)
=====================================  ====================================
Push into a request entry              60, 41, 37, 62
Shift of a request entry               108, 108, 111
Push into a primitive entry            293, 22, 13, 21
Shift of a primitive entry             318, 324, 325
Reset over a held request entry        23, 24, 24, 24
Reset over a held primitive entry      9, 6, 6, 5
Port from queue, from push, reset      112, 69, 23
Push during a pop (request, prim)      13, 11
=====================================  ====================================

``make conn-gating-selftest`` takes one load or the reset out of an enable and expects a
failure. It fails on each of the five cases: queue push missed (first mismatch at cycle 33),
queue shift missed (cycle 308), queue reset missed (cycle 803), primitive shift missed (cycle
12) and port reset missed (cycle 803, after the first reset in mid-run). Both targets are CI
steps.

Reset, benches and mutants
--------------------------

=========================  ======  ===============================================
Run (at 7fb0617)           Result  Notes
=========================  ======  ===============================================
``tile-bench``             PASS    bench 15 of 15, figures as in release 1.0
``tile-reset``             PASS    62 gated registers, 0 unknown
``tile-mutants``           PASS    30 of 30, control 20 of 20
``tile_b-mutants``         PASS
``tile_b_status-mutants``  PASS
=========================  ======  ===============================================

The bench figures stay at frame 66 cycles, latency 6 and 5, bursts 3 and 16. ``make
tile-reset`` counts 62 registers behind clock gates, against 29 before, and none missed its
reset. The first form needed the check's parser to find the clock of an array element written in
a generate block; that change was taken back with the form. On the first form the mutant draw left two
survivors in the new gates' reset terms (26 of 30 against a bar of 26). The draw follows the
text and changed with the final form, which lost none. The idle-close RTL patch has new line
numbers and blob ids, and its hunks are unchanged. The credit-reserve patch and both bench
patches are as they were.

Not done
--------

- The gate enables are timed only by the layout flow and sign-off, with no check of their own.
- The whole-tile proof against 280e55d was not repeated on the final form.
