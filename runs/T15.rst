Runs T15 to T18: the band register, the clock balance on the global routes and repair after global route
========================================================================================================

Release run R1 missed setup at the top by 0.692 ns on the request crossing
and by 0.666 ns on the crossbar chain. Runs T15 to T18 take the causes that
R1's routed database shows, on the views of P18, the partition that signs
off. T15 keeps R1's RTL and tries the new global-route stage alone. T16 to
T18 carry the band register of the flit and the arbiters' request
registers (Design plan, sections Port budgets and Latency).

Causes read on R1
-----------------

The chain path of R1 at SS, from partition 0 to port 3, read on its route
stage's extraction:

.. code-block:: text

   u_channel_0/clk                      0.906
   u_channel_0/xbar_flit_port[1]        1.323   417 ps in the partition
   g_stage[0] decode and fan-out        1.475   152 ps to the 297 gates
   g_stage[0..6] AO21x2 hops            0.104, 0.205, 0.172, 0.194, 0.223, 0.134, 0.094 ns
   mesh_push_data[1021]/D               2.634
   capture clock                        0.861   (port 3, east)
   slack                               -0.666

The request path from partition 1 spent 460 ps in the partition, 926 ps
on 600 um of placement buffers (a BUFx2 drove 27.6 fF in 203 ps) and
362 ps in the arbiter's port compare, its fan-out and the time-out
counter's load. The clock reached the partition pins within 5 ps of each
other on the placement estimate, from 607 to 724 ps on the global routes
and up to 200 ps apart at sign-off, the west ones late. The top had no
repair after global route.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Each stage registers its partition's flit and port decode in the
       band, and flit 0 reaches the pins at c+8 (the spare cycle)
     - ``rtl/pfe_xbar_stage.sv``, Interface specification, section Timing
       of one line
   * - Each arbiter registers the requests where they arrive, decodes a
       wait time of 1 and registers the wait time less one, so that no
       edge moves
     - ``rtl/pfe_port_arbiter.sv``, ``make arbiter-equiv``
   * - One repeater half way along each hop between two gates of a row
     - ``flow/pfe_top/stages.tcl``
   * - The tree balanced again on the global routes: delay ahead of the
       early taps, each root to the latest pin plus the insertion
     - ``flow/pfe_top/clock_balance.tcl``, in its own incremental round
   * - Repair after global route: electrical, setup bounded to 1,000
       iterations, in func and shift, with no hold repair
     - ``flow/pfe_top/setup.tcl``, ``flow/lib/global_route.tcl``
   * - The valid and channel bits' gates found through the decode's fan-out
     - ``flow/pfe_top/stages.tcl`` (from T18 on)

The arbiter's change was checked against the arbiter of release 1.0, with
its wait for flit 0 set to four cycles, for ten cycles after a reset with
every other input free (``make arbiter-equiv``, no difference). Against
the release's own three-cycle wait the check finds the credit difference.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - What ran
   * - T15
     - RTL and flow of bb5c81d through the clock tree, then the global
       route stage, settings and route ECO file of 741ea44
     - to detailed route and finish
   * - T16
     - RTL and flow of 0a29d68, before the arbiter's wait time register
     - stopped in the clock tree stage, whose shift hold repair had not
       ended after 57 minutes
   * - T17
     - RTL and flow of 928b0b4 through placement, the clock tree stage of
       72210a5 and the global route stage of a76fe70, each started by hand
     - global route; its repair after global route was stopped after 25
       minutes in repair_design
   * - T18
     - T17's synthesis and floorplan, placement on of 7dd8630
     - placement, clock tree and global route

Findings while running
----------------------

* With the stages' registers, the hold repair of the scan inputs in shift
  recomputed the required times under the false paths of every func
  endpoint for each buffer. It had not ended after 57 minutes in T16, nor
  after 16 minutes with 300 iterations allowed in T17, so the top now
  skips it (``cts_shift_hold_repair``).
* At global route every hold buffer and, in T17, every repeater of
  repair_design sent its nets through the global router again, whose
  overflow had risen to 1,503. T15's hold repair had not finished 1,282
  endpoints after 20 minutes, so the top repairs hold at the clock tree
  alone, and T17's repair was stopped.
* The balance's buffers, made in odb, left the parasitic estimate
  inconsistent for the repair (EST-0104). A placement estimate ahead of
  the routed one clears it, and the balance has its own incremental round.
* Without freeing the func endpoints after the shift pass, the global
  route's own report showed -0.270 ns on the reset's clock gate enables
  alone where the chains missed by 0.479 ns (T15). The top now frees them
  and repairs func again.
* Synthesis shared one copy of the arbiters' slice registers between the
  four ports even when marked keep. Each port now loads the slices only
  for its own requests.
* The valid and channel bits' gates take no field of the flit, so the
  chain placement found no flit pin behind them and left them to the
  placer, off their rows and without repeaters. In T17 the valid bit's
  hops took 160 to 317 ps at global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - R1
     - T15
     - T17
     - T18
   * - placed cells
     - 50,496 routed
     - 46,061 placed
     - 55,427
     - 55,515
   * - placement, setup (ns)
     - -0.013
     - -
     - +0.010
     - +0.025
   * - tree, setup / hold FF (ns)
     - -0.097 / -0.006
     - -0.086 / -0.015
     - +0.001 / -0.018
     - -0.000 / -0.018
   * - global route, overflow
     - 651
     - 617
     - 1,503
     - 1,992
   * - global route before repair, setup (ns)
     - -0.612
     - -0.529
     - -0.678
     - -0.651
   * - partition pins on the global routes (ps)
     - 607 to 724
     - 613 to 779
     - 607 to 778
     - 622 to 866
   * - after the balance (ps)
     - -
     - 731 to 791
     - 733 to 792
     - 856 to 882
   * - after repair at global route, setup (ns)
     - -
     - -0.479 (the func repair's last figure)
     - stopped
     - not ended at this record
   * - detailed route, setup / violations
     - -0.692 / 10
     - -0.575 / 1,963 after 13 passes, hold -0.113 / -0.086
     - -
     - -

Worst paths at global route
---------------------------

Before repair, T17's worst paths were the valid bit's chain from stage 7
to port 0 (-0.670 ns, OR2 hops of 160 to 317 ps off their rows), the
request from partition 7 to port 0's arbiter (-0.525 ns) and the
configuration of the token buckets (-0.468 ns). With the valid and channel
gates in their rows, no chain path is among T18's worst. Its worst paths
run from the one register that synthesis keeps for the last reset stage
(``g_bucket[0].u_bucket.rst_n``) to the arbiters' answer registers and
clock gate enables across the band, and from the arbiters' shared wait
time register (``g_port[0].u_arbiter.wait_start``) to port 3:

.. code-block:: text

   grt_before_repair: setup_wns_ss_ns -0.651
     -0.651  12  g_bucket[0].u_bucket.rst_n$_DFF_P_/QN -> answer_valid[7]$_SDFF_PN0_/D
     -0.613  12  g_port[0].u_arbiter.wait_start[3]$_SDFF_PP0_/QN -> g_port[3].u_arbiter.held_wait[115]$_DFFE_PP_/D
   grt_after_clock: setup_wns_ss_ns -0.818
     -0.818  12  g_bucket[0].u_bucket.rst_n$_DFF_P_/QN -> answer_valid[7]$_SDFF_PN0_/D

Both are long wires that only the repair after global route can buffer,
and the reset's copies per destination are merged by synthesis although
the reset controller's registers are marked keep, as the arbiters' slice
registers were. The balance brought the partition pins from 622 to 866 ps
to 856 to 882 ps, and the band's roots to 1,060 to 1,152 ps.

Not checked
-----------

T17 and T18 were not routed, so the band register's chain has no routed
figure yet. T18's repair after global route had not ended when this
record was written.

T15's detailed route ended after 13 passes with 1,963 violations, where
R1's ended with 10, and its own extraction gives setup -0.575 ns and hold
-0.113 ns (SS) and -0.086 ns (FF). Its worst paths are the chains from
partition 7 to port 0 on R1's RTL, the crossing that the band register
now takes. The request crossing is no longer among them. The added
buffers of the repair after global route (844 for slew and capacitance,
134 for setup) sit in the congested band, which the violations suggest,
but their places were not read. T15 was not signed off, so whether the
band's dropped rows cured R1's rail shorts is not known. The hold of the top's scan
inputs in shift is not repaired (``signoff/pending``, top_shift_hold).
