Run T4: the top on the partition's views, first pass to GDS
===========================================================

Run T4 placed the top on the views of the routed partition (run P4), built
its planned clock trunk, and took it through global and detailed routing
to GDS in one pass that reports the band's overflow rather than clears it.
The top's own RTL is that of the RTL freeze. Synthesis, floorplan and
placement ran through ``make`` at bef9061. The clock tree, global route,
detailed route and finish were then run stage by stage with the flow's
own scripts as the settings of this pass were added (bef9061 for the
tree, 7058f17 for the routes, 45b5f54 for the finish). A ``make`` of the
committed flow redoes the top from placement, with the trunk's nets named
apart from their buffers from the start rather than renamed at the finish.

Placement
---------

Run T3 missed by 1.943 ns because the grouping of unnamed logic let the
port arbiters' credit and grant logic follow the copy registers of the
ports' figures to the west end. Unnamed cells now join a region only
through their loads, and only when every load lies in that one region,
the configuration that serves the whole band stands at its centre, and
the scan flops are swapped before the regions are formed, since a flop
swapped later had lost its group. The chain stages keep their own buffers
and the hops between stages get none.

.. code-block:: text

   scan: 9 chains of 666, 666, 666, 666, 666, 666, 666, 667, 83 flops
   place: setup_wns_ss_ns -0.090
   place: setup_tns_ss_ns -29.370
   -0.089  13  u_channel_7/xbar_flit_port[0] -> mesh_push_data[217]$_DFF_P_/D

The remaining misses are the chains of the longest crossing, partition 7
to port 0.

Clock trunk
-----------

The clock runs on a trunk of buffers from the west pin along the band to
its centre, and from there on equal branches to the eight partition clock
pins and to the taps of the band's clusters. The band's taps are delayed
to match the insertion that the partition's SS view gives (168.8 to
257.6 ps, aimed at its middle):

.. code-block:: text

   cts: partition insertion 168.8 to 257.6 ps, top registers aim at 213.2 ps after the partition pin
   cts: tap 0 register  284 registers at 668.8 to 677.1 ps, partition pin 450.7 ps plus insertion 619.5 to 708.3 ps
   cts: tap 3 register  202 registers at 651.8 to 658.9 ps, partition pin 450.1 ps plus insertion 618.9 to 707.7 ps
   cts: setup_wns_ss_ns -0.167
   cts: hold_slack_ss_ns 0.026
   cts: hold_slack_ff_ns -0.012

The partition clock pins are reached within 1.5 ps of each other
(449.2 to 450.7 ps at SS), and the band's registers lie between 630 and
692 ps, inside the partition's own spread. Hold repair at the tree added
2,473 buffers, and the top came to 49,583 cells.

Global route
------------

A first global route with double-spaced clock nets spent most of an hour
in the router's rounds that drop those rules one congested net at a time,
so the top's tree is now built without them. The route still overflowed:

.. code-block:: text

   M2             1454435        943782           64.89%             7 /  0 / 21332
   M4             1383807        944225           68.23%             9 /  0 / 42057
   M6             1413742        706244           49.96%            11 /  0 / 50362
   Total          9763749       3732102           38.22%            30 / 15 / 113994

The cuts between partitions are not where it overflows. At every cut the
band holds 57% to 73% of its tracks and the M6 over the partitions 3% to
16%, with an overflow of 6 across all seven cuts
(``scripts/cut_overflow.tcl``). The overflow lies along rows of gcells
where the crossbar's ``chain_in`` nets turn from the partitions' south pins
into the band and where they climb to M6 above the partitions; the
congestion report's 10,106 entries name ``chain_in`` nets 80,155 times
and ``chain_out`` nets 13,778 times. On such detoured wires the estimate reads WNS
-0.671 ns over 3,747 endpoints, which repair could only chase, so this pass
has no repair after global route.

Detailed route and sign-off
---------------------------

The detailed route ran one pass of the router on eight threads, the
finish stage merged the partition's GDS, and ``signoff run
signoff/pfe_top.toml`` was run in full on the result. Its figures and the
items that it failed are given in the runs table and in
``signoff/pending``.

Own scripts on the final netlists of P4 and T4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, chains 0 to 7 (4,690 or 4,691 flops, 8 lockup
       latches each) and chain 8 (83 ``pclk`` flops)
     - pass (Verilator), and chain 3 broken in a copy fails
   * - Flat timing, SS ``func`` / ``shift``
     - setup -0.900 / -2.175 ns, hold -0.056 / -0.197 ns, fail
   * - Flat timing, FF ``func`` / ``shift``
     - setup -0.339 / 0.000 ns, hold -0.070 / -0.331 ns, fail
   * - Worst crossing between partitions and band, SS ``func``
     - setup -0.900 ns, hold -0.007 ns
   * - Skew over both levels, SS / FF
     - 144.1 / 101.1 ps (band 144.1 / 101.1, partitions 92.4 / 71.7),
       fail
   * - Port-path registers from the mean, SS / FF
     - 70.1 / 51.1 ps, fail
   * - RC fit at global route, nets over 20 um within 10%
     - 66.5% fitted, 13.7% with the kit's values, fail (90% needed)

Every SPEF annotated 100% of the drivers in the flat sessions.

The top's stage correlation (``runs/correlation_pfe_top.rst``) sets the
stages against a sign-off slack of -0.775 ns that comes from an
unfinished, unrepaired route, so its proposed margins of 600 ps and more
are no basis for the frozen margins. They are recorded only to show the
gap. The sign-off run on this pass ran every check; those that fail stand
in ``signoff/pending``.

The cure for the overflow has not been run. The next pass should route the
chain legs on reserved M6 tracks over the partitions, as the plan
intends, with the pin rows of each partition's south edge spread over the
M3 tracks of the whole edge.
