Run P1: first pass of the partition to detailed route
=====================================================

The partition was synthesized, placed, given its clock tree and globally
routed from RTL a96bb10. Placement and global route met 1.111 ns at SS
after repair. Detailed routing on four threads did not converge and was
stopped after 105 minutes.

.. code-block:: text

   [INFO RSZ-0046] Found 2466 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6350 hold buffers.
   M2   203749   88779   43.57%   0 /  0 /  0
   M3   286421  130703   45.63%   0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 12063.
   [INFO DRT-0199]   Number of violations = 2472.
   [INFO DRT-0199]   Number of violations = 2034.
   [WARNING DRT-0120] Large net scan_en has 4103 pins which may impact routing performance.

Global route had no overflow, so the violations are local. Two causes were
found. Hold repair added about 5,900 buffers, 28% of the cells, most of
them in front of the SRAM inputs (about 50 ps of hold each) and on input
registers late in the tree, and they crowd M2 and M3 around the SRAM pin
columns. The scan enable reached 4,103 pins without a buffer, because it is
constant under the ``func`` constraints and repair skips constant nets.

Run P1a freed the platform's delay cells (HB1xp67 to HB4xp67) for hold
repair alone. Hold buffers fell from 6,350 to 2,891, but hold after the
tree was left at -70 ps (SS), and the incremental global route of the
following stage stopped on GRT-0229. The change was taken back.

Run P2 builds the scan enable's buffer tree under the ``shift``
constraints during placement (188 buffers), routes on twelve threads, and
sets the partition's aspect so that the strip comes to 6:1. Its hold
repair at the tree still added 5,555 buffers, and the repair after global
route left congested edges, which the incremental route now passes on to
the detailed router. Detailed routing fell much faster than in P1 but
stalled above 80 violations, and it was stopped during pass 6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11102.
   [INFO DRT-0199]   Number of violations = 2480.
   [INFO DRT-0199]   Number of violations = 2038.
   [INFO DRT-0199]   Number of violations = 331.
   [INFO DRT-0199]   Number of violations = 98.
   [INFO DRT-0199]   Number of violations = 82.

The remaining markers have not been located yet. The hold buffers remain
the first thing to reduce: a clock tree that balances the clock-gated
registers against the free ones, and the SRAM clocks taken earlier than
their input registers, would each remove most of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P1a
     - P2
   * - Hold buffers after the tree
     - 6,350
     - 2,891
     - 5,555
   * - Hold SS / FF after the tree (ns)
     - -0.018 / -0.027
     - -0.070 / -0.040
     - -0.019 / -0.026
   * - Detailed-route violations
     - 12,063, 2,472, 2,034, 1,540 (partial)
     - not reached
     - 11,102, 2,480, 2,038, 331, 98, 82

Not checked in these runs: GDS, the partition's views and any sign-off
check after placement.
