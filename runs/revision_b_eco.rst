Revision B ECOs
===============

Revision B is made by two scripts on the routed revision-A tile, built from the RTL at 280e55d.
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
``clknet_leaf_29_clk``, which traces to ``clk`` through buffers only, and its QN still drives the
next scan input of chain 2.

==========================  ==============  ==================  =======================================
Spare                       Cell            Place (um)          Function
==========================  ==============  ==================  =======================================
``spare_flop_1_3_0``        SDFHx1          36.45, 89.37        STATUS bit 6
``spare_AO21x1_1_3_4``      AO21x1          35.69, 89.10        ``keep_n = ~bit | write_status & wdata[6]``
``spare_AOI22x1_1_3_4``     AOI22x1         36.45, 89.10        ``d = ~reset & (idle_close_event | ~keep_n)``
``spare_NOR2x1_1_3_6``      NOR2x1          35.26, 88.56        ``bit & address == STATUS``
``spare_AO21x1_1_3_6``      AO21x1          35.26, 88.83        ORed into ``response_data[6]``
``spare_AND2x2_0_3_10``     AND2x2          15.77, 90.72        ``avail_frames[0] & ~rate_matched``
==========================  ==============  ==================  =======================================

The AOI22 takes the reset on both B inputs. Bit 6 of the read data is 0 at the STATUS address in
revision A, so the new term is ORed in at the response register's D pin, behind the
existing logic. Change 1 needs no spare inverter, because the QN of ``u_conn.rate_matched``
already carries the flag inverted. The AND's output replaces ``avail_frames[0]`` on the first OR
of ``credit_check``, which was that net's only load.

Three decoded nets of the register bank are taken by their synthesized names (``_05904_``
write_status, ``_05902_`` address not STATUS, ``_06748_`` a read out of reset). The script
checks the registers in each net's fan-in and stops if a new synthesis changed them. Register
outputs, the reset and the named nets ``avail_frames`` and ``idle_close_event`` are found by
name, and the nearest buffered copy of the right polarity is used.

Routing
-------

The router routed the touched nets again with no marker in either change, in about two seconds
each. Change 2 touched 13 nets (4 new, 8 that gained or lost a pin, and the spare tie net of
region 1_3). Change 1 touched 4. The sign-off frozen check counted 13 rerouted nets for
``tile_b_status`` and found every other wire as it was.

Timing
------

Slack of the rewired paths, from the ECO session's own extraction (``reports/11_eco_paths.rpt``
in each build):

===========================  ==============  =============  ============
Path through                 Setup SS (ps)   Hold SS (ps)   Hold FF (ps)
===========================  ==============  =============  ============
Status flop QN               758.4           69.7           26.0
AO21 (keep_n)                470.1           115.3          48.5
AOI22 (flop D)               470.1           88.7           33.7
NOR2 (read hit)              585.7           122.7          52.9
AO21 (response D)            279.2           122.7          52.9
AND2 (credit reserve)        203.5           306.2          147.6
===========================  ==============  =============  ============

Every rewired path meets hold with at least 26 ps, so no spare buffer pair was needed. The
flow's final report (``12_final_summary.txt``) gives these figures for the tile as a whole:

===================  ==========  ===============  ========
Figure (ps)          Revision A  After change 2   Both
===================  ==========  ===============  ========
Setup WNS, SS        52.3        52.3             52.3
Hold WNS, SS         18.6        18.6             18.6
Hold WNS, FF         6.8         6.8              6.8
Credit loop, SS      229.0       229.0            203.5
===================  ==========  ===============  ========

The credit loop loses 25.5 ps to the AND, whose spare stands 14.5 um from the OR, and keeps the
100 ps that the plan asks for:

::

   481.8 v u_pack.u_credit_check/_097_/Y (AO32x1_ASAP7_75t_R)
   531.2 v spare_AND2x2_0_3_10/Y (AND2x2_ASAP7_75t_R)
   567.2 v u_pack.u_credit_check/_101_/Y (OR3x1_ASAP7_75t_L)
   ...
   203.5   slack (MET)

Sign-off runs
-------------

Each run below was ``signoff run`` with ``--only`` on the build of that row, with its own output
folder under ``build/eco``. Three groups of each configuration ran side by side. The table holds
what had finished when this record was written.

=================  ===========  ================================================================
Configuration      Checks       Result
=================  ===========  ================================================================
``tile_b_status``  frozen       PASS, 0 cells added, removed, resized or moved, 13 nets rerouted
``tile_b_status``  rtl          PASS, 304 of 16,104 points on 20,000 random cycles
``tile_b_status``  equiv        ERROR, 32 of 5,162 registers undecided
``tile_b_status``  timing       PASS in all 8 checks, setup +57.1 ps (SS), hold +5.5 ps (FF)
``tile_b_status``  layout       PASS in placement, grid, macros, routing and power, antenna N/A
``tile_b``         frozen       PASS
``tile_b``         slack        PASS (36 of 36 items)
=================  ===========  ================================================================

The equiv check compares the final netlist with the resynthesized patched RTL. Its undecided
registers are the 32 bits of ``u_tx_crc.crc_state``, which neither change touches. Synthesis of
the patched RTL built the CRC's XOR tree in another shape than revision A's synthesis did, and
the prover stopped at its conflict limit. It found no counterexample, and the rtl check proves or
samples every point against the patched RTL. Building the patched RTL like revision A's
synthesis (its recorded choices, 24 of 28 operators followed) left the same 32 registers
undecided, and the CRC's fan-in cones still differ (about 8,700 cells in each netlist, in
another mix of cells). A third try set ``patience = 4`` in a scratch copy of the configuration:
the prover's command kept its limit of 50,000 conflicts, so we stopped that run.

The team's equivalence checker decides them. ``make tile-b-status-equiv`` proves the patched RTL
equal to its resynthesized netlist (under a minute) and that netlist equal to the final netlist
of the ECO with ``scan_en`` at 0 (under a minute), and ``make tile-b-equiv`` does the same for
both changes. Both pass. The same script, given revision A's final netlist in place of
revision B's, does not prove it equal to the resynthesized ``tile_b_status`` netlist. The equiv
items of both configurations stand in ``signoff/pending`` as tool rows, with these proofs in
their place.

Own checks
----------

The checks ran through ``make tile-b-status-checks`` and ``make tile-b-checks`` on the final
netlist and layout of each build.

- Scan shift: all four chains shift in both builds (1,290 to 1,291 flops each, 5,162 in all).
- SLVT share: 0 of 22,150 cells in both builds.
- Reset: no control output unknown after reset, and no gated register misses its reset, on the
  RTL of each build.
- Spare area: the check now takes revision B's final layout as a later revision of revision A's
  placed tile and counts only the spares left unwired, over revision A's placed cell area, with
  2% and one spare flop needed in every region. Six spares are wired in ``tile_b``, and the least
  region keeps 2.18% and the least of the regions that revision B draws on 2.55% (region 1_3,
  one spare flop left). Judged on the final layouts, where clock-tree and repair buffers count
  as cell area, revision A itself gives 1.90%. The check is held to the placed tile in both
  revisions.

Not run
-------

- Whole sign-off runs of either configuration, and the groups bench, gatesim, coverage,
  mutants, drc and lvs.
- The ir check of ``tile_b_status``, and the equiv, rtl, other timing and layout checks of
  ``tile_b``, had not finished when this record was written.
- The base-layer comparison of the two GDS files with revision A.
- The cluster with the revision-B tile.
