Revision B ECOs
===============

Revision B is made by two scripts on the routed revision-A tile, built from the RTL at 280e55d.
The figures below are from revision A's build with the kept units (run record ECO-ready synthesis of revision A),
on which the scripts were run again; the build of b634588 is named where it differs.
``flow/eco_idle_close.tcl`` (change 2) turns ``build/tile/11_eco.odb`` into
``build/tile_b_status``, and ``flow/eco_credit_reserve.tcl`` (change 1) turns that result into
``build/tile_b``. Both start from ``11_eco.odb`` because it is the routed, repaired and filled
database from which revision A's DEF, GDS, SPEF and timing views are written. ``final.tcl``
writes no database of its own. Each build then gets its final views from the tile's own rules
(``make tile-b-status-views``, ``make tile-b-views``).

Each script finds the nearest free spare of each kind, rewires it with odb, destroys the wires
of the touched nets and routes them again incrementally. It compares every cell's master, place,
orientation and status with the start and stops on any difference. Nothing is legalized,
resized or added, and no hold buffer is inserted.

Spares and nets
---------------

Change 2 uses the spare flop next to the response register of ``tile_regs``. It stores
STATUS.idle_close in true polarity, so its QN carries the bit inverted. Its clock stays on
``clknet_leaf_31_clk``, which traces to ``clk`` through buffers only, and its QN still drives the
next scan input of chain 2.

==========================  ==============  ==================  =======================================
Spare                       Cell            Place (um)          Function
==========================  ==============  ==================  =======================================
``spare_flop_1_3_0``        SDFHx1          35.64, 89.37        STATUS bit 6
``spare_AO21x1_1_3_4``      AO21x1          35.21, 88.83        ``keep_n = ~bit | write_status & wdata[6]``
``spare_AOI22x1_1_3_4``     AOI22x1         35.42, 89.10        ``d = ~reset & (idle_close_event | ~keep_n)``
``spare_NOR2x1_1_3_1``      NOR2x1          33.64, 88.29        ``bit & address == STATUS``
``spare_AO21x1_1_3_0``      AO21x1          33.26, 88.83        ORed into ``response_data[6]``
``spare_AND2x2_0_3_15``     AND2x2          15.39, 90.45        ``avail_frames[0] & ~rate_matched``
==========================  ==============  ==================  =======================================

The AOI22 takes the reset on both B inputs. Bit 6 of the read data is 0 at the STATUS address in
revision A, so the new term is ORed in at the response register's D pin, behind the
existing logic. Change 1 needs no spare inverter, because the QN of ``u_conn.rate_matched``
already carries the flag inverted. The AND's output replaces ``avail_frames[0]`` on the first OR
of ``credit_check``, which was that net's only load.

Three decoded nets of the register bank feed the change. The write strobe of STATUS is a net
that synthesis keeps by its RTL name (``u_regs.write_status``). The other two go by names that
follow what they compute, which a resynthesis keeps while it leaves them as they are:
``_767208159869_`` (the address is not STATUS) and ``_797961961824_`` (a read access out of
reset). The script checks the registers in each net's fan-in and stops if a new synthesis changed
them. On the build of b634588 the script named three numbered nets of that one synthesis
(``_05904_``, ``_05902_``, ``_06748_``). Register outputs, the reset and the named nets
``avail_frames`` and ``idle_close_event`` are found by name, and the nearest buffered copy of
the right polarity is used.

Routing
-------

The router routed the touched nets again with no marker in either change, in about two seconds
each. Change 2 touched 13 nets (4 new, 8 that gained or lost a pin, and the spare tie net of
region 1_3). Change 1 touched 4. The sign-off frozen check counted 13 rerouted nets for
``tile_b_status`` on the build of b634588 and found every other wire as it was; on the rebuilt
tile it passed for ``tile_b`` (``--only goals,frozen``).

Timing
------

Slack of the rewired paths, from the ECO session's own extraction (``reports/11_eco_paths.rpt``
in each build):

===========================  ==============  =============  ============
Path through                 Setup SS (ps)   Hold SS (ps)   Hold FF (ps)
===========================  ==============  =============  ============
Status flop QN               748.9           75.7           28.3
AO21 (keep_n)                499.3           116.0          49.7
AOI22 (flop D)               499.3           80.6           33.6
NOR2 (read hit)              582.1           116.1          47.6
AO21 (response D)            349.4           116.1          47.6
AND2 (credit reserve)        203.9           286.1          133.2
===========================  ==============  =============  ============

Every rewired path meets hold with at least 28 ps, so no spare buffer pair was needed. The
flow's final report (``12_final_summary.txt``) gives these figures for the tile as a whole:

===================  ==========  ===============  ========
Figure (ps)          Revision A  After change 2   Both
===================  ==========  ===============  ========
Setup WNS, SS        57.3        57.3             57.3
Hold WNS, SS         11.5        11.5             11.5
Hold WNS, FF         9.9         9.9              9.9
Credit loop, SS      236.6       236.6            203.9
===================  ==========  ===============  ========

The credit loop loses 32.7 ps to the AND, whose spare stands 12.1 um from its nets, and keeps the
100 ps that the plan asks for. On the build of b634588 it lost 25.5 ps (229.0 to 203.5 ps).

Sign-off runs
-------------

On the build of b634588 the sign-off command's equivalence check left the 32 next states of
``u_tx_crc.crc_state``, which neither change touches, undecided in both configurations (32 of
5,162 registers). Synthesis of the patched RTL had built the CRC's XOR tree in another shape
than revision A's synthesis did, and the prover stopped at its conflict limit of 50,000. Three
attempts on revision B's side did not decide them: plain resynthesis; resynthesis built like
revision A's recorded choices (24 of 28 operators followed, the CRC's cones still about 8,700
cells each in another mix of cells); and ``patience = 4`` in a scratch copy of the
configuration, which left the prover's limit as it was. The team's equivalence checker proved
the patched RTL equal to its resynthesized netlist and that netlist equal to the final one
(``make tile-b-status-equiv``, ``make tile-b-equiv``), and stood in under tool rows.

The fourth attempt rebuilt revision A with the CRC, scrambler and descrambler kept as units
(run record ECO-ready synthesis of revision A). The check then passed on both configurations (6 of 6 items, 36 and
39 s, ``--only equiv``), the tool rows were taken off the pending list, and the clean-checkout
run holds the whole runs (run record Sign-off from a clean checkout). ``make tile-b-equiv`` still proves the
rebuilt ``tile_b`` with the team's checker (exit 0).

Own checks
----------

The checks ran through ``make tile-b-status-checks`` and ``make tile-b-checks`` on the final
netlist and layout of each build.

- Scan shift: all four chains shift in both builds (1,290 to 1,291 flops each, 5,162 in all).
- SLVT share: 0 of 22,748 cells in both builds.
- Reset: no control output unknown after reset, and no gated register misses its reset, on the
  RTL of each build.
- Spare area: the check takes revision B's final layout as a later revision of revision A's
  final layout and counts only the spares left unwired, over revision A's final cell area, where
  clock-tree and repair buffers count, with 2% and one spare flop needed in every region. Six
  spares are wired in ``tile_b``, and the least region keeps 2.21% and the least of the regions
  that revision B draws on 2.59%. On the build of b634588 the check read the placed tile (2.18%
  and 2.55%), and revision A's own final layout gave 1.90%.
- Kept units: every kept unit that no patch touches is text-identical in revision A's netlist
  and in the resynthesis (five in ``tile_b_status``, four in ``tile_b``).

Not run
-------

Nothing that this record names is left unrun: the whole sign-off runs of both configurations,
with the groups bench, gatesim, coverage, mutants, drc and lvs, the base-layer comparison and the
cluster with the revision-B tile ran in the clean-checkout run (run record Sign-off from a clean checkout). This
section, written before those runs on the build of b634588, had listed them as not run.
