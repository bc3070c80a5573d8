Runs
====

Each run that decided something has a record beside this file. WNS and TNS are setup at the
slow corner, hold is the worst hold slack over both corners, all in ps. Figures come from the
flow's own reports at the stage reached, or from the sign-off command where the record says so.
Overflow counts gcell edges over their real capacity after global routing, and DRC counts the
router's markers after detailed routing. Area is the design area that the flow reports in um2,
which holds the cells, the taps and the two SRAMs (2,809 um2). For the cluster it holds its own
cells and taps and the eight tiles (74,208 um2).

===============================  =============  ======  ======  ====  ========  ===  =====
Run                              Stage reached  WNS     TNS     Hold  Overflow  DRC  Area
===============================  =============  ======  ======  ====  ========  ===  =====
`tile_cts_sram_clock`_ (off)     09_cts         -9.1    -73     10.0                 6466
`tile_cts_sram_clock`_ (on)      12_final       9.5     0       9.6   0         0    6334
`tile_first_route`_              12_final       12.1    0       10.6  0         0    6371
`tile_first_route`_ (sign-off)   12_final       11.5    0       9.6   0         0
`tile_reset_paths`_ (stop)       10_groute      -34.3   -2367   10.8  0              6355
`tile_reset_paths`_ (11_eco)     12_final       -16.4   -277    12.5  0         0    6393
`tile_reset_paths`_ (sign-off)   12_final       -15.2   -159    10.9  0         0
`cluster_trial_place`_           08_place       75.9    0       16.2                 75980
`cluster_route`_ (1)             12_final       23.4    0       13.4  0         0    76183
`cluster_route`_ (1, sign-off)   12_final       20.6    0       12.5
`cluster_route`_ (2)             12_final       18.7    0       10.1  0         0    76235
`cluster_route`_ (2, sign-off)   12_final       26.3    0       7.3
`cluster_route`_ (3)             12_final       35.3    0       10.2  0         0    77555
`cluster_route`_ (3, sign-off)   12_final       33.6    0       11.3
`cluster_route`_ (4)             12_final       64.4    0       10.0  0         0    79190
`cluster_route`_ (4, sign-off)   12_final       66.0    0       5.4
`flat_timing`_ (cluster 3)       12_final       23.0    0       10.3
`tile_place_timing`_ (first)     08_place       -617.6  -64237                       6319
`tile_place_timing`_ (now)       08_place       -18.5   -392                         6302
`tile_credit_loop_region`_       08_place       -7.9
`tile_repair_price`_ (default)   12_final       -20.0   -385    10.7  0         0    6495
`tile_repair_price`_ (higher)    12_final       -17.3   -85     10.3  0         0    6510
`tile_repair_price`_ (sign-off)  12_final       -14.6   -69     9.5   0         0    6510
`tile_reset_register`_           12_final       74.3    0       4.2   0         0    6541
`tile_reset_register`_ (s/o)     12_final       80.2    0       4.7   0         0
`first_full_pass`_ (tile)        sign-off       80.2    0       4.7   0         0
`first_full_pass`_ (cluster)     sign-off       51.5    0       12.3  0         0
`first_full_pass`_ (flat)        12_final       36.0    0       10.5
`connection_boundaries`_ (tile)  12_final       52.3    0       6.8   0         0
`connection_boundaries`_ (s/o)   sign-off       58.1    0       5.9   0         0
`connection_boundaries`_ (clu.)  sign-off       53.0    0       4.3   0         0
`connection_boundaries`_ (flat)  12_final       36.4    0       10.0
`cluster_hold_buffers`_ (old)    12_final       51.2    0       8.0   0         0
`cluster_hold_buffers`_ (new)    12_final       55.0    0       9.8   0         0
`cluster_hold_buffers`_ (s/o)    sign-off       65.2    0       8.8
`revision_b_eco`_ (both)         12_final       52.3    0       6.8   0         0
`eco_ready_synthesis`_ (tile)    12_final       57.3    0       9.9   0         0    6631
`eco_ready_synthesis`_ (s/o)     sign-off       63.0    0       8.0   0         0
`eco_ready_synthesis`_ (clu.)    12_final       63.9    0       6.5   0         0    80033
`eco_ready_synthesis`_ (c. s/o)  sign-off       71.6    0       7.1
`clean_b634588`_ (tile)          sign-off       58.1    0       5.9   0         0
`clean_b634588`_ (cluster)       sign-off       65.2    0       8.8   0         0
`clean_b634588`_ (tile_b_st.)    sign-off       57.1    0       5.5   0         0
`clean_b634588`_ (tile_b)        sign-off       56.3    0       5.9   0         0
`clean_b634588`_ (cluster_b)     sign-off       65.2    0       8.8   0         0
`clean_b634588`_ (flat A, B)     12_final       55.0    0       10.0
`clean_eb3d99e`_ (tile)          sign-off       63.0    0       8.0   0         0
`clean_eb3d99e`_ (cluster)       sign-off       71.6    0       7.1   0         0
`clean_eb3d99e`_ (tile_b_st.)    sign-off       63.0    0       8.3   0         0
`clean_eb3d99e`_ (tile_b)        sign-off       63.0    0       8.3   0         0
`clean_eb3d99e`_ (cluster_b)     sign-off       71.6    0       7.1   0         0
`clean_eb3d99e`_ (flat A, B)     12_final       63.9    0       7.6
`power_recovery`_ (trial u200)   12_final       59.8    0       8.3   0         0    6554
`clean_checkout`_ (tile)         sign-off       63.8    0       6.7   0         0
`clean_checkout`_ (cluster)      sign-off       62.9    0       5.9   0         0
`clean_checkout`_ (tile_b_st.)   sign-off       63.8    0       6.7   0         0
`clean_checkout`_ (tile_b)       sign-off       63.2    0       6.7   0         0
`clean_checkout`_ (cluster_b)    sign-off       62.9    0       5.9   0         0
`clean_checkout`_ (flat A, B)    12_final       52.9    0       8.3
`grade_1100`_ (g1, tile)         08_place       -37.5   -40
`grade_1100`_ (t3, tile)         12_final       12.6    0       8.3
`grade_1100`_ (t4, tile)         12_final       -4.1    -15.7   8.1
`grade_1100`_ (t5, tile)         12_final       28.0    0       8.1             0
`grade_1100`_ (t5, tile s/o)     sign-off       27.2    0       8.2             0
`grade_1100`_ (t5, cluster)      12_final       27.6    0       10.0
`grade_1100`_ (t5, clu. s/o)     sign-off       30.7    0       6.6
`grade_1100`_ (t5, flat)         12_final       17.8    0       8.8
`clean_1_2`_ (tile_1100)         sign-off       27.2    0       8.2             0
`clean_1_2`_ (cluster_1100)      sign-off       30.7    0       6.6
`grade_b`_ (tile_1100_b_status)  sign-off       27.3    0       8.2             0
`grade_b`_ (tile_1100_b)         sign-off       27.2    0       8.2             0
`grade_b`_ (cluster_1100_b)      sign-off       30.7    0       6.6
`grade_b`_ (cluster_b_status)    sign-off       62.9    0       5.9
`clean_1_2`_ (flat, grade)       12_final       17.8    0       8.8
`clean_1_3`_ (tile_1100_b_st.)   sign-off       27.3    0       8.2             0
`clean_1_3`_ (tile_1100_b)       sign-off       27.2    0       8.2             0
`clean_1_3`_ (cluster_1100_b)    sign-off       30.7    0       6.6
`clean_1_3`_ (cluster_b_status)  sign-off       62.9    0       5.9
`clean_1_3`_ (flat, grade B)     12_final       18.0    0       8.8
`tile_clock_arrival`_ (as is)    12_final       46.6    0       8.7             0    6611
`tile_clock_arrival`_ (24)       12_final       46.4    0       8.3             0
`tile_clock_arrival`_ (> 140)    12_final       50.4    0       8.1             0    6606
`repairs`_ (161182b tile)        12_final       50.4    0       8.1             0    6606
`repairs`_ (161182b cluster)     12_final       50.9    0       10.0            0    80075
`repairs`_ (161182b tile s/o)    sign-off       54.3            7.0
`repairs`_ (tile)                12_final       57.5    0       8.1             0    6596
`repairs`_ (cluster)             12_final       47.7    0       10.1            0    79845
`repairs`_ (tile_1100)           12_final       26.4    0       8.1             0    6640
`repairs`_ (cluster_1100)        12_final       5.6     0       10.1            0    79809
`repairs`_ (tile, s/o)           sign-off       57.4            6.5
`repairs`_ (cluster, s/o)        sign-off       52.5            11.0
`clean_1_4`_ (tile)              sign-off       57.4    0       6.5             0
`clean_1_4`_ (cluster)           sign-off       52.5    0       11.0
`clean_1_4`_ (tile_1100)         sign-off       25.2    0       8.1             0
`clean_1_4`_ (cluster_1100)      sign-off       0.3     0       10.5
`clean_1_4`_ (flat A, B)         12_final       47.7    0       8.5
`clean_1_4`_ (flat, grade)       12_final       -7.0    -24.9   10.4
`clean_1_4`_ (348c0a4 c_1100)    12_final       21.7    0       10.1
`clean_1_4`_ (348c0a4 c_1100)    sign-off       14.4    0       10.5
`clean_1_4`_ (348c0a4 flat gr.)  12_final       9.1     0       10.4
`refused`_ (bd82082 tile)        12_final       62.0    0       8.1             0    6590
`refused`_ (bd82082 cluster)     12_final       41.8    0       10.1            0    79819
`refused`_ (tile)                12_final       33.3    0       8.3             0    6565
`refused`_ (cluster)             12_final       42.8    0       10.0            0    79767
`refused`_ (tile_1100)           12_final       13.0    0       8.1             0    6611
`refused`_ (cluster_1100)        12_final       25.3    0       10.3            0    79741
`refused`_ (tile, s/o)           sign-off       52.0    0       8.2             0
`refused`_ (cluster, s/o)        sign-off       43.3    0       10.9
`refused`_ (tile_1100, s/o)      sign-off       11.0    0       7.6             0
`refused`_ (cluster_1100, s/o)   sign-off       28.8    0       7.8
`refused`_ (flat A, B)           12_final       33.3    0       6.3
`refused`_ (flat, grade)         12_final       25.3    0       9.4
===============================  =============  ======  ======  ====  ========  ===  =====

.. _tile_cts_sram_clock: tile_cts_sram_clock.rst
.. _tile_place_timing: tile_place_timing.rst
.. _tile_credit_loop_region: tile_credit_loop_region.rst
.. _tile_first_route: tile_first_route.rst
.. _tile_reset_paths: tile_reset_paths.rst
.. _cluster_trial_place: cluster_trial_place.rst
.. _cluster_route: cluster_route.rst
.. _tile_repair_price: tile_repair_price.rst
.. _flat_timing: flat_timing.rst
.. _tile_reset_register: tile_reset_register.rst
.. _first_full_pass: first_full_pass.rst
.. _connection_boundaries: connection_boundaries.rst
.. _cluster_hold_buffers: cluster_hold_buffers.rst

The record `cluster_mutants`_ (the cluster bench's surviving mutants) has no row.

.. _cluster_mutants: cluster_mutants.rst
.. _revision_b_eco: revision_b_eco.rst
.. _clean_b634588: clean_checkout_b634588.rst
.. _clean_eb3d99e: clean_checkout_eb3d99e.rst
.. _clean_checkout: clean_checkout.rst
.. _power_recovery: power_recovery.rst

The records of release 1.0's and release 1.1's power, cells and clock arrival
(`power_breakdown`_, `power_breakdown_1_1`_), of the cluster's hold buffers in both releases
(`cluster_hold_buffers_1_0`_, `cluster_hold_buffers_1_1`_) and of the connection unit's clock
gates (`conn_unit_clock_gates`_) have no row.

.. _power_breakdown: power_breakdown.rst
.. _power_breakdown_1_1: power_breakdown_1_1.rst
.. _cluster_hold_buffers_1_0: cluster_hold_buffers_1_0.rst
.. _cluster_hold_buffers_1_1: cluster_hold_buffers_1_1.rst
.. _conn_unit_clock_gates: conn_unit_clock_gates.rst
.. _eco_ready_synthesis: eco_ready_synthesis.rst
.. _grade_1100: grade_1100.rst
.. _clean_1_2: clean_checkout_1_2.rst
.. _grade_b: grade_revision_b.rst
.. _clean_1_3: clean_checkout_1_3.rst

The record of the grade's ready selects in the rate match (`grade_ready_select`_), the
transmit ready and the receive gate enables, with its proofs and directed tests, has no row.

.. _grade_ready_select: grade_ready_select.rst

The record of the grade's hold buffers (`grade_hold_buffers`_), traced from the released
layouts for a next base, has no row.

.. _grade_hold_buffers: grade_hold_buffers.rst
.. _tile_clock_arrival: tile_clock_arrival.rst

The `repairs`_ rows marked 161182b are the build of that commit, whose 1.0 GHz tile followed the
53% target to a die 54.108 um wide. The other `repairs`_ rows are the release's working build of
2d63e83's code, whose four final DEFs have the recorded digests. Its sign-off rows ran only the
command's timing and clock checks.

.. _repairs: connection_repairs.rst
.. _clean_1_4: clean_checkout_1_4.rst
.. _earlier_releases: earlier_releases.rst

The `clean_1_4`_ rows are the clean-checkout runs of 2d63e83 and of ec6d162, and its rows marked
348c0a4 the working build of that commit, on which the grade's clusters were laid out again after
their setup ECO. The run of ec6d162 is the release's sign-off. The README's sections of releases 1.0 to 1.3 moved to `earlier_releases`_, which has
no row.

The `refused`_ rows marked bd82082 are the working build of that commit, whose 1.0 GHz tile lost
region 1_0's spare flop. The other `refused`_ rows are the working build of f4e7b06, whose four
final DEFs have the recorded digests.

.. _refused: address_refused.rst
