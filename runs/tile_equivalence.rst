Equivalence of the placed tile
==============================

The placed tile's netlist holds scan flops, stitched chains, spare cells and the buffers and
resized cells of placement. It was first proved against the RTL in one job, with ``scan_en``
held at 0 and ``scan_out`` taken off both sides. The checker found no relation between the
registers in either try::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1484 s

The synthesized netlist alone against the RTL failed the same way, and named points in the receive
rate match. That unit reads ``buffer_word`` past the end of its three entries, where the RTL gives
x. With an x of the reference allowed to take any value, the proof went through at once. The
proof is now split in two jobs, joined at the synthesized netlist:

===========================================  ======================  ===================
Job                                          First try               Now
===========================================  ======================  ===================
RTL against the placed netlist               inconclusive, 25 min    replaced
RTL against the synthesized netlist          inconclusive, 15 min    equivalent, 14 s
Synthesized against the placed netlist                               equivalent, 25 s
===========================================  ======================  ===================

The second job needs spare flops to be allowed, since nothing reads them in functional mode, and
so it runs with plain clocks and resets and without the check for glitches on controls. Shift
mode is not proved. The chains are held to their order and length by ``make tile-check``, and
shifted by the project's own scan check.
