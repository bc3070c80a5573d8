Revision B of the 1.1 GHz grade
===============================

Both revision-B changes were laid on the grade's routed tile by the unchanged ECO scripts, and the
fallback clusters of both grades were built on their frozen layouts. Every figure below comes
from one working build, made from RTL in an empty build folder at 59cbd50 and carried on by the
commits of this record, unless a row names another run. Those commits rebuilt none of the four
released layouts, whose digests held to the end.

Released masks
--------------

The machine had lost every earlier build, so the four frozen starts were rebuilt from the
checkout (``make handoff-a handoff-b``, ``make handoff-grade``). Their final DEFs have the
digests of the clean-checkout run of 59cbd50, which ``signoff/released_masks.txt`` records. The
clean-checkout runs of d273c07 and 2f768b9 kept no digest, and their build folders are gone. The
run of 2f768b9 found its ``tile`` and ``cluster`` byte for byte those of a build of d273c07, and
59cbd50 holds the code of 2f768b9.

==================  ================================================================  ========
Configuration       Final DEF sha256, 59cbd50 and this rebuild                         Agree
==================  ================================================================  ========
``tile``            0abae7fb6c55b5bd1cae2a71af47422e9d8e88231d8aa074c73fb5d4f841d7a1  yes
``cluster``         843c2ce83932c39ae8a6a65b13fb0db3077d90b251bcd4aa162b358100b3b9a4  yes
``tile_1100``       93bbe5ea20c8bb612a04e96de398045290a06f00324a3304b04ca85d4045bfef  yes
``cluster_1100``    1a682d13ed3597744e3af48b6da9ae2f2cb594b136d013dc28e26856c6d8f0ad  yes
==================  ================================================================  ========

Each ECO stage and each cluster import checks its start's digest before it runs, and
``make released-masks`` checks all four after every build of ``make signoff``. The check passed
in every stage of this record, and again after both grade B tiles and clusters were built. It
failed, as it must, on a copy of the grade's final DEF with one filler moved by a site
(``def_digest_differs 1``).

Equivalence first
-----------------

Before any other work the grade's revision-B source trees were built (``make grade-b-sources``),
both ECO stages ran on the grade's routed tile, each tile was resynthesized from its patched RTL
with the grade's settings, revision A's operator choices and port times, and the sign-off
command's ``equiv`` and ``rtl`` checks ran alone (``signoff run signoff/tile_1100_b_status.toml
--only equiv,rtl`` and the same for ``tile_1100_b``).

==========================  ========================  ========================  ==========================
Compare points              ``tile_1100_b_status``    ``tile_1100_b``           Released tiles
==========================  ========================  ========================  ==========================
``equiv``, outputs          372 of 372                372 of 372
``equiv``, registers        5,159 of 5,159            5,159 of 5,159
``equiv``, clocks, resets   5,146 and 5,146           5,146 and 5,146
``equiv``, macro inputs     278 of 278                278 of 278
``rtl``, outputs            372 of 372                372 of 372                372 of 372
``rtl``, registers          4,849 of 5,159            4,849 of 5,159            4,849 of 5,158
                                                                                (``tile_1100``), 4,851
                                                                                of 5,157 (``tile_b``)
``rtl``, random cycles      0 differences in 64       0 differences in 64       the same
                            runs of 20,000            runs of 20,000
==========================  ========================  ========================  ==========================

The ``equiv`` check, the final netlist against the resynthesis, decided every point in both tiles
(68 and 91 s). The patched ``rate_match`` was rebuilt flat and proved, so H4's concern did not
arise.

The ``rtl`` check, the patched RTL against the resynthesis, passes, but leaves 310 of its 16,101
compare points to 20,000 random cycles in each tile: the scrambler's and descrambler's data and
state (101, 98, 16 and 16 bits), the transmit and receive CRC state (32 and 32), and 15 credit
registers of the connection unit. The same units stay undecided in the released ``tile_1100``
(309 points) and ``tile_b`` (306), so revision B adds none. These cones are XOR trees that the
RTL writes as loops and synthesis builds in another shape, and the kept units must stay gate for
gate as revision A's masks hold them. Three attempts:

1. The equivalence tool on the same step (``make grade-b-equiv``): the patched RTL against the
   resynthesis, and the resynthesis against the final netlist, in both tiles. All four proofs
   ended EQUIVALENT (exit 0), with registers free and every output and register compared.
2. The sign-off check with eight times its patience, on ``tile_1100_b_status`` (a copy of its
   configuration with ``patience = 8``): 4,849 of 5,159 registers again, in 1,720 s against
   429 s.
3. The sign-off check on a plain resynthesis of ``tile_1100_b_status``, without revision A's
   operator choices and port times (18,495 cells, ``-D build`` on a trial folder): 4,849 of 5,159
   again. The undecided points follow the XOR trees of the RTL, not the shape that synthesis
   gives them, and a resynthesis can't be the fix.

The sign-off command passes the check, and the item stays listed in the README's open items with
its counts. The equivalence tool's proofs stand in for the 310 points, and ``make signoff`` runs
them for both grades' revision-B tiles (``make tile-b-status-equiv tile-b-equiv grade-b-equiv``).

ECO paths
---------

Both scripts ran unchanged. Change 2 used the spare flop, two AO21, an AOI22 and a NOR2 of region
1_3, change 1 an AND2 of the same region, and both reported every path through their spares at SS
and at FF, from the ECO's own extraction (``build/tile_1100_b_status/logs/11_eco.log`` and
``build/tile_1100_b/logs/11_eco.log``). No cell was added, removed, resized or moved
(119,808 cells).

=========================================  ===========  ==========  ===========  ==========
Path through                               Setup at SS  Hold at SS  Setup at FF  Hold at FF
=========================================  ===========  ==========  ===========  ==========
``spare_flop_1_3_1/QN`` (STATUS bit 6)     663.3        67.0        776.7        23.5
``spare_AO21x1_1_3_7/Y``                   457.7        121.3       679.7        51.9
``spare_AOI22x1_1_3_5/Y``                  457.7        90.2        679.7        37.3
``spare_NOR2x1_1_3_7/Y``                   474.1        144.1       685.0        63.0
``spare_AO21x1_1_3_1/Y``                   251.7        140.9       556.7        60.8
``spare_AND2x2_1_3_1/Y`` (change 1)        139.5        245.9       471.3        124.9
=========================================  ===========  ==========  ===========  ==========

The new AND keeps 124.9 ps of hold at FF, the corner that the trial of release 1.2 left out (H5).
The least hold of any ECO path is the status flop's 23.5 ps at FF.

Sign-off
--------

Each new configuration ran whole, one run at a time, the first time with ``--record`` so that
``runs/signoff.csv`` holds its figures. ``tile_1100_b_status`` ran first without a row, which
failed only its record check, and again with ``--record`` once the others were done.
``cluster_1100_b_status`` then failed only its levels check, on the tile's first run, and ran
again on the tile's passing run. ``tile_b_status`` ran again for ``cluster_b_status``, whose
levels check needs it.

::

   SIGNOFF PASS tile_1100_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tile_b_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b_status: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cluster_1100_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile_1100_b_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1100_b_status: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the report of ``tile_1100_b``::

   PASS  frozen       7 of 7 items passed
         ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   PASS  goals        10 of 10 items passed
         cells_added, cells_removed, cells_resized, cells_moved: 0 (at most 0)
   PASS  equiv        6 of 6 items passed
   PASS  power        total: 17.74 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 0.348 % (at most 2), drop/VSS 0.340 % (at most 2)
   PASS  slack        setup/func/SS 0.027237 ns, xb_tx_eof to u_conn.tx_path_frames[5]$_SDFF_PP0_/D
                      hold/func/SS 0.012385 ns, xb_tx_data[33] to u_rm_tx.s0_data[33]$_DFF_P_/D
   PASS  mutants      30 of 30 and 20 of 20 caught

=========================  ====================  =========================  ==================  ======================  ===============  ===============
Figure                     ``cluster_b_status``  ``cluster_1100_b_status``  ``cluster_1100_b``  ``tile_1100_b_status``  ``tile_1100_b``   Limit
=========================  ====================  =========================  ==================  ======================  ===============  ===============
Setup slack at SS, ps      +62.9                 +30.7                      +30.7               +27.3                   +27.2            0
Hold slack, ps             +5.9                  +6.6                       +6.6                +8.2                    +8.2             0 (target 5)
Power at the workload, TT  133.5 mW              148.1 mW                   148.1 mW            17.74 mW                17.74 mW         18.0 mW (tile)
IR drop, worse rail        0.22%                 0.25%                      0.25%               0.35%                   0.35%            1%, 2% (tile)
Synthesized cells          7,421                 7,574                      7,574               18,177                  18,185           15,000, 36,000
=========================  ====================  =========================  ==================  ======================  ===============  ===============

The new clusters' mutant runs catch 19 of 20 in control logic, and 28 of 30 (``cluster_b_status``,
``cluster_1100_b``) or 27 of 30 (``cluster_1100_b_status``). They leave mutants 15, 27 (26 at the
grade, numbered after the grade's patch) and 90, as the released clusters do. Mutant 12 is set
aside by the command's rule for RAM pins in the first two and survives in the third, as it does
in ``cluster`` and ``cluster_1100``: that analysis does not always finish at this size.
The tiles' synthesized cells are those of each resynthesis from the patched RTL, the layout's
cells being revision A's. Each cluster counts its tiles with the power of the tile's own run, and
the B tiles' power equals revision A's to the figure given, since only wires changed.

Targets
-------

===  ===================================================  ==============================================  ======
#    Target                                               Result                                          Status
===  ===================================================  ==============================================  ======
1    SIGNOFF PASS, five new configurations, frozen goals  PASS on all five, in both modes at each         met
     at 0                                                 grade's period; frozen goals 0 in both tiles
2    Base layers through V0 against revision A            17 layers of each grade tile and cluster, 16    met
                                                          of ``cluster_b_status``, no XOR shape
3    Final netlist proved equal to the resynthesis,       ``equiv`` decided every point; ``rtl`` leaves   met,
     every point decided; kept units gate for gate        310 points to random cycles (above); kept       see
                                                          units 5 of 5 and 4 of 4                         above
4    Flat timing: setup not negative, hold 5 ps or more   ``cluster_b_status`` +52.9, +8.3;               met
                                                          ``cluster_1100_b_status`` +18.0, +8.8;
                                                          ``cluster_1100_b`` +18.2, +8.8
5    Port-register spread within 5% of the period         23.5 and 17.9 ps (bar 50); 24.0 and 21.0 ps in  met
                                                          both grade clusters (bar 45)
6    Credit loop at SS on the final layout                ``tile_1100_b`` 139.5 ps, through the AND       met
                                                          139.5 ps (bar 100); ``tile_1100_b_status``
                                                          159.0 ps (bar 133)
7    Sign-off hold 5 ps or more, no hold buffer added     +5.9 to +8.2 ps; no cell added                  met
8    Spares: 2% of every region unwired in                least region 2.29%, least region that           met
     ``tile_1100_b``                                      revision B draws on 2.80%
9    Tile power at most 18.0 mW, IR drop in limits        17.74 mW, 0.35%                                 met
10   Own checks: scan shift, reset, bench figures, SLVT   every check passed on each new tile and         met
                                                          cluster; SLVT 10.0% and 0%
11   The seven released configurations rebuild with       the clean-checkout run of ae7891f: released     met
     their figures and digests                            digests, record checks passed
===  ===================================================  ==============================================  ======

Rebuild from a fresh clone
--------------------------

After the last code change, ``make handoff`` ran in a fresh clone of 06af33e with an empty build
folder and an empty HOME (1,161 s, exit 0). It built all twelve configurations' views and the
hand-off, and the eight digest checks inside its ECO stages and cluster imports passed. The final
DEFs of all twelve are byte for byte those of the working build above, on which the five new
configurations were signed off. The sign-off runs and own checks of ``make signoff`` did not run
there.

CI
--

A dry run of ``bash .ci/run`` in a fresh clone of 0bc0011, with an empty HOME and the lock
beside it, passed 49 of 49 steps in 1,470 s, with a cluster sign-off run beside it. The
revision-B lane took 1,370 s and the longest, the cluster lane, 1,416 s. An earlier dry run of
e8aa0b3, with the new benches all in the revision-B lane, passed 49 of 49 in 2,413 s under
heavier load, which is why they were spread over the lanes. The commits after 0bc0011 change
only ``make signoff`` and documents.

What was not run
----------------

- The clean-checkout ``make signoff`` of the twelve configurations ran after this record, from a
  fresh clone of ae7891f, with the five new configurations under the release bars. Run record
  Sign-off from a clean checkout of release 1.3 gives it: SIGNOFF PASS on all twelve, every own
  script passing, the same final DEFs and figures as here, and 3 h 59 min in all. Release 1.3 is
  marked on ae7891f.
- Every sign-off run of this record ran alone, with other work beside it, so the run times above
  are longer than on a quiet machine.
- The digest check was seen to fail on a changed DEF by itself, not inside an ECO stage, whose
  recipe runs the same command first.
- No picture of the B steppings was drawn in this record's runs. The picture of ``tile_1100_b``
  came later (``make grade-b-picture``, from the same final DEF). It differs from the grade's
  revision A in metal only, in a few routes around region 1_3.
