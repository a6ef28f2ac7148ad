Run R9: sign-off of R8c's partition and the top with the scan input exception and the answer gate's lag
======================================================================================================

R9 signs off the partition as run R8c left it, and builds the top on its
views. The partition's first sign-off and the top's build up to its
global route ran in a clone of 471bbca, and the top went on from its
global route in a clone of 079305e on the same build folder. Both levels'
final sign-offs ran on the bench of 317c38f. ``make`` found every
partition stage's inputs unchanged from R8c's and ran none of them again,
so the partition is R8c's, built by the current flow. The top was built
from synthesis.

Causes and fixes
----------------

* **The chains' hand-overs into the partitions' scan inputs.** On R8's top
  the paths from the top's chain registers into ``scan_in`` missed setup in
  ``func`` by up to 70 ps after the tree, through the partitions' hold
  buffers, which no repair mends. With ``scan_en`` held low every scan
  flop takes D, so those paths carry nothing in ``func``. Since 4d60f9e the
  top's ``func`` constraints take setup through the partitions'
  ``scan_in`` pins out, hold is kept, and ``make scan-in-proof`` checks on
  both final databases that each ``scan_in`` reaches only SI pins behind
  ``scan_en``.
* **The read of bank 7 into the answer registers.** R8's routed top missed
  setup by 25 ps from bank 7's read registers to the APB bridge's answer
  registers, which were clocked 126 ps ahead of bank 7. Since 471bbca the
  answer gate takes its clock behind three delay buffers of its own at
  global route. The answer registers drive only the ``pclk`` ports, which
  are bounded without clock latency.
* **The lag's first global route.** R9's first global route stopped after
  routing, since the clock script called the procedure that finds the
  lagged registers before defining it::

    Error: global_route.tcl, 68 invalid command name "lagged_registers"

  079305e defines it first. The stage then started again from the
  checkpoint that it writes after routing (``GRT_RESUME=1``), which holds
  the first attempt's routes.
* **Port 0's wait compare from the shared wait limit.** After the route
  the worst path ran from the ports' shared copy of the wait limit
  (``limit_last``) at the centre of the band to port 0's wait compare
  (``held_expired``) at the west end, 16 stages, -0.010 ns. The copy was
  clocked 107 ps after the compare, and a wire of 136 um in the path had a
  slew of 281 ps. The first two rounds of the repair on the routed database
  left it at -0.020 and -0.029 ns. The third round resized or moved four
  cells and ended at +0.0017 ns, with the path at +0.003 ns::

    eco: round 2, setup -0.0294 ns, hold 0.0225 / 0.0100 ns (ss / ff), 0 pins over the slew limit on its extraction
    eco: round 3, 4 cells new, resized or moved, 0 removed, 0 nets in the route's violations, wires of 0 nets destroyed
    eco: round 3, setup 0.0017 ns, hold 0.0225 / 0.0100 ns (ss / ff), 0 pins over the slew limit on its extraction

  A probe that clocked the copy from a buffer of its own two levels above
  its leaves was started on round 2's database and stopped once round 3
  had met setup. It is not part of the flow.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - R8 ``pfe_top``
     - R9 ``pfe_top``
   * - Synthesis, cells
     - 47,089
     - 49,566
   * - Placement, setup (margin 130 ps)
     - +0.017 ns
     - +0.029 ns
   * - Clock tree, setup / TNS / hold SS / FF
     - -0.070 ns
     - -0.023 / -0.268 / +0.017 / +0.010 ns
   * - Global route before repair, setup / TNS
     - -0.099 / -13.802 ns
     - -0.062 / -11.025 ns
   * - Global route after repair, setup / hold SS / FF
     - -0.073 / -0.003 ns at FF
     - -0.004 / +0.022 / +0.010 ns
   * - Detailed route, setup / TNS / hold FF
     - -0.033 / -0.171 / -0.009 ns, 0 violations
     - -0.010 / -0.043 / -0.003 ns, 0 violations
   * - Repair on the routed database
     - round 1 -0.0344 ns, stopped in round 2
     - -0.0201, -0.0294 and +0.0017 ns in three rounds, hold +0.0225 /
       +0.0100 ns, 0 violations after each route
   * - Cells and cell area, routed
     - -
     - 66,663 cells, 8,760.6 um2, 22.0% SLVT
   * - Sign-off
     - not run
     - SIGNOFF PASS, 29 passed, setup +0.001683 ns, hold +0.009534 ns,
       263.06 mW

The worst paths after the repair at global route are the inputs
``sch_ret_tag`` into the partitions' pins (-0.004 ns), one stage each,
against the port budget. The next are the reset's synchronizer at
+0.301 ns and the answer registers into the ``pclk`` ports at +0.786 ns.

Partition sign-off
------------------

R8c's partition gives SIGNOFF PASS with 28 checks passed, first on the
bench of 079305e and again on that of 317c38f, which adds the stray beat
on every tag and the throttle of neighbouring slices. The second run's
lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 189 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  bench        15 of 15 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1194 s
   figures: bench_push_lines_per_kcycle=999 bench_cycles=9451 synth_cells=15288 die_area_um2=11802 core_area_um2=11337 cell_area_um2=3671.3 wire_length_um=2.1952e+05 power_mw=30.456 period_ns=1.111 setup_slack_ns=0.001904 hold_slack_ns=0.00501 timed_endpoints=22417 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS pfe_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +0.001904 ns at SS in ``func``, hold +0.00501 ns at FF in
``shift`` (+0.010022 ns in ``func``), with 23,879 cells placed and 10.2%
of them SLVT. On the first bench the mutation check caught 96.7% of its
draw and 90% of the control draw, with three survivors:
``waiting[38]`` of the push tracker stuck at 1, ``requested[33]`` stuck at
1, and the push scheduler's ``load_lower`` condition inverted. On the
second it caught the whole draw and 90% of the control draw. The first
survivor is caught by the stray beats. The other two cannot be seen at the
pins, as the Verification plan, section Limits, explains, and stay
survivors.

The project's scripts give on the partition:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift
     - 8 chains of 503 flops pass, and the broken chain 3 fails as it must
   * - Skew, SS / FF
     - 101.9 / 96.4 ps against 100 ps, port-path registers up to 28.6 /
       15.6 ps from the mean against 25 ps, so SS fails
   * - RC fit at global route, nets over 20 um within 10%
     - 61.4% of 3,690 with the stages' own estimate (61.6% of the half not
       fitted), 85.1% with the fuller model, against 90%, so it fails
   * - Stage correlation, frozen margins 5, 5 and 0 ps
     - place +4, tree +1, global route -14 ps from sign-off's +0.002 ns,
       within 50 ps with the margins applied, so it passes

Top sign-off
------------

The top gives SIGNOFF PASS with 29 checks passed, on the bench of
317c38f:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 2850 s
   PASS  lvs          7 of 7 items passed, 3389 s
   PASS  drc          3 of 3 items passed, 4183 s
   PASS  clocks       16 of 16 items passed, 5493 s
   PASS  routing      6 of 6 items passed, 6007 s
   figures: bench_push_lines_per_kcycle=999 bench_cycles=9451 synth_cells=49558 die_area_um2=1.4675e+05 core_area_um2=1.4439e+05 cell_area_um2=8760.6 wire_length_um=1.6379e+06 power_mw=263.06 period_ns=1.111 setup_slack_ns=0.001683 hold_slack_ns=0.009534 timed_endpoints=45002 exceptions=8 excepted_endpoints=364 max_delays_ns=1.111
   SIGNOFF PASS pfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +0.001683 ns at SS in ``func``, from the input ``sch_ret_tag[42]``
to partition 7's ``sch_ret_tag[0]`` pin against its port budget, and hold
+0.009534 ns at FF. The mutation
check caught the whole draw and 95% of the control draw, and its one
survivor is the APB bridge's drain, which the Verification plan, section
Limits, explains. The skew and port-path register targets over both
levels, the RC fit and the stage correlation are not sign-off checks and
fail below.

The project's scripts give on the top:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Scan shift
     - chains 0 to 7 of 5,001 or 5,002 flops and chain 8 of 83 ``pclk``
       flops pass, and the broken chain 3 fails as it must
   * - Proof of the exception through ``scan_in``
     - passes on both final databases: the partition's 8 ``scan_in`` ports
       reach 8 SI pins behind ``scan_en``, and the top drives the 8
       partitions' ``scan_en`` pins from its ``scan_en`` port
   * - Flat timing over both levels
     - passes at SS and FF in ``func`` and ``shift``
   * - Skew over both levels, SS / FF
     - 263.3 / 201.9 ps against 100 ps, port-path registers up to 39.7 /
       25.0 ps from the mean against 25 ps, the band alone 236.1 / 136.8
       ps, so both fail
   * - Overflow at the cuts
     - none at any cut or row of gcells, the band 59% to 68% full at the
       seven cuts
   * - RC fit at global route, nets over 20 um within 10%
     - 67.5% of 23,932 with the stages' own estimate (67.2% of the half
       not fitted), 71.2% with values per layer fitted on R9, 81.3% with
       the fuller model, against 90%, so it fails
   * - Stage correlation, frozen margins 130, 60 and 45 ps
     - placement +27, tree -25 and global route -6 ps from sign-off's
       +0.002 ns, so -103, -85 and -51 ps with the margins applied, and it
       fails

The overflow script reads the router's final table from the global
route's log. The stage that ran again from the checkpoint does not route
and writes no table, so the script was run by hand on the log of the first
attempt, which routed the same database::

  router overflow across the cuts and in every row of gcells: 0, from the router's total of 0 on every layer in /var/cache/nampula-pfe/r9_top.log

In the run of ``make signoff-steps-pfe_top`` the script failed for that
reason, and the first ``signoff run`` of the top was stopped by the kernel
for lack of memory beside a CI run, after its slack check had passed. The
top's sign-off above is the second run.

Release runs
------------

Release 1.1 was cut from R9's databases at commit 0880db3, whose stages
``make`` found up to date at both levels. ``make views`` wrote the top's
liberty views, one corner a session, and the constraints of both modes at
both levels, and its checks passed::

    views: build/pfe_channel/views of pfe_channel pass in func
    views: build/pfe_channel/views of pfe_channel pass in shift
    views: build/pfe_top/views of pfe_top pass in func
    views: build/pfe_top/views of pfe_top pass in shift

``signoff run --release`` then gave, with R9's figures unchanged::

    SIGNOFF PASS pfe_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the ``record`` check at both levels, which passed.
The project's own scripts were not run again, since the databases are
those above.
