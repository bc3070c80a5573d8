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

Nine ``clk_gate`` instances in ``conn_unit``, each with ``scan_en`` on its test enable (a new input
of the unit, wired in ``link_tile``). Each enable is ``~rst_n`` or the load of its registers.

==================================  ====  ==========================================================
Gate                                Bits  Enable (besides the reset)
==================================  ====  ==========================================================
``u_request_gate``                  85    the port loads from the queue head or from a push
``g_queue[0..3].u_entry_gate``      85    a push into the entry, or a shift toward the head
                                    each  (entries 0 to 2 on every load of the port from the queue)
``g_prim[0..3].u_entry_gate``       9     a push into the entry, or a shift on a pop (entries 0 to 2)
                                    each
==================================  ====  ==========================================================

The registers and their names stay one to one with 280e55d (5,145 registers in both netlists,
the same names). The synthesis of branch ``rtl-gate`` at a26377a shows 9 instantiated gates over
461 bits and the two inferred gates over the ``open_*`` registers. The estimate went from 18,377
cells and a 98 ps miss of the clock (release 1.0 RTL, gates inferred) to 18,087 cells and 60 ps,
since the load multiplexers are gone. The inferred gates elsewhere in the tile (24 for 301 bits)
come from turning on gating in synthesis, not from this change.

Proofs
------

``make conn-gating-equiv`` (at 6de25fe) synthesizes the new unit alone and proves its netlist in
mode ``replace`` twice: against the 280e55d text, with ``clock_gates: as_enables`` (each kit
gate stands for the enable of its flip-flops) and ``scan_en`` held at 0, and against the new text
with the gates as cells. The 280e55d text gets an unread ``scan_en`` input so that the ports pair.
Revision B is proved the same way, the new unit with the rebased patches against 280e55d with
release 1.0's patches of both changes. The two revision-B trees hold the same ``conn_unit.sv``.

=========================================  ===============  ===============
Proof                                      Against 280e55d  Against itself
=========================================  ===============  ===============
Revision A ``conn_unit``                   exit 0           exit 0
Revision B ``conn_unit``                   exit 0           exit 0
Revision A tile (``link_tile`` and all)    exit 0           not run
Unit that misses a queue shift (check)     exit 1           exit 0
=========================================  ===============  ===============

The tile proof compares the synthesized tile of a26377a with the reference that the same
synthesis settings wrote of the 280e55d RTL, gates as enables and ``scan_en`` at 0 (42 s). It
covers the ``scan_en`` wiring in ``link_tile``. No point was left undecided. It was run by hand,
and no make target repeats it.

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
failure. It failed on each of the four cases: queue shift missed (entry 2, first mismatch at
cycle 308), queue push missed (cycle 33), primitive shift missed (cycle 605) and port reset
missed (cycle 803, after the first reset in mid-run). Both targets are CI steps.

Reset and benches
-----------------

``make tile-reset`` counts 62 registers behind clock gates, against 29 before. The 33 new ones
are array elements and ports, all 461 bits of the new gates, and none missed its reset. The
check's parser had to learn the clock of an array element written in a generate block. A copy
without the reset in the queue gates fails it (20 registers unknown).

=========================  ======  ===============================================
Run (branch rtl-gate)      Result  Notes
=========================  ======  ===============================================
``tile-bench``             PASS    design 14 of 14, bench 15 of 15
``tile_b_status-bench``    PASS    with the rebased idle-close patch
``tile_b-bench``           PASS    both patches
``tile-reset``             PASS    62 gated registers, 0 unknown
``tile-mutants``           PASS    26 of 30, control 17 of 20
=========================  ======  ===============================================

The figures stay at frame 66 cycles, latency 6 and 5, bursts 3 and 16.

``make tile-mutants`` (at 6de25fe, 65 s) passes: 26 of 30 caught against a bar of 26, and 17 of
20 in control logic against 14. The draw follows the text, so it changed with the unit. Two of
the survivors are in the new gates (the reset term of ``g_prim[0]``'s enable stuck off, and the
reset value of ``queue_kind``), which the tile bench does not see. The directed test catches the
first at its first compare (``prim_queue_code[3]`` unknown after the reset). The general draw
now sits exactly at its bar, so one more survivor would fail it. The idle-close RTL patch
has new line numbers and blob ids, and its hunks are unchanged. The credit-reserve patch and
both bench patches are as they were.

Not done
--------

- No layout and no power run, so the saving is still the power record's estimate.
- The gate enables were not timed. The primitive enables come from the packer's send decision
  (``prim_send_taken``) and the request enables from the state logic, and an enable must arrive
  at its gate, ahead of the flops' clock.
- Not run: the sign-off equivalence, gatesim and coverage checks, the scan shift with the new
  gates, the cluster benches, and the flow through placement.
