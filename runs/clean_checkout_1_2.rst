Sign-off from a clean checkout of release 1.2
=============================================

We ran ``make signoff`` once in a fresh clone of 2f768b9, with an empty build folder and an
empty HOME, from 07:39 to 10:20. The run synthesized, placed and routed release 1.1's tile and
cluster, applied both ECO scripts to the routed tile, resynthesized both patched trees, built the
1.1 GHz grade from its patched RTL at both levels, wrote every view and the hand-off, ran the
sign-off command on the seven configurations, and then every own script, the grade's included.
The run did not record: each sign-off run compared its figures with the rows of
``runs/signoff.csv`` at 2f768b9. The work tree stayed clean but for the tables that the own
scripts write (``runs/checks.csv``, ``runs/checks_1100.csv``).

Release 1.1 as released
-----------------------

The final DEFs of ``tile`` and ``cluster`` in this run are byte for byte those of a build of
d273c07 made in another clone on the same day (``make tile-final cluster-final`` at e69274d,
whose code is d273c07's). The five released configurations passed with their recorded release
1.1 figures, the record check included, and their sign-off figures are those of the table of
release 1.1.

Sign-off
--------

::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_b_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS tile_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================  =======  ========  ===========  ============  ============  =============
Figure                 tile     cluster   tile_1100    cluster_1100  Limit         Unit
=====================  =======  ========  ===========  ============  ============  =============
Period of ``clk``      1.000    1.000     0.909        0.909                       ns
Setup slack, SS        63.8     62.9      27.2         30.7          0             ps
Hold slack, SS and FF  6.7      5.9       8.2          6.6           0             ps
Power, TT              15.99    133.5     17.74        148.1                       mW (estimate)
Leakage, TT            0.266    0.003     0.287        0.004                       mW (estimate)
IR drop, worse rail    0.34     0.22      0.35         0.25          2 (tile), 1   % (estimate)
Synthesized cells      18,405   7,421     18,591       7,574         36,000, ...   cells
Die area               9,735    93,401    9,735        93,401        10,000, ...   um2
Mean clock arrival SS  204.7    345.9     211.0        343.9                       ps
=====================  =======  ========  ===========  ============  ============  =============

The cluster's leakage is that of its own cells. Each tile counts in the cluster's power with the
power of its own run. The grade's cluster mutants run left the survivors 12, 15, 26 and 90, as in
release 1.1 (26 is release 1.1's 27, ``used_rows[8]`` stuck at 0, numbered after the patch's
logic).

Excerpts of the grade tile's sign-off report (power, IR drop and clocks)::

   power        total: 17.74 mW on the run test=workload, mode func, corner TT
                the workload test=workload runs clk at 0.91 ns, and the mode func signs it
                off at 0.909 ns
   figures      internal 6.23, switching 4.63, leakage 0.287, clock 1.68,
                sequential 4.26, combinational 4.94, macros 6.86 mW
   ir           drop/VDD: 0.348 % (at most 2), 2.44 mV at input929 (13.77, 0.54)
   clocks       port_skew/func/SS/clk: 0.012059 ns (at most 0.04545),
                u_rm_tx.g_tx_input.skid_beat[103]$_DFF_P_/CLK at 0.1989, mean 0.211;
                0 of 823 port registers over

Own scripts
-----------

Every own script passed on the builds of the same run (``make signoff`` exit 0 after 9,652 s).
The released configurations' 91 figures in ``runs/checks.csv`` came out as recorded.

=========================================  ======================  ==========================
Check                                      Release 1.1 (A and B)   1.1 GHz grade
=========================================  ======================  ==========================
Reset, unknown control outputs             0, all levels           0, tile and cluster (1)
Scan shift                                 4 and 34 chains         4 and 34 chains
SLVT share                                 0% everywhere           10.0% tile, 0% cluster
Spares on the final layout, least region   2.46%                   2.29%
Spares, least region that revision B uses  3.04% (A), 2.88% (B)    3.03%
Tile utilization (floorplan check)         52.5%                   52.8% in the given die
Cluster north channel, south strip         11.81 um, 3.31 um       11.81 um, 3.31 um
Flat timing, setup SS, hold FF             +52.9 ps, +8.3 ps       +17.8 ps, +8.8 ps
Flat timing in shift, setup SS, hold FF    +841.1 ps, +8.3 ps      +847.4 ps, +8.8 ps
Port-register spread, SS and FF            23.5 ps, 17.9 ps        24.0 ps, 21.0 ps
LEF against release 1.1's                                          equal: outlines, classes,
                                                                   681 and 4,716 pins, shapes
Bench figures                              pass                    pass
Base layers through V0                     16 layers, no XOR
Kept units text-identical                  5 of 5, 4 of 4
=========================================  ======================  ==========================

(1) The reset check of the grade's RTL (``make tile_1100-reset cluster_1100-reset``) was added
to ``make grade-checks`` after this run, at 226fd43, and ran on the same patched RTL in the
working tree. It is not part of this run.

The LEF comparison found the obstructions alone to differ (10 against 12 layers in the tile, 11
against 13 in the cluster), as the routing inside does. Cells by threshold voltage and class
(``make grade-cells``) are in the README's table of release 1.2.

Release bars
------------

After the run we ran ``signoff run signoff/NAME.toml --release --out build/release/NAME`` on the
grade's builds in the same clone, one after the other, from 10:20 to 10:56. The release runs
compare each figure with the rows of ``runs/signoff.csv``.

::

   SIGNOFF PASS tile_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both configurations of the grade pass the release bars, the record check included, with nothing
on the pending list. Release 1.2 is marked on 2f768b9. The release runs of release 1.1's five
configurations were not repeated. The final DEFs of ``tile`` and ``cluster`` here are those of a
d273c07 build, and all five sign-off runs above passed with the record check.

CI
--

``bash .ci/run`` in another clean clone of 2f768b9 with an empty HOME, beside the run above:
42 of 42 steps passed, in 1,045 s of wall time on the shared machine. A second dry run, in a
clean clone of eaabcf9 (2f768b9 with the records of this run and the grade's reset check), passed
42 of 42 in 821 s.
