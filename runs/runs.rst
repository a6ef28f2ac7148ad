Runs
====

Each run of the flow or of the bench that decided something has a row here
and, where it changed the design or the flow, a record of its own. Slack is
at SS in ``func`` (setup) and at SS and FF (hold), in ns, from the stage's
own report. Area is standard-cell area in um2 without macros. A dash marks
a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and stage reached
     - RTL
     - WNS
     - TNS
     - Hold SS / FF
     - Overflow
     - DRC
     - Area
     - Cells
   * - S1
     - ``pfe_channel`` synthesis
     - 6119ebd
     - -
     - -
     - -
     - -
     - -
     - 2,366
     - 15,294 (6 macros)
   * - S2
     - ``pfe_top`` synthesis, partition as a blackbox
     - 6119ebd
     - -
     - -
     - -
     - -
     - -
     - 3,919
     - 28,550
   * - P1
     - ``pfe_channel`` placement, clock tree, global route, detailed route
       stopped after four passes (Record P1)
     - a96bb10
     - 0.000 (placed), 0.000 (global route)
     - 0.000
     - -0.014 / -0.025
     - 0
     - 1,540 (pass 4, stopped)
     - 2,694 (placed)
     - 15,586 placed, about 22,800 after the tree
   * - P1a
     - ``pfe_channel`` clock tree with delay cells freed for hold
       (Record P1)
     - 6119ebd
     - 0.000
     - 0.000
     - -0.070 / -0.040
     - crash (GRT-0229)
     - -
     - -
     - 2,891 hold buffers
   * - T1
     - ``pfe_top`` placement and clock tree on a provisional abstract of
       the placed partition (Record T1)
     - 54595a3
     - -5.679 (placed), -6.183 (tree)
     - -19.49
     - 0.008 / 0.002
     - -
     - -
     - 7,741
     - 57,639
   * - P2
     - ``pfe_channel`` at aspect 1.02 with the scan enable buffered,
       placement to global route, detailed route not converged (Record P1)
     - 6119ebd
     - 0.000 (placed), -0.004 (global route)
     - -0.012
     - -0.020 / -0.025
     - 0 before repair, congested edges left after it
     - 11,102, 2,480, 2,038, 331, 98, 82 (stopped in pass 6)
     - 2,743 (placed)
     - 15,665 placed, 5,555 hold buffers at the tree
   * - T2
     - ``pfe_top`` placement on an abstract of P2's global route, with
       the top's own scan stitch (Record T1)
     - 5dc45ca
     - -0.764
     - -18.00
     - 0.021 / 0.003
     - -
     - -
     - 7,776 in the band (19.7% of its rows)
     - 56,563
   * - T3
     - ``pfe_top`` placement as T2, with the ports' figures copied next to
       the register block and no latch before ``scan_out`` (Record T1)
     - fe484c3
     - -1.943
     - -450.0
     - 0.027 / 0.006
     - -
     - -
     - 8,415 (core figure less macros and taps)
     - 61,661
   * - P3
     - ``pfe_channel`` with the tree balanced at FF and the SRAMs clocked
       ahead, detailed route stopped (Record P3)
     - 9677878
     - 0.000 (placed), -0.034 (global route)
     - -0.276
     - -0.019 / -0.026
     - 0
     - 10,654 to 24 (stopped in pass 9)
     - 2,743 (placed)
     - 15,657 placed, 2,843 hold buffers at the tree
   * - P4
     - ``pfe_channel`` from RTL to GDS and views, LVT clock gate, SRAM
       stack gap, full sign-off run (Record P4)
     - 5bd0294
     - 0.000 (placed), -0.002 (global route), -0.009 (sign-off)
     - -0.031 (sign-off)
     - -0.002 / -0.011 (sign-off)
     - 0
     - 0 after pass 7 and after the hold ECO
     - 3,163 (routed)
     - 19,606 routed, 3,088 hold buffers at the tree
   * - T4
     - ``pfe_top`` on the views of P4 with its clock trunk, first pass to
       GDS through the band's overflow (Record T4)
     - bef9061 to 45b5f54
     - -0.090 (placed), -0.167 (tree), -0.671 (global route), -0.808
       (detailed route)
     - -969.3 (detailed route)
     - -0.010 / -0.032 (detailed route)
     - 113,994 (6 across the cuts)
     - 171,997, 42,423 (two passes)
     - 6,919 (tree)
     - 46,227 placed, 49,583 after the tree
   * - P5
     - ``pfe_channel`` with the buffer SRAMs lifted and the south pins over
       the edge, to GDS and a full sign-off run (Record P5)
     - 3f5d80a
     - -0.039 (placed), -0.009 (global route), -0.002 (sign-off)
     - -
     - 0.010 / 0.004 (route)
     - 0
     - 0
     - 3,232 (routed)
     - 20,426 at global route, 3,762 hold buffers at the tree
   * - P8
     - ``pfe_channel`` with the control pins beside the clock, to route
       (Record P5)
     - fee94da
     - 0.000 (placed), -0.012 (global route), -0.014 (route)
     - -0.081 (route)
     - 0.024 / 0.002 (route)
     - 0
     - 6 at an SRAM pin
     - -
     - -
   * - P9
     - ``pfe_channel`` with the lift in 2.16 um steps, to GDS and views
       and a full sign-off run (Record P5)
     - 082a2a7
     - -0.002 (tree), -0.027 (global route), -0.010 (route), -0.021
       (sign-off)
     - -0.039 (route)
     - 0.018 / 0.001 (sign-off)
     - 0
     - 0
     - 3,349 (routed)
     - 20,804 routed, 3,339 hold buffers
   * - P11
     - ``pfe_channel`` with clock wires buffered and a setup ECO on the
       routed database, both taken out (Record P5)
     - ee1a932
     - -0.038 (global route), -0.045 (route after the ECO)
     - -0.389 (route)
     - 0.002 / -0.020 (route)
     - 0
     - 0
     - -
     - -
   * - P12, P13
     - ``pfe_channel`` on P9's placement with clock leaves split over 40 um
       and the word gates driving their leaves, P13 to a full sign-off
       run (Record P12)
     - f50c958, 92ffe74
     - -0.019 (sign-off, P13)
     - -
     - 0.010 / 0.003 (sign-off, P13)
     - 0
     - 0
     - 3,555 (P13)
     - -
   * - P14
     - ``pfe_channel`` with the constraints read on each stage's
       parasitics, full sign-off run (Record P12)
     - c8a069c
     - +0.004 (sign-off)
     - -
     - 0.008 / -0.00001 (sign-off), shift -0.008
     - 0
     - 0
     - 3,495
     - -
   * - P15
     - ``pfe_channel`` with a fanout limit at placement, placed anew
       (Record P12)
     - 48b5d31
     - -0.035 (sign-off)
     - -
     - 0.008 / 0.003 (sign-off)
     - 0
     - 0
     - 3,603
     - -
   * - P16
     - ``pfe_channel`` on P9's placement with the fanout limit at global
       route, the partition of record (Record P12)
     - 3fa7de4
     - -0.021 (route), -0.023 (sign-off)
     - -0.092 (sign-off)
     - 0.004 / 0.005 (sign-off), shift 0.011
     - 0
     - 0
     - 3,581
     - -
   * - P17
     - ``pfe_channel`` with the word gate enables timed against their
       clock lead at placement and setup repaired after the shift pass
       (Record P17)
     - bd131aa
     - -0.009 (route), -0.003 (sign-off)
     - -0.003 (sign-off)
     - 0.004 / -0.005 (sign-off), TT -0.002
     - 0
     - 0
     - 3,580
     - 22,833
   * - P18
     - ``pfe_channel`` from R1's placement, word gates clocked up to the
       balance target and band input buffers returned to the hold vt
       after routing (Record P18)
     - d2cece2
     - 0.006 (route), 0.007 (sign-off)
     - 0.000 (sign-off)
     - 0.012 / 0.004 (sign-off), TT 0.010
     - 0
     - 0
     - 3,607
     - 23,162
   * - S5
     - ``pfe_top`` placed with the lockup latches in the RTL, equiv and
       rtl on the placed netlist (Record S5)
     - 19b9a0f
     - -0.087 (placed)
     - -
     - -
     - -
     - -
     - -
     - -
   * - I5
     - ``pfe_top`` grid rebuilt on the database of T4 and its static drop
       at the bump pads (Record I5)
     - 068575f
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - T5
     - ``pfe_top`` on the views of P5, chain gates in rows under their pins
       in LVT, to global route (Record T5)
     - 004646d
     - -0.113 (placed), -0.198 (tree), -1.664 (global route before
       repair)
     - -102.7 (tree)
     - 0.019 / -0.010 (tree)
     - 6,546
     - -
     - -
     - 46,830 placed
   * - T6
     - ``pfe_top`` on the views of P9, chain gates in SLVT, to global route
       (Record T5)
     - 2d322ad
     - -0.043 (placed), -0.141 (tree), -0.474 (global route before
       repair, five rounds)
     - -46.5 (tree)
     - 0.020 / -0.005 (tree)
     - 5,641 after 15 rounds, 18,681 after five
     - -
     - 6,614 (placed)
     - 46,500 placed
   * - T7
     - ``pfe_top``, T6's tree routed with M6 over the partitions counted,
       five rounds, three passes of the detailed router (Record T7)
     - dbc5d62 with the global route of 666acd9
     - -0.370 (global route before repair)
     - -103.6 (global route)
     - -0.041 / -0.062 (global route)
     - 2,796
     - 13,732 at half of pass 3, stopped
     - -
     - -
   * - T8
     - ``pfe_top`` on the views of P9, 15 rounds, clock above the leaves
       on M6 and M7, to GDS and a full sign-off run (Record T7)
     - 666acd9
     - -0.141 (tree), -0.644 (global route), -0.704 (route), -0.704
       (sign-off)
     - -306.5 (route)
     - -0.154 / -0.169 (route and sign-off)
     - 292
     - 301 after the router, 27 at sign-off
     - 7,121 (routed)
     - 51,092 placed
   * - T9
     - ``pfe_top`` with the west group spread and 45% of M2 held back in
       the global route, to global route, not committed (Record T7)
     - 666acd9 and the trial's changes
     - -0.056 (placed), -1.100 (global route)
     - -437.3 (global route)
     - -0.397 / - (global route)
     - 1,645
     - -
     - -
     - -
   * - T10
     - T9 with a trunk buffered every 58.5 um and critical nets in the
       global route, stopped in the tree's shift hold repair, not
       committed (Record T7)
     - 666acd9 and the trial's changes
     - -0.173 (tree)
     - -
     - -0.033 / - (tree, func)
     - -
     - -
     - -
     - -
   * - T11
     - ``pfe_top`` on the views of P14, west group spread, critical nets,
       thirteen router passes, to GDS and a full sign-off run, the top of
       record (Record T7)
     - d9a51fb
     - -0.117 (tree), -0.575 (global route), -0.675 (route and sign-off)
     - -296.2 (route)
     - -0.104 / -0.112 (route)
     - 610
     - 2 after the router, 4 at sign-off
     - -
     - -
   * - T12
     - ``pfe_top`` on the views of P16, the band's top row removed and the
       clock trunk and branches 1 um under the partitions, to detailed
       route (Record T12)
     - 85418c3
     - -0.138 (tree), -0.549 (global route), -0.576 (route)
     - -266.1 (route)
     - -0.106 / -0.118 (route)
     - 623
     - 6 after the router
     - 7,021 (global route)
     - 49,541 (global route)
   * - T13
     - T12 with the chain gates on 38 rows a port, to global route, its
       detailed route stopped to free the machine for R1 (Record T12)
     - 4cbe4b6
     - -0.146 (tree), -0.475 (global route)
     - -188.9 (global route)
     - -0.074 / -0.094 (global route)
     - 520
     - -
     - 7,067 (global route)
     - 49,658 (global route)
   * - T14
     - T13 with the clock trunk back at mid-band and the branches at the
       partitions' edge, from T13's placement to global route, not
       committed (Record T12)
     - 4cbe4b6 and the trial's change
     - -0.148 (tree), -0.495 (global route)
     - -190.3 (global route)
     - -0.082 / -0.107 (global route)
     - 488
     - -
     - -
     - -
   * - R1
     - release 1.0, ``make signoff SIGNOFF_OPTIONS=--release`` and
       ``make views`` from a clean checkout: ``pfe_channel`` with P17's
       flow, to GDS and sign-off (Record R1)
     - 4cbe4b6
     - -0.004 (route and sign-off)
     - -0.004 (sign-off)
     - -0.002 / -0.003 (sign-off), TT -0.000
     - 0
     - 0
     - 3,591
     - 22,957
   * - R1
     - release 1.0: ``pfe_top`` with T13's flow on R1's partition, to GDS,
       sign-off and views (Record R1)
     - 4cbe4b6
     - -0.097 (tree), -0.612 (global route), -0.692 (route and sign-off)
     - -291.6 (route and sign-off)
     - -0.166 / -0.165 (route), -0.166 at sign-off
     - 651
     - 10 after the router, 4 at sign-off
     - 7,121 (route)
     - 50,496
   * - E1
     - ``pfe_top`` repair after routing on T11's route: slew, capacitance
       and hold on its extraction, changed nets rerouted, stopped out of
       memory, not committed (Record E1)
     - c937948 and the trial's changes
     - -0.675 (T11, before)
     - -296.2 (T11, before)
     - -0.104 / -0.112 (T11, before)
     - 0 on the 3,031 rerouted nets
     - 23,021 after the router's first pass, 4,634 at 90% of its second,
       then stopped out of memory
     - -
     - 1,616 added, 20 resized
   * - T15
     - ``pfe_top`` on P18's views with R1's RTL, the clock balance on the
       global routes and repair after global route, to detailed route
       (Record T15)
     - bb5c81d, global route of 741ea44
     - -0.086 (tree), -0.529 (global route), -0.479 (after repair),
       -0.575 (route)
     - -213.7 (route)
     - -0.113 / -0.086 (route)
     - 617
     - 1,963 after the router
     - -
     - 46,061 (placed)
   * - T16
     - ``pfe_top`` with the band register, stopped in the clock tree
       stage (Record T15)
     - 0a29d68
     - +0.002 (placement)
     - -
     - -
     - -
     - -
     - -
     - 56,231 (placed)
   * - T17
     - ``pfe_top`` with the band register and the arbiters' wait time
       register, to global route, repair stopped (Record T15)
     - 928b0b4, stages by hand to a76fe70
     - +0.010 (placement), +0.001 (tree), -0.678 (global route)
     - -147.3 (global route)
     - 0.010 / -0.018 (tree)
     - 1,503
     - -
     - -
     - 55,427 (placed)
   * - T18
     - T17 with the valid and channel gates placed in their rows, to
       global route (Record T15)
     - 7dd8630 from placement
     - +0.025 (placement), -0.000 (tree), -0.651 (global route), -0.818 (after the balance, before repair)
     - -307.7 (global route)
     - 0.010 / -0.018 (tree)
     - 1,992
     - -
     - -
     - 55,515 (placed)
   * - T19
     - ``pfe_top`` to global route, the event counters in banks under the
       partitions (Record T19)
     - 12715b6
     - -0.086 (placement), -0.161 (tree), -0.608 (global route), -0.545 (after the balance, before repair)
     - -200.2 (global route)
     - -0.076 / -0.070 (after the balance)
     - 727
     - -
     - -
     - 57,181 (placed)
   * - T20
     - ``pfe_top`` to global route, the banks' reads registered and the
       first wait counts at the centre (Record T19)
     - 2e7c776
     - -0.000 (placement), -0.000 (tree), -0.474 (global route), -0.420 (after the balance, before repair),
       -0.424 (after two rounds of the balance, from the same routes)
     - -222.0 (global route)
     - -0.062 / -0.073 (after the balance), -0.039 / -0.076 (two rounds)
     - 935
     - -
     - -
     - 59,582 (placed)
   * - T21
     - ``pfe_top`` to global route, the bucket rates and the port figures in
       banks as well (Record T19)
     - d1438eb
     - +0.000 (placement), +0.000 (tree), -0.168 (global route), -0.192 (after two rounds of the balance)
     - -27.9 (global route)
     - -0.002 / -0.023 (global route)
     - 0
     - -
     - -
     - 61,483 (placed)
   * - T22
     - ``pfe_top``, T21 with repair 300 ps above the placement estimate, repair after global route from its
       checkpoint, then detailed route (Record T19)
     - 8f98924
     - +0.086 (placement), +0.016 (tree), -0.149 (global route), -0.160 (after the balance), -0.087 (after repair),
       -0.116 (route and sign-off)
     - -3.6 (after repair), -24.9 (route)
     - -0.005 / -0.026 (after repair), -0.016 / -0.036 (sign-off, func), -0.745 (sign-off, shift at SS)
     - 0
     - 0 after route, clean at sign-off on the sampled windows
     - 8,346
     - 62,179 (after repair)
   * - T23
     - ``pfe_top`` from synthesis with the fixes found at T22's sign-off, to global route and its repair
       (Record T19)
     - 604325c
     - +0.088 (placement), +0.017 (tree), -0.117 (global route), -0.079 (after repair), -0.102 (route)
     - -2.8 (after repair), -29.922 (route)
     - -0.029 / -0.042 (after repair), -0.040 / -0.052 (route)
     - 0
     - 0 after route
     - -
     - 62,730 (after repair)
   * - T24
     - ``pfe_top`` from synthesis with the access registers at the centre, stopped at the start of global route
       (Record T24)
     - b55fbf6
     - -0.090 (placement), -0.223 (tree)
     - -4.267 (placement), -32.057 (tree)
     - 0.012 / -0.000 (placement), 0.010 / -0.018 (tree)
     - -
     - -
     - 8,166 (placed)
     - 61,462 (placed)
   * - P19
     - ``pfe_channel`` from synthesis with every scheduler input and scan input held from 60 ps before the mean
       clock, then the repair on the routed database (Record T24)
     - 876d109
     - 0.003 (route), -0.005 (repair)
     - -0.008 (repair)
     - 0.013 / 0.002 (route), 0.012 / 0.006 (repair)
     - 0
     - 4 shorts (route), 2 (repair)
     - -
     - -
   * - P20
     - ``pfe_channel`` from synthesis with ``sch_ret_tag`` held from 60 ps and the other scheduler inputs from 15
       ps, then the repair on the routed database (Record T24)
     - eb0cde9, repair of 7d3c583
     - -0.003 (global route), -0.006 (route), +0.001 (repair), -0.000644 (sign-off, the output
       ``xbar_req_port[0]``)
     - -0.011 (route), 0.000 (repair)
     - 0.019 / 0.001 (route), 0.013 / 0.001 (repair), sign-off hold +0.0026
     - 0
     - 0 after route and after the repair
     - 3,660 (sign-off)
     - -
   * - E2
     - the repair on the routed database on T23's route, with setup repair (Record T24)
     - f50c433 to 1f3b740
     - -0.102 (before), -0.092 (after repair, before its route)
     - -29.922 (before), -4.577 (after repair)
     - -0.040 / -0.052 (before)
     - -
     - 6,412 after twelve passes; failed
     - -
     - 1,921 cells changed
   * - T25
     - ``pfe_top`` from T23's synthesis and floorplan with the flow of a0c7731 on P18's views: scan enable port
       buffer and root delay, leads on the long legs' selects and the access registers (Record T24)
     - a0c7731
     - +0.088 (placement), +0.017 (tree), -0.096 (global route), -0.058 (after the leads and the balance), 0.000
       (after repair), -0.081 (route)
     - -8.744 (global route), 0.000 (after repair), -6.139 (route)
     - 0.005 / -0.021 (tree), -0.005 / -0.028 (after repair), -0.017 / -0.038 (route)
     - 0
     - 0 after six passes
     - 8,217 (after repair)
     - 61,973 (after repair)
   * - P21
     - P20's routed database repaired again, rounds ending at 2 ps of setup (Record T26)
     - eb0cde9, repair of 78a8f52
     - +0.0006, +0.0006, +0.0002 (three rounds), -0.001659 (sign-off, the output ``xbar_req_port[0]``)
     - 0.000 (repair)
     - 0.013 / 0.001 (repair)
     - 0
     - 0 after each round
     - -
     - -
   * - P22
     - ``pfe_channel`` from synthesis (``make abstract-pfe_channel``) with the request registers beside their pins
       (Record T26)
     - 32c9d35
     - +0.001 (placement), -0.003 (global route), -0.013 (route), +0.0023 (repair), +0.006451 (sign-off, SIGNOFF
       PASS)
     - -0.031 (route), 0.000 (repair)
     - 0.008 / 0.000 (route), 0.011 / 0.010 (repair), sign-off hold +0.009632
     - 0
     - 0 after route and after each round
     - 3,611 (sign-off)
     - 23,166 (after repair)
   * - T26
     - ``pfe_top`` from T25's synthesis and floorplan with the flow of dc0574f, on P21's views to the route and P22's
       for the repair: the scan enable's tree, flit roots 60 ps ahead, repair to the 45 ps margin (Record T26)
     - dc0574f
     - +0.084 (placement), +0.022 (tree), -0.143 (global route), -0.061 (after the leads and the balance), -0.003
       (after repair), -0.077 (route), -0.089 (two rounds of repair)
     - -13.115 (global route), -0.015 (after repair), -3.429 (route), -1.776 (repair)
     - 0.020 / 0.010 (tree), 0.028 / 0.010 (after repair), 0.023 / -0.021 (route), 0.026 / -0.001 (repair)
     - 0
     - 0 after route and after each round
     - 8,352 (after repair)
     - 63,174 (after repair)
   * - E3
     - global routes of T26's tree with and without the layer assignment by resistance, no repair (Record T27)
     - dc0574f
     - -0.160 (layers as before), -0.023 (by resistance)
     - -
     - -0.033 / -0.004 at FF (the two)
     - 0 (both)
     - -
     - -
     - -
   * - T27
     - ``pfe_top`` from T25's synthesis and floorplan on P22's views, with the leaf split, the vt steps of the hold
       buffers and the layers by resistance, then a further round of repair with the scan_out clock delays (Record T27)
     - 0f07b4a, flow of 5c84981 and then of 94ca9ef
     - +0.090 (placement), +0.034 (tree), -0.020 (global route), +0.035 (after repair), -0.075 (route), +0.0016 (two
       rounds of repair), +0.0043 (third round), +0.001568 (first sign-off)
     - -1.931 (route), 0.000 (repair)
     - 0.021 / 0.010 (tree), 0.017 / 0.004 (after repair), 0.018 / -0.004 (route), 0.020 / 0.010 (repair)
     - 0
     - 0 after route and after each round
     - 8,305 (first sign-off)
     - 61,973 (route)
   * - T28
     - ``pfe_top`` from its own synthesis of the RTL with decode registers at the banks, on P22's views, stopped in the
       repair on the routed database with 117 violations (Record T27)
     - bbf9385
     - +0.096 (placement), +0.036 (tree), -0.007 (global route), +0.033 (after repair), +0.031 (route)
     - 0.000 (route)
     - 0.022 / 0.010 (tree), 0.012 / -0.002 (after repair), 0.014 / -0.014 (route)
     - 0
     - 0 after route, 117 after the first round of repair
     - -
     - 61,940 (route)
   * - T29a
     - ``pfe_top``, T27's repaired database, one more round of repair on P22's views with their on-chip variation,
       stopped before the finish (Record T29)
     - 0f07b4a, flow of 915c602
     - -0.023 (before the round), -0.0063 (after it)
     - -
     - 0.020 / -0.004 (before), 0.020 / -0.0077 (after)
     - -
     - 0 after the round
     - -
     - -
   * - P23
     - ``pfe_channel``, P22's repaired database repaired again with ``sch_ra_ready`` at 52%, finish and views
       (Record T29)
     - 0f07b4a, flow of 915c602
     - -0.032 (before), +0.0014 (three rounds), +0.005568 (sign-off)
     - 0.000
     - 0.011 / 0.010 (rounds), +0.010011 (sign-off)
     - -
     - 0 after each round
     - 3,613 (sign-off)
     - -
   * - T29
     - ``pfe_top``, T27's repaired database, one more round of repair on P23's views, finish, sign-off (Record T29)
     - 0f07b4a, flow of fa4d50b
     - -0.004 (before), +0.0042 (after), +0.003554 (sign-off)
     - 0.000
     - 0.020 / -0.004 (before), 0.020 / 0.0022 (after), +0.002911 (sign-off)
     - -
     - 0 after the round
     - 8,370 (sign-off)
     - -
   * - P24
     - ``pfe_channel``, P23's repaired database repaired again with ``sch_ra_ready`` held from 30 ps, finish and
       views with the clock edge (Record T29)
     - 0f07b4a, flow of 7e931bd
     - +0.0014 (three rounds), +0.005611 (sign-off)
     - 0.000
     - 0.011 / 0.010 (rounds), +0.009618 (sign-off)
     - -
     - 0 after each round
     - 3,614 (sign-off)
     - -
   * - T30
     - ``pfe_top``, T29's repaired database, one more round of repair on P24's views, finish, sign-off (Record T29)
     - 0f07b4a, flow of 7e931bd
     - -0.005 (before), +0.0052 (after), +0.005231 (sign-off)
     - 0.000
     - 0.020 / 0.006 (before), 0.020 / 0.010 (after), +0.010013 (sign-off)
     - -
     - 0 after the round
     - 8,382 (sign-off)
     - -
   * - T31
     - ``pfe_top``, T30's repaired database, one round of repair on views with a 30 ps limit on the partitions'
       inputs, stopped before the finish (Record T29)
     - 0f07b4a, flow of 7e931bd with the limit uncommitted
     - +0.005 (before), -0.087 (after, ``cfg_distance[1]`` to partition 7)
     - -0.261 (after)
     - 0.020 / 0.010 (before), 0.020 / 0.0074 (after)
     - -
     - 0 after the round
     - -
     - -
   * - R2
     - ``make signoff`` from a clean clone, stopped after the partition's repair on the routed database
       (Record T29)
     - 7854c51
     - -0.0058 (after three rounds)
     - -
     - 0.0147 / 0.0103 (after three rounds)
     - -
     - 0 after each round
     - -
     - -
   * - R3
     - ``pfe_channel`` from a clean clone to its views, then sign-off (Record T29)
     - 7e931bd
     - -0.008 (route), -0.0003 (three rounds), -0.00033 (sign-off)
     - -
     - 0.0086 / -0.0025 (rounds), -0.003363 at FF (sign-off)
     - -
     - 0 after each round
     - -
     - -
   * - R4
     - ``make signoff`` from a clean clone, stopped in the partition's first round of repair on the routed
       database (Record T32)
     - 34686ec
     - -0.007 (route)
     - -
     - 0.022 / 0.005 (route)
     - -
     - -
     - -
     - -
   * - T32
     - ``pfe_top``, T30's repaired database, one more round of repair on P24's views with the check arcs as
       tables, finish, sign-off (Record T32)
     - 0f07b4a, flow of 6a8ec91
     - -0.002 (before), +0.0054 (after), +0.005408 (sign-off)
     - -
     - 0.020 / 0.010 (after), +0.010013 (sign-off)
     - -
     - 0 after the round
     - 8,387 (sign-off)
     - -
   * - R5
     - ``make signoff`` from a clean clone, failed on setup in the partition's repair on the routed database,
       stopped in the top's floorplan (Record T32)
     - 6a8ec91
     - -0.006 (route), -0.0038, -0.0039, -0.0037 (three rounds, the word gate enables)
     - -
     - -
     - -
     - -
     - -
     - -
   * - E5
     - R5's routed partition, one round of the repair that swaps pins and gives a clock gate in the setup
       margin the fastest vt (Record T32)
     - 6a8ec91, repair of 64de631
     - -0.0038 (before), +0.0041 (after one round)
     - -
     - 0.0146 / 0.0092 (after one round)
     - -
     - 0 after the round
     - -
     - 75 cells new, resized or moved
   * - R6
     - R5's clone taken forward to 1fa35be stage by stage: ``pfe_channel`` to sign-off, ``pfe_top`` on it into
       detailed route, whose result is lost (Record T32)
     - 6a8ec91 to 1fa35be
     - partition +0.003344 (sign-off, SIGNOFF PASS); top +0.087 (placement), +0.021 (tree), +0.022 (global
       route, after repair)
     - -
     - partition +0.009174 (sign-off); top 0.026 / 0.009 (global route, after repair)
     - -
     - -
     - 3,644 (partition, sign-off)
     - -
   * - R7
     - ``make signoff`` from a clean clone, stopped after the partition's repair on the routed database
       (Record T32)
     - 1fa35be
     - -0.0135, -0.0057, -0.0086 (three rounds)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R8
     - ``pfe_channel`` from a clean clone to sign-off, taken forward to bef0dc5 for its repair on the routed database
       (Record R8)
     - 0c8cd46
     - +0.006 (placed), +0.003 (tree), -0.012 (global route), -0.009 (route), +0.0017 (three rounds), +0.001392
       (sign-off)
     - -0.014 (route)
     - 0.013 / -0.001 (route), 0.023 / 0.0099 (rounds)
     - 0
     - 0 after each round
     - 3,669.7
     - -
   * - R8
     - ``pfe_top`` on R8's partition views, stopped in its repair on the routed database (Record R8)
     - 7078c65
     - +0.017 (placed), -0.070 (tree), -0.073 (global route), -0.033 (route), -0.0344 (one round)
     - -1.163 (global route), -0.171 (route)
     - 0.001 / -0.009 (route)
     - 0
     - 0
     - -
     - -
   * - R8b
     - ``pfe_channel``, R8's repair on the routed database again at 3dfa7ff (Record R8)
     - 3dfa7ff
     - +0.0024 (three rounds)
     - -
     - 0.0227 / 0.0102
     - -
     - 0 after each round
     - -
     - -
   * - R8c
     - ``pfe_channel``, R8's repair on the routed database again at 4f23a27, then sign-off (Record R8)
     - 4f23a27
     - +0.0023 (three rounds), sign-off not finished
     - -
     - 0.0228 / 0.0100 (rounds)
     - -
     - 0 after each round
     - -
     - -
   * - R9
     - ``pfe_channel``, sign-off of R8c's databases, which ``make`` found up to date (Record R9)
     - 079305e
     - +0.001904 (sign-off, SIGNOFF PASS)
     - -
     - +0.022824 / +0.010022 (``func``), +0.00501 at FF in ``shift``
     - -
     - 0
     - 3,671.3
     - 23,879
   * - R9
     - ``pfe_top`` on R8c's partition views, from synthesis to sign-off (Record R9)
     - 079305e
     - +0.029 (placed), -0.023 (tree), -0.004 (global route), -0.010 (route), -0.0201, -0.0294 and +0.0017
       (three rounds), +0.001683 (sign-off, SIGNOFF PASS)
     - -0.268 (tree), -0.025 (global route), -0.043 (route)
     - 0.022 / 0.010 (global route), 0.023 / -0.003 (route), 0.0225 / 0.0100 (rounds)
     - 0
     - 0 after the route and each round
     - 8,760.6
     - 49,566 at synthesis, 66,663 routed
   * - R10
     - ``pfe_top`` on R8c's partition views with stage margins of 30, 0 and 0 ps, from synthesis to detailed route, stopped (Record R10)
     - e5f9524
     - +0.024 (placed), -0.023 (tree), -0.109 (global route), -0.068 (route)
     - -0.167 (tree), -0.787 (route)
     - 0.016 / -0.003 (global route), 0.014 / -0.008 (route)
     - 0
     - 0 after the route
     - 8,655.0 (route)
     - 65,988 routed
   * - R11
     - ``pfe_channel`` from the clock tree with the gated branches split, on R8c's placement, to sign-off (Record R11)
     - 8027b9f
     - +0.004 (tree), -0.020 (global route), -0.014 (route), -0.0001, +0.0014 and +0.0018 (three rounds), +0.003894 (sign-off, SIGNOFF PASS)
     - -0.060 (route)
     - 0.017 / 0.004 (global route), 0.013 / -0.002 (route), 0.0249 / 0.0102 (rounds), +0.010158 at sign-off
     - 0
     - 0 after the route and each round
     - 3,638.8
     - 23,169
   * - B1
     - bench, twelve runs on the RTL (``signoff run --only
       lock,design,bench``)
     - 6119ebd
     - -
     - -
     - -
     - -
     - -
     - -
     - 11 of 12 runs pass

Figures of B1: ``bench_push_lines_per_kcycle`` 999, all runs together
about 33 s of simulation after a 2.5 minute build. The run ``random
+seed=7`` fails (Record B1).
