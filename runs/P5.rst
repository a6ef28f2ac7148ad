Runs P5 to P11: the partition with its south pins over the whole edge
=====================================================================

Run T4 overflowed the top's global route where the crossbar chains leave
the partitions, because the 323 south pins stood in about 23 um between the
two 64x256 SRAMs. Runs P5 to P11 lift those SRAMs off the south edge and
spread the pins over the edge, budget the inputs from the band by group,
and close what each run left. The RTL is that of the RTL freeze.

Floorplan
---------

The 64x256 SRAMs stand against the west and east edges 19.44 um above the
south edge, with the 64x28 column on the west one. The 297 flit bits cover
the south edge in field order, and the 26 control pins stand beside the
clock at its centre, near the request and reset logic. Two lifts failed
first. With the pins in one list (P5 to P7) the request pins went to the
west end, 132 um from their registers, and missed setup by 38 ps at global
route. A lift of 20.0 um (P8) put one SRAM read pin against the SRAM's own
M4 supply, which left six routing violations. The lift is now whole steps
of 2.16 um.

Port budgets
------------

The inputs from the band take a minimum of 30 ps after the mean clock and
the tokens half the period (Design plan, section Port budgets). Sign-off
holds the SDC to these budgets. The setup miss of P4 on ``cfg_threshold``
and its hold miss on ``cfg_enable`` do not return in P9.

Hold buffers
------------

Hold buffers by the class of endpoint that they serve
(``scripts/hold_classes.tcl``), counted on the final databases:

.. list-table::
   :header-rows: 1

   * - Class
     - P4
     - P5 (tree)
     - P9
   * - scan inputs (SI)
     - 2,088
     - 2,108
     - 2,288
   * - SRAM inputs
     - 33
     - 489
     - 0
   * - registers behind a clock gate
     - 36
     - 35
     - 35
   * - input ports
     - 75
     - 77
     - 115
   * - other logic and free registers
     - 483
     - 523
     - 141
   * - buffers
     - 3,297
     - 3,762
     - 3,339

The scan inputs are the largest class. A scan flop's QN drives the next
SI over a micron or two, and at FF its clock-to-QN is shorter than the SI
hold time with the 8 ps of uncertainty and the 10 ps hold margin, so about
one link in two needs a buffer even where both flops share a leaf. P5
reordered each chain by clock arrival in windows of eight flops after the
tree, so that the capturing flop never clocks later than the launching
one. That left the class as it was (2,108 endpoints), since flops that
neighbour each other in a chain already share a leaf, and the reorder was
taken out again. The class has no cure in the flow short of a smaller hold
margin. In P5 the lift put the SRAMs far from the early part of the tree,
and their clocks led their input registers by only 9 to 20 ps against the
45 ps aimed at. From P6 an SRAM buffer that falls short climbs one level up
the tree, which gave leads of 45 and 47 ps on the 64x256 and 21 ps on the
64x28, and the SRAM class went to 0.

Other fixes
-----------

* P5 left a 73 um net with 22 loads at 379 ps of slew where the estimate
  had it under the limit. Repair now splits wires over 50 um and aims 10%
  under the slew limit.
* P5 had 39 clock pins at 128 ps of slew at TT, on tap nets that took port
  registers along the whole edge. A tap must now be a leaf and takes six
  port registers at most. P9 still has 15 pins at 81 ps, on a gated branch
  of one push tracker entry whose flops the placer spread over 48 um.
* P6 stopped in the repair after global route on an underflowed edge
  (GRT-0228) after the repair removed buffers. That repair keeps its
  buffers now, and keeps 20 ps of setup in hand.
* P5 to P9 ended 6 to 21 ps short of setup after the route. P10 and P11
  tried a setup repair on the routed database. On the routed estimate new
  buffers needed trees from global routes that the router had left
  incomplete (RSZ-0074), and on the placement estimate with sizing and vt
  swaps only the repair saw -0.9 ps where extraction read -45.7 ps. P11
  also buffered the clock wires over 30 um, and it ended 45 ps short of
  setup and 20 ps short of hold at FF, worse than P9 on both. Both changes
  were taken out, and P9 is the partition of record, on whose views the
  top runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after route (ns)
     - Hold SS / FF (ns)
     - Violations
     - Sign-off
   * - P5
     - -0.006
     - 0.010 / 0.004
     - 0
     - FAIL: setup -0.002, slew 10 pins at 379 ps, clock slew 39 pins,
       input budgets not yet in the configuration
   * - P8
     - -0.014
     - 0.024 / 0.002
     - 6
     - not run
   * - P9
     - -0.010
     - 0.008 / 0.001
     - 0
     - FAIL: setup -0.021 (10 endpoints), clock slew 15 pins at 81 ps at TT,
       record
   * - P11
     - -0.045
     - 0.002 / -0.020
     - 0
     - not run

Sign-off of P9 (``signoff run signoff/pfe_channel.toml``) passes 25 checks.
It fails ``clocks`` (15 clock pins at 81 ps of slew at TT against 60 ps)
and ``record`` (the figures of P4 were on record, and P9's have replaced
them), and ``slack`` stays open at -0.021 ns. Of the project's scripts the
RC fit on P9 gives 81.6% of 3,519 nets over 20 um within 10% with the
fitted values, against 90%.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 80.762 ps (at most 60), u_push_tracker.entry_addr[1217]$_DFF_P_/CLK; 15 of 4024 pins over
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.020816 ns (at least 0), cfg_distance[1] to distance[1]$_DFF_P_/D; 10 of 8799 endpoints miss
   figures: cell_area_um2=3349 wire_length_um=2.1124e+05 power_mw=30.385 setup_slack_ns=-0.020816 hold_slack_ns=0.001243
