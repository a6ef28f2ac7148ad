Run I5: the top's power grid and bump plan
==========================================

Run I5 redesigned the top grid and the bump plan after run T4 failed the
static drop check. It was analysed on the final database of run T4 with
its grid taken out and built again by the new ``pdn.tcl``, since the drop
analysis reads only the supply wires and the instances' power. The
committed flow was then run through ``make floorplan-pfe_top`` and
``make place-pfe_top`` on the views of run P4. The floorplan built the same
grid and wrote the same sources, and placement on it reads as in run T4:

.. code-block:: text

   place: setup_slack_ss_ns -0.090
   place: hold_slack_ss_ns 0.018
   place: hold_slack_ff_ns 0.002

Cause
-----

Sign-off in run T4 fed each net over all of its pin shapes on M9. Every M9
strap of the top is a block pin, and the top's sign-off configuration
gives no ``power.sources``, so the 4.15% and 4.90% of T4 were read with
every M9 strap held at the supply over its whole length:

.. code-block:: text

   drop/VDD  4.1491 % (at most 2), 29 mV at u_channel_3 (410.136, 98.28)
   drop/VSS  4.904 % (at most 2), 34.3 mV at u_channel_0 (58.728, 98.284)
   note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 9 pin shapes on M9

Fed at the bump sites of the plan instead, the same grid drops 16.2% on
VDD. Each net had one 1.6 um M9 strap every 100 um and M8 straps of 1.6 um
every 20 um, which carried the current up to 50 um sideways. Below the
mesh, the analysis draws each partition's current at the middle of its 20
pins of a net (2.16 mA a pin). With the new mesh but the old stack onto
the partitions, the drop was still 2.11% and 2.56%, and the two M6 straps
nearest the middle of the pins carried 76% of a partition's current
through their two-cut V5 crossings.

Fix
---

The mesh has VDD and VSS straps of 1.5 um in turn every 2.5 um on M8 and
M9, which is 60% of both layers. The bumps are 16 um pads in three rows,
with the nets' columns taking turns every 25 um, and the sources are the
crossings of the net's M8 and M9 straps under each pad (513 for VDD, 864
for VSS). Over each partition an M7 strap of 0.288 um runs along every
pin, so V6 lands on every M5 to M6 crossing, and three more M6 pairs at
mid-height give each pin four crossings of its net within 1.5 um of its
middle. The M6 pairs over the rest of the partition are 6.48 um apart.
The sources are written as a ``[power]`` table that a sign-off
configuration can include.

A first partition grid that reached up over the north strip left the
strip's rails without a via stack to the mesh. The placed database did not
show it, but on the routed one the clock trunk buffers there dropped
38 mV (5.43%). The partition grid now ends at the partitions, and the top
grid feeds the north strip as before. A grid with the M6 pairs 4.32 um
apart passed sign-off's drop check at 1.05% and 0.97%, but blocked 20.8%
of the M6 tracks over the partitions' south 60 um, so the pairs were
spread to 6.48 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Grid
     - Sources
     - Database
     - Analysis
     - VDD
     - VSS
   * - T4
     - every M9 strap (pins)
     - T4 final
     - sign-off ``ir``
     - 4.15%
     - 4.90%
   * - T4
     - the 38 bump sites of the T4 plan
     - T4 placement, grid rebuilt
     - PSM
     - 16.24%
     - 10.06%
   * - I5
     - 1,377 crossings under 111 bumps
     - T4 final, grid rebuilt
     - PSM
     - 1.04%
     - 0.99%
   * - I5
     - 1,377 crossings under 111 bumps
     - T4 final, grid rebuilt
     - sign-off ``ir``
     - 1.05%
     - 0.99%

The PSM figures come from ``analyze_power_grid`` with the sign-off's
layer resistances, the instance powers of the T4 sign-off run (each
partition at the 30.25 mW of run P4) and each source a square of its
strap's width. The sign-off figures come from ``signoff run`` with
``--only ir`` on a configuration of the top whose database is the rebuilt
one and which includes the sources table:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 845 s
           note: static, with ideal supplies: VDD at the 513 points of power.sources; VSS at the 864 points of power.sources
   drop/VDD  1.045 % (at most 2), 7.31 mV at u_channel_2 (293.064, 98.28)
   drop/VSS  0.98571 % (at most 2), 6.9 mV at u_channel_0 (58.728, 98.284)

With M9 held ideal over its whole length, the new grid drops 3.2 mV on
VDD and 3.5 mV on VSS at the partitions, so about half of the 7.3 mV is
spent below M9 and half in spreading from the pads.

.. list-table::
   :header-rows: 1

   * - Over the south 60 um of a partition
     - T4
     - I5
   * - M6 tracks blocked (32 nm wire at 32 nm spacing)
     - 166 of 938, 17.7%
     - 140 of 938, 14.9%
   * - M6 area of the supply straps
     - 13.3%
     - 11.1%
   * - M7 area of the supply straps
     - 10.2%
     - 10.6%

The drop maps give each cell and each partition one colour for its drop,
in steps of 2 mV from dark blue (below 2 mV) to orange (12 to 14 mV), and
red above 14 mV. The black squares are the sources.

.. figure:: ../doc/images/pfe_top_ir_t4.png

   VDD drop of the T4 grid fed at the T4 bump sites.

.. figure:: ../doc/images/pfe_top_ir_vdd.png

   VDD drop of the I5 grid, from the sign-off run.

.. figure:: ../doc/images/pfe_top_ir_vss.png

   VSS drop of the I5 grid, from the sign-off run.

Open
----

The grid has not been through clock tree, routing and a full sign-off. The
router has yet to see the M7 strap along every pin and the mid-height M6
pairs, and the database used here keeps the signal wires of T4, which
overlap the new straps, so it serves the drop analysis only. The kit's DRC
deck ran on the supply grid alone, in two windows (x from 330 to 480 um
and from 790 to 938.736 um, the whole height), and found only the
``V5.M6.AUX.2`` to ``V7.M8.AUX.2`` markers of via arrays under wide
straps, which sign-off counts with the stock blocks, apart from markers
cut by the window's edge. The top's own sign-off configuration still feeds
the nets over their M9 pins until it includes the sources table. The
partition's own drop was not analysed again with its pins fed every
6.48 um instead of 4.32 um. The last VSS column (x = 945 um) lies beyond
the east edge, so VSS has 54 bumps to the 57 of VDD.
