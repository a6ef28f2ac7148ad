Runs T26, P21 and P22: the scan enable's tree, the flit legs and the request registers
=====================================================================================

T25 (``runs/T24.rst``) routed clean and signed off everything but setup, the
scan enable's slews, two clock items and the partition's level. P20 missed
setup by 0.6 ps on the output ``xbar_req_port[0]``. The causes below were
read on T25's and P20's sign-off reports and on their final netlists and
extraction in flat STA sessions.

Causes read on T25 and P20
--------------------------

* **The scan enable's tree.** The shift repair buffered the enable along
  its Steiner tree from the port buffer, so the tree came out as one chain
  of about 60 BUFx24 with 70 to 90 SE pins each: 5.4 ns from the port
  buffer to the last SE pin at SS (shift setup -1.142 ns), and the SE slews
  over the limit.
* **The seven-hop legs.** The legs from the flit registers of stage 0 to
  port 3 and of stage 7 to port 0 launch at one end of the strip and are
  captured at the other, so they share the tree only up to the centre, and
  the derates of the remaining 0.53 ns of tree cost about 50 ps. The flit
  registers of every stage kept 866 ps of setup or more on their inputs,
  and at FF the one-hop legs from stages 0 and 7 kept 45 and 37 ps of hold.

  =====  ==========================  ========================
  Stage  Worst setup, legs out (ps)  Worst hold, one hop (ps)
  =====  ==========================  ========================
  0      -40.6                       45.4 (FF, to port 0)
  1      +71.4                       63.6 (FF, to port 0)
  6      +45.3                       55.4 (FF, to port 3)
  7      -38.7                       37.4 (FF, to port 3)
  =====  ==========================  ========================

* **The north lockup latch.** Its root stood in the band and drove the
  110 um to the latch alone.
* **The led chain end.** Chains 4 and 5 ended on ``access_addr[2]`` and
  ``access_wdata[0]``, behind the capture gate, which is clocked ahead.
  The flop that drives ``scan_out`` is a port register.
* **The partition's request output.** The register of ``xbar_req_port[0]``
  stood 70 um from its pin, at the middle of the partition, with 188 ps of
  setup on its input and 742 ps on its loads inside. The top keeps 3.6 ps
  on the same pins, so the budget cannot move.

The flow's STA reads the partition's port paths about 5 ps apart from
sign-off on the same extraction. The SPEF of both is the same net for net
(via resistances included). The difference is the reference register of
the port budgets: ``at_mean_arrival`` picks the register nearest the mean at
every loaded corner, so the flow's session with SS and FF takes another
register than sign-off's session at SS alone. On P21 the flow's reference
came 5.6 ps later at SS, so an output read 3.9 ps of slack in the flow and
-1.7 ps at sign-off. The flow does not correct this; the partition's
repair on the routed database aims a few ps above instead.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - the scan enable's tree after global placement, by halving the SE
       pins at the median of their box's longer side into groups of 24 for
       a BUFx6f, and those in groups of 8 for a BUFx12f
       (``flow/lib/scan_enable_tree.tcl``)
     - a070996
   * - a chain ends on a flop clocked straight from its clock port
     - 249db8a
   * - the flit registers of stages 0 and 7 on roots of their own, 60 ps
       ahead at SS; the north lockup latches' roots at their centre; the
       top's stage margins frozen from T25's correlation
     - 155f903
   * - the top repairs after global route to the frozen 45 ps grt margin
     - 87d010e
   * - the top takes two rounds of repair on the routed database
     - dc0574f
   * - the partition's rounds of repair on the routed database end at 2 ps
       of setup
     - 78a8f52
   * - the partition's request output registers beside their pins after
       global placement (``flow/lib/port_registers.tcl``)
     - 32c9d35
   * - the flat timing script judges setup at every corner; on T25's FF
       ``shift`` session it now fails at -1.002 ns
     - 0d914b3
   * - the CI groups run four at a time
     - b8d5c32

Partition runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - P21
     - P20's routed database, repaired again by the stage of 78a8f52
     - three rounds, setup +0.6, +0.6 and +0.2 ps on the flow's
       extraction, hold +1.0 ps at FF; the worst paths are the ``cfg_*``
       inputs behind two RVT hold buffers each. Sign-off: SIGNOFF OPEN, 27
       items passed, setup -0.001659 ns on ``xbar_req_port[0]``, the same
       cells as on P20; LEF the same as P20's byte for byte
   * - P22
     - ``make abstract-pfe_channel`` at 32c9d35 from synthesis
     - 4 of the 5 request registers moved beside their pins; routed with
       no violation at -0.013 ns (the ``cfg_*`` inputs); three rounds of
       repair, -2.1, +0.6 and +2.3 ps, hold +10.0 ps at FF; LEF the same as
       P21's byte for byte. Sign-off: see below

P22's sign-off (``signoff run signoff/pfe_channel.toml -j4 --record``) gives
SIGNOFF PASS with 28 items: setup +0.006451 ns and hold +0.009632 ns, 30.4
mW, 3,611 um2 of cells. The first sign-off run of P22 failed only because
the pending row for the partition's slack no longer had anything under it.
The row was removed and the run repeated in full. P22's stage correlation
passes with the frozen margins (``runs/correlation_pfe_channel.rst``).

T26
---

T26 takes T25's synthesis and floorplan, whose inputs are unchanged, and
runs the top's flow of dc0574f from placement, with the second round of
repair on the routed database taken up by the stage of 8c8959d. It ran on
P21's views up to the detailed route and on P22's for the repair (the LEF
of P20, P21 and P22 is the same byte for byte). Setup WNS at SS and hold at
SS / FF in ns, from each stage's report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold SS / FF
     - Note
   * - Placement
     - +0.084
     - 0
     - 0.012 / -0.000
     - the enable's tree of 584 buffers in three levels; on a first
       placement before the chain-end change its worst SE pin was 913 ps
       from the port at SS
   * - Tree
     - +0.022
     - 0
     - 0.020 / 0.010
     - the flit roots of taps 0 and 7 at 647.5 to 661.5 ps, the other
       roots at 685.6 to 730.7 ps on the estimate
   * - Global route, before repair
     - -0.143
     - -13.115
     - -0.023 / -0.032
     - no overflow on any layer, 1,730,900 um
   * - After the leads and two rounds of balance
     - -0.061
     - -0.258
     - -0.147 / -0.097
     - root means 719.0 to 790.4 ps
   * - After repair to 0 ps (first attempt)
     - -0.022
     - -0.089
     - 0.021 / 0.009
     - the read of bank 6 from ``access``; with the 45 ps margin about
       -0.067 ns, more than 5% of the period, so the repair was run again
       from the stored global routes
   * - After repair to the 45 ps margin
     - -0.003
     - -0.015
     - 0.028 / 0.010
     - 843 cells resized, 1,100 hold buffers; 8 delay buffers at the
       enable's root took its hold from 58.0 / 48.5 ps to 238.9 / 137.9 ps
   * - Detailed route (8 threads, 44 minutes)
     - -0.077
     - -3.429
     - 0.023 / -0.021
     - 0 violations; the worst paths are the read of bank 7 from
       ``access_write``
   * - Repair on the routed database, round 1
     - -0.089
     - -3.322
     - 0.026 / -0.001
     - on P22's views, which put 563 hold endpoints at -0.040 ns at FF
       (the route read -0.021 ns on P21's): 996 hold buffers, 124 cells
       resized and 20 buffers for setup; 0 violations after the route
   * - Round 2
     - -0.089
     - -1.776
     - 0.026 / -0.001
     - stopped at first on RSZ-0074 while buffering on the incremental
       global routes, then taken up from round 1's database with sizing
       alone (``ECO_RESUME``): 241 cells, 0 violations

The lead of the flit registers took the seven-hop legs off the worst
paths, and the read of bank 7 is the limiter again, as on T23. The hold
that the repair could not mend is at a partition's ``sch_ra_ready`` pin,
whose setup keeps 8 ps on the global routes, so a hold buffer there fails
setup.

T26's sign-off (``signoff run signoff/pfe_top.toml -j8 --record``, on P22's
GDS and views, with P22's sign-off under ``build/signoff``): SIGNOFF FAIL,
27 items passed, clocks failed, slack open.

* **Pass:** lock, size, design, structure, equiv, lvs, bench, crossings,
  coverage, rtl, gatesim, grid, macros, placement, electrical, parasitics,
  corners, power (262.5 mW), mutants, drc, ir, constrained, exceptions,
  sdc, routing, levels and goals. Electrical now passes: no SE pin is over
  the slew limit. Levels passes on P22's SIGNOFF PASS.
* **Setup:** ``shift`` passes at every corner (T25: -1.142 ns at SS). ``func`` misses by 0.089387
  ns at SS on 38 endpoints, all the read of bank 7 from ``access_write``
  and ``access_addr``.
* **Hold:** one endpoint misses by 0.00113 ns at FF in ``func`` and
  ``shift``, the top input ``sch_ra_ready[2]`` to partition 2's pin.
* **Clocks:** 2 of 7,900 clock pins are over the 60 ps slew limit at TT,
  up to 68.315 ps at ``g_port[1].u_arbiter.held_wait[10]``. The north
  lockup latch and the led chain end of T25 are gone. Its cause was not
  read.

The project's own scripts on T26 (``make clock-skew``, ``make
flat-timing``) and the stage correlation:

.. list-table::
   :header-rows: 1

   * - Check
     - T26
     - T25
   * - Skew over both levels, SS / FF
     - 287.8 / 213.4 ps
     - 269.6 / 194.7 ps
   * - Port-path registers from the mean, SS / FF
     - 51.7 / 45.4 ps
     - 31.6 / 25.8 ps
   * - Mean arrival, partitions / band, SS
     - 830.2 / 797.5 ps
     - 790.5 / 784.2 ps
   * - Flat timing, setup SS ``func`` / ``shift``
     - -0.099 / pass
     - -0.041 / -2.446 ns
   * - Flat timing, crossings SS setup / hold
     - -0.022 / +0.032 ns
     - -0.013 / +0.005 ns
   * - Flat timing at FF, both modes
     - pass (setup judged)
     - setup not judged
   * - Stage correlation with T25's margins
     - place +43, tree +51, global route +41 ps; fails at the tree by 1 ps
     - within 4 ps (margins set from it)

The band's registers were balanced at the tree and at global route on
P21's views and signed off against P22's. On the final extraction the
partitions' registers came 33 ps after the band's at SS (T25: 6 ps), which
is most of the wider port-register offsets. P22's clock insertion in its
view is 7 ps shorter than P21's, so the gap is not that, and its cause was
not read. On P22's views the repair on the routed database met 563 hold
endpoints at -0.040 ns at FF where the route stage had read -0.021 ns on
P21's. After the 996 hold buffers of that round the read of bank 7 read
12 ps worse than at the route.

RC fit: P22's partition gives 84.7% of 3,612 nets over 20 um within 10%
(85.1% of the half not fitted), P20's 83.1%, and T25's top 79.1% of 23,282
nets (78.9%); all fail the 90%.

Not run or not made on T26: the scan shift simulation, the top's RC fit
and a placement picture. There is no congestion map, since with no
overflow the router writes no congestion report.

Next
----

* Build the top from the tree onward on the partition that signs off,
  P22, so that the band is balanced on the views it is signed off against.
* The read of bank 7 is one cycle from the west end across the strip. The
  leads on the access registers are spent; the next lever is a read that
  registers a cycle later, which changes the Interface specification's
  APB timing and needs a review first.
* The hold at ``sch_ra_ready`` wants about 1 ps of delay where setup
  keeps 8 ps, which a delay cell of the hold vt gives at FF for about
  twice that at SS.
* The clock pin of ``g_port[1].u_arbiter.held_wait[10]`` and its
  neighbour, 68.3 ps at TT.
