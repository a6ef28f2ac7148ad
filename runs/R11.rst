Run R11: the partition's clock tree with its stretched gated branches split
===========================================================================

R11 builds the partition from its clock tree onwards on R8c's placement,
with the push tracker entries' gated branches split in two, on the flow of
8027b9f. ``make``
found synthesis, floorplan and placement up to date and ran the clock
tree, global route, route, the repair on the routed database, finishing
and the views. The top was not built on it, so R9's top, on R8c's views,
stays the latest top.

Cause and fix
-------------

On R9's partition the skew script read 101.9 ps at SS against 100 ps.
The latest registers were those of push tracker entry 60, behind its
clock gate, one root buffer and nine buffers below it. The nine were the
entry's leaf buffers and the twins that the split of stretched leaves had
hung on the same net, spread over 138 um, since the placer spreads an
entry's flops. On the routed database that one net took 88 ps of wire at
SS, where the tree's estimate read under 40, and the other 63 entries'
roots took up to 79 ps. The tree builder had balanced them on the
estimate, so the spread of the routed wire became the spread of the
registers.

The tree stage now splits once in two every gated branch whose buffers
span more than 80 um, each half driven by a twin of the root buffer at
the half's centroid, and sizes the gate above them up to ICGx5 for the
second load. No level is added. All 64 entries' roots were split::

    cts: 328 leaves split over 40 um
    cts: 64 gated branches split over 80 um
    cts: balance round 2, 0 of 112 groups delayed towards 154.7 ps, registers from 142.4 to 166.6 ps
    cts: 4 delay buffers on 8 word gates towards 154.7 ps
    cts: 39 of 1019 port registers moved, worst 24.3 ps from the mean of 307.0 ps late and 156.1 ps early

On R11's routed database no branch net takes more than 43 ps of wire.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - R8c ``pfe_channel`` (R9)
     - R11 ``pfe_channel``
   * - Clock tree, registers at FF on the estimate
     - 133.5 to 175.1 ps
     - 142.4 to 166.6 ps
   * - Clock tree, delay buffers on the word gates
     - 7
     - 4
   * - Clock tree, worst port register from the mean on the estimate
     - 30.2 ps, 232 registers over 25 ps
     - 24.3 ps, none over 25 ps
   * - Hold buffers, tree and global route
     - 1,017
     - 547
   * - Global route after repair, setup / hold SS / FF
     - -0.012 / +0.019 / +0.006 ns
     - -0.020 / +0.017 / +0.004 ns
   * - Detailed route, setup / TNS / hold FF
     - -0.009 / -0.014 / -0.001 ns, 0 violations
     - -0.014 / -0.060 / -0.002 ns, 0 violations
   * - Repair on the routed database, setup by round
     - -0.0002, +0.0020 and +0.0023 ns, hold +0.0228 / +0.0100 ns
     - -0.0001, +0.0014 and +0.0018 ns, hold +0.0249 / +0.0102 ns,
       0 violations after each route
   * - Skew at SS / FF, project's script
     - 101.9 / 96.4 ps
     - 70.2 / 51.8 ps
   * - Port-path registers from the mean at SS / FF
     - 28.6 / 15.6 ps
     - 25.7 / 17.4 ps

The worst path after global route is now ``sch_ret_tag[0]`` into the word
gates' enables (-0.020 ns), since the word gates take three delay buffers
fewer than on R9. The repair on the routed database closed it.

The port-path registers still miss their window by 0.7 ps at SS, on both
sides of the mean::

    port-path registers furthest from the mean: offset ps, register
       -25.7  demand_valid$_SDFF_PN0_
       -25.5  sch_dmd_ready$_SDFF_PN0_
        25.3  u_push_buffer.g_half[0].assembly[57]$_DFF_P_
       -25.3  sch_ra_valid$_SDFF_PN0_

The early ones are input registers that the tree stage put 10 ps ahead
of the mean on purpose (``input_register_lead``), and the late ones are
behind the push buffer's word gates, whose delay serves their enables.

Sign-off and scripts
--------------------

R11 gives SIGNOFF PASS with 28 checks passed, in a checkout outside the
project's usual place, where ``lock`` had nothing to compare::

   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_push_lines_per_kcycle=999 bench_cycles=9451 synth_cells=15288 die_area_um2=11802 core_area_um2=11337 cell_area_um2=3638.8 wire_length_um=2.2246e+05 power_mw=30.41 period_ns=1.111 setup_slack_ns=0.003894 hold_slack_ns=0.010158 timed_endpoints=22417 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pfe_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +0.003894 ns and hold +0.010158 ns, with 23,169 cells placed
(R9's partition 23,879) and 3,638.8 um2 of cells (3,671.3).

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift
     - 8 chains of 503 flops pass, and the broken chain 3 fails as it must
   * - Skew, SS / FF
     - 70.2 / 51.8 ps against 100 ps, port-path registers up to 25.7 /
       17.4 ps from the mean against 25 ps, so SS fails
   * - RC fit at global route, nets over 20 um within 10%
     - 59.8% of 3,835 with the stages' own estimate, 84.5% with the
       fuller model, against 90%, so it fails
   * - Stage correlation, frozen margins 5, 5 and 0 ps
     - place +2, tree 0, global route -24 ps from sign-off's +0.004 ns,
       within 50 ps with the margins applied, so it passes

Not run on R11: the top and everything over both levels.
