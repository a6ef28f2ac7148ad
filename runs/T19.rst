Runs T19 to T22: register banks under the partitions
====================================================

Runs T15 to T18 each put 98% or more of their global-route overflow
between x = 100 and 250 um, beside port 0, and the 1,963 routing
violations of run T15 all lay between x = 150 and 250 um. The cells there
were the 48 event counters of ``pfe_regs``, which the west group's region
let the placer pack into the lower band east of port 0 (42% to 58% of the
band's area in each 20 um column from x = 120 to 240 um, against 6% to
15% in the west corner that the group was meant to fill). Every run places
the top on P18's views.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Commit
   * - T19
     - ``pfe_event_bank``: one channel's event pipeline, counters and read
       selects, kept as a module, placed in the middle rows under its
       partition, and passing the read data from channel 7 to channel 0;
       the west group keeps only the rows west of port 0
     - 12715b6
   * - T20
     - each bank registers its selected count in the access cycle from the
       value that the counter takes at that edge, so the chain starts from
       a register with one OR a hop; a lone set of the arbiters' first wait
       counts stands at the centre
     - 2e7c776
   * - T21
     - the bucket rates join the channel banks (``pfe_channel_bank``) and
       each port's figures are registered for a read in ``pfe_port_bank``
       at the port, whose value joins the channels' chain beside it
     - d1438eb
   * - T22
     - T21 with repair at placement and after the tree aiming 300 ps above
       the placement estimate
     - d1438eb with the margins

Results
-------

Setup WNS at SS in ns, with the global route's figures before its repair
and after the clock tree's balance on the global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed
     - Tree
     - Global route
     - After the balance
     - Hold SS / FF after the balance
     - Overflow (M2, M4, M6, M7)
   * - T18
     - 42,388
     - +0.025
     - -0.000
     - -0.651
     - -0.818
     - -0.064 / -0.079
     - 1,992 (482, 554, 505, 443)
   * - T19
     - 44,071
     - -0.086
     - -0.161
     - -0.608
     - -0.545
     - -0.076 / -0.070
     - 727 (110, 247, 202, 167)
   * - T20
     - 46,600
     - -0.000
     - -0.000
     - -0.474
     - -0.420
     - -0.062 / -0.073
     - 935 (204, 377, 202, 148)
   * - T21
     - 47,256
     - +0.000
     - +0.000
     - -0.168
     - -0.192
     - -0.002 / -0.023
     - 0
   * - T22
     - 47,256
     - +0.086
     - +0.016
     - -0.149
     - -0.160
     - -0.010 / -0.027
     - 0

Causes read
-----------

T19 left no hotspot. Its congestion map shows columns of horizontal
overflow spread along the west half of the band, and the placement buffers
in its overflowed gcells were mostly on the bucket rates (226 nets of
``bucket_period`` and 129 of ``bucket_burst``), which ran from the
centre to their buckets and to the read multiplexer in the west, and on
the port drop counts (584 nets), which ran from each port to their copies
in the west. Its worst path at global route, from ``bucket_period[26]``
at the centre to the bridge's answer register in the west, was launched
at 1,296 ps behind the bucket clock gate and captured at 922 ps, so 374 ps
of the tree's spread stood against it, and placement buffers of size 2
and 3 drove 40 to 65 fF each on it. The global route turns the tree's
48 ps of spread among the top's registers at the tree stage into several
hundred, which the balance of the partition pins and the roots does not
reach below the taps.

T19's event read ran from the select register in bank 7 through the
six-way multiplexer and seven OR4 hops (1,139 ps placed), so T20 registers
the selected value in each bank. T20's hops are still about 125 ps each (an
OR and two buffers), and its worst paths at global route are the
``cfg_*`` outputs to partition 7 (-0.474 ns), the access strobe to
bucket 7's reload, the reset register at the centre to bank 7's counter
clock gates, the west leg from stage 0 to port 3, and the requests from
partitions 0 and 7 to port 3, all between -0.35 and -0.47 ns. T20 has more
overflow than T19 with 2,500 more cells, most of them on M4.

The global routes of T19 and T20 took 35 to 45 minutes, most of it in the
15 extra rounds, and T19's repair after global route had not finished its
first pass of ``repair_design`` after 10 minutes, as in T17 and T18.

With the bucket rates and the port figures in their banks, T21 routes
globally without overflow in four minutes, at 55% on M2 and M4 and 21% on
M6, and the partition pins come out of the global route within 7 ps of
each other (496 to 504 ps) before any balance, where T20's lay 651 to
824 ps apart. The worst paths at global route are now the two seven-stage
legs, from stage 7 to port 0 and from stage 0 to port 3, at about 130 to
160 ps a hop (an AO21 and a repeater) against the plan's 100 ps, with the
port register clocked about 85 ps before the stage register that starts
the leg. T22's repair aims 300 ps above the placement estimate and gains
32 ps on those legs at global route, for 3.8 points more SLVT (20.6% of
the placed cells).

Hold in ``shift`` was not repaired at the tree stage from T16 on, and at
T22's global route the shift pass found 1,611 endpoints up to -0.72 ns, so
repair after global route takes func hold only.

With no overflow, T22's repair after global route was run again from its
routed checkpoint and took ten minutes, where it had not ended its first
pass on any congested route since T6:

.. code-block:: text

   func setup  1,684 resized, 19 buffers    -0.160 -> -0.087 ns, 353 endpoints left
   func hold   468 buffers                  448 endpoints -> 22, worst -0.026 ns
   shift setup 110 resized, 14 buffers      scan enable to +0.016 ns
   func setup  1,195 resized, 41 buffers    -0.087 ns, 167 endpoints left
   grt: setup_wns_ss_ns -0.087  setup_tns_ss_ns -3.555
   grt: hold_slack_ss_ns -0.005 hold_slack_ff_ns -0.026
   slvt_share_pct 23.11 (14369 of 62179 cells, limit 25%)

The setup left is on the seven-stage legs, whose hops repair may not
touch, and the hold left is on ``sch_ret_tag`` inputs of partition 1.

T22's detailed route, with eight threads, ended without a violation after
five passes, in 54 minutes, where R1 needed thirteen passes and kept 10
violations and T15 kept 1,963:

.. code-block:: text

   passes 0 to 4   44,653  9,721  7,199  210  0 violations
   route: setup_wns_ss_ns -0.116   setup_tns_ss_ns -24.893
   route: hold_slack_ss_ns -0.015  hold_slack_ff_ns -0.035

Sign-off of T22
---------------

T22 was signed off on P18's partition with ``signoff run
signoff/pfe_top.toml -j 8``. It routes clean, is LVS clean and DRC clean
on the 301 of 1,504 windows that the deck ran on, meets IR drop, power,
the grid, placement, the macros, corners and parasitics, the SDC checks,
and
every logic check (equivalence, RTL, gate-level simulation, bench,
coverage, mutants), and it fails on these items:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Cause
   * - slack
     - setup -0.116 ns at SS, stage 7 to port 0; func hold -0.016 /
       -0.030 / -0.036 ns (SS / TT / FF) on ``sch_ret_tag`` inputs to
       partition pins; shift hold -0.745 ns at SS on the scan enable
     - hops of 130 to 160 ps on the seven-stage legs; no hold repair on
       the inputs that run straight to a partition pin; no hold repair of
       the scan enable in ``shift``
   * - electrical
     - two scan inputs at 0.325 and 0.335 ns of slew (0.32 ns allowed);
       ``scan_en`` meets logic with no buffer
     - ``buffer_ports`` skips an input under case analysis
   * - clocks
     - one clock pin at 68.4 ps of slew at TT (60 ps allowed); every mesh
       port register within 55.5 ps of the mean
     - not read
   * - crossings
     - scan chain 8 ends on ``u_state_sync``'s first stage
     - the stitch swapped only the last two flops; fixed after T22, not
       yet placed
   * - structure
     - ``apb_pwdata[31:24]`` no longer unread, so eight listed names match
       nothing
     - the banks took all 32 write data bits at a port; fixed after T22,
       not yet synthesized

The routing, DRC and LVS items failed only on their stale rows of the
pending list, which are removed. The levels item stayed open, because the
partition's sign-off of record (P18) was run before the top's RTL files
changed, and it needs a run of the partition on the same RTL. The
partition was then signed off again on P18's layout at T22's RTL
(``signoff run signoff/pfe_channel.toml -j 4``: SIGNOFF PASS, 29 items
passed), after which T22's levels item passes (``--only levels``). The
full run's verdict line:

.. code-block:: text

   SIGNOFF FAIL pfe_top (not signed off): 20 passed; failed: structure, crossings, routing, drc, lvs;
   open: slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The project's own scripts on T22 with P18: flat timing misses setup by
0.115 ns at SS and hold by 0.042 / 0.037 ns (SS / FF) in ``func``, and the
clock skew script gives 148.4 ps (SS) and 144.8 ps (FF) over both levels
against 100 ps, with the mesh port registers up to 41.6 ps (SS) from the
mean against the plan's 25 ps (R1: 329.8 ps and 138.6 ps).

The project's cut script on T22's global route before repair
(``scripts/cut_overflow.tcl``) gives the band's fill at each cut, with
the router's total overflow at 0 and so no congestion report to read:

.. code-block:: text

   0|1   all   band                          2428    1469    61%
   1|2   all   band                          2428    1397    58%
   2|3   all   band                          2428    1514    62%
   3|4   all   band                          2428    1409    58%
   4|5   all   band                          2428    1520    63%
   5|6   all   band                          2428    1360    56%
   6|7   all   band                          2428    1492    61%

.. image:: ../doc/images/pfe_top_place_t21.png
   :width: 100%

T21's placement, with the channel banks (green) in the middle rows under
each partition, the ports (red) astride their cuts and the chain gates in
their rows by port.

Run T23
-------

T23 runs the flow of commit 604325c from synthesis, with the two fixes
found at T22's sign-off (the channel banks take write data bits 23 to 0,
and no top scan chain ends on a synchronizer's first stage). It
synthesizes to 47,089 cells, places at +0.088 ns, is +0.017 ns after the
tree, and routes globally without overflow at -0.117 ns before repair and
-0.079 ns after it (hold -0.029 / -0.042 ns on ``sch_ret_tag`` inputs,
SLVT 22.3% of 62,730 cells). Its repair after global route took about 25
minutes, of which the func hold pass took about 22 (1,101 buffers for 902
endpoints, against 468 for 448 on T22). Its detailed route, with eight
threads, ended with 0 violations after 8 passes (40,565, 8,635, 5,980, 217, 4, 1, 1 and 0), at
-0.102 ns of setup (TNS -29.922 ns) and -0.040 / -0.052 ns of hold (SS / FF) on
the route stage's own extraction. After its finish, ``signoff run
signoff/pfe_top.toml --only structure,crossings`` passes both items on
T23 (each fails only on its pending row, which is removed), so the two
fixes hold. The rest of T23's sign-off has not been run.

