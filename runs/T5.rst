Runs T5 and T6: the top's chain gates under their pins
======================================================

Run T4 overflowed its global route by 113,994, not at the cuts between
partitions but along the rows where the chain nets left each partition's
23 um of south pins and fanned out to the AO21 gates that the placer had
put anywhere in their stage's region. Runs T5 and T6 take the top on the
partitions with their pins over the whole south edge (runs P5 and P9) and
place the chain gates by script.

Placement of the chain
----------------------

Each stage's chain gates (1,172 of 1,718 stage cells, the gates whose
output leaves the stage) stand under the partition pin of their bit, in
32 rows a port, the ports' bands from the partitions' edge down in the
order 1, 2, 0, 3. A bit's gates take row ``rank mod 32`` of its port's band
in every stage, so each hop between stages runs straight along one row.
The tie cells that feed the constant inputs of the first gates of a leg
stand beside those gates, since the placer had scattered 2,344 of them
through the stage regions, each with a wire to its gate. The west group
(registers, APB bridge, reset) also takes the rows above port 0, since at
58% in its corner it was the densest part of the band.

The effect was judged on global routes of the placed top, without a tree
(``scripts/cut_overflow.tcl``, ``scripts/congestion_map.py``):

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
     - Where
   * - T4 (pins between the SRAMs, gates placed freely)
     - 113,994
     - along the band and over partitions 0 to 3 on M6
   * - pins over the edge, gates in rows
     - 62,075
     - band and M6 over partitions 0 to 3, densest at x = 40 to 230 um
   * - and the ties beside their gates, the west group wider, 15% kept on
       M4 to M7 in place of 25%
     - 9,710
     - a column at x = 80 to 113 um, the west group beside port 0

With the clock tree built, 15 rounds of the router left
6,546 (T5) and 5,641 (T6) in all, and none over 3 in a gcell.

.. image:: ../doc/images/pfe_top_congestion_t6.png
   :width: 100%

Chain timing
------------

The partition 7 to port 0 chain missed by 113 ps at placement with LVT
gates (T5). A stage took 122 ps at SS, 85 ps in the AO21 driving 123 um of
wire at 100 ps of slew and 37 ps in the wire. A repeater halfway along
each hop (7,032 of them, trial T5r) left that unchanged, since the BUFx4f
took 43 ps of its own, and was taken out. The chain gates went to SLVT,
which is about 17% faster. With all stage cells in SLVT synthesis and
placement came to 30% of the cells in SLVT against 25%, so only the chain
gates take it (9,504 cells, 20.4%) and repair may swap others.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain gates
     - Placement WNS (ns)
     - Tree WNS (ns)
   * - T5
     - LVT
     - -0.113
     - -0.198
   * - T5r
     - LVT, repeaters on the hops
     - -0.114
     - -
   * - T6
     - SLVT
     - -0.043
     - -0.141

The pass that is to be routed takes five rounds (18,681 overflow) and no
repair after global route, because in T6 the electrical repair on the
routed estimate had not finished its first pass over 54,901 nets in 30
minutes and the timing repair made no progress on the chains, whose hops
it may not touch. That pass stands at WNS -0.474 ns before detailed
route. Its cuts and rows (``scripts/cut_overflow.tcl``):

.. code-block:: text

   0|1   all   band      2428    1616    67%  overflow 0
   2|3   all   band      2428    1651    68%  overflow 8
   3|4   all   band      2428    1541    63%  overflow 0
   6|7   all   band      2428    1395    57%  overflow 0
   rows 0 to 44 um (the band)        785 to 1,153 a 4 um band
   rows 72 to 80 um (over partitions) 2,635, on M6
   total                             15,644 horizontal, 13 vertical

The detailed router, run on this pass with the flow's own script, left
69,469 violations after its first pass, then 28,074 and 27,759, so five
rounds without repair do not give a route that converges. Not run on this
placement: the finish, sign-off, flat timing, skew and the top's RC fit.
The top's sign-off figures are still those of T4.
