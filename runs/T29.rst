Runs T29 to T31 and P23 to P25: the timing views against flat timing
====================================================================

T27 (``runs/T27.rst``) signed off at the top on P22's views, while flat
timing over both levels missed setup by 0.047 ns at SS on
``sch_ra_ready``. The causes below were read on T27's final databases in
STA sessions of the sign-off extraction, flat and on the views.

Causes read on T27
------------------

* **The flat session's reference.** Flat, the sign-off helper's
  ``at_mean_arrival`` counts the partitions' registers into the mean and
  chose ``u_channel_2/u_push_tracker.entry_addr[1231]`` at 867.9 ps, about
  79 ps after the top's mean, as the reference of every port budget. The
  top's sign-off, where each partition is a view without registers, takes
  a band register. With the band's reference the miss shrank to
  -0.015 ns on ``sch_ra_ready[5]``, and a band-to-partition crossing
  (``answer_valid[7]`` to ``u_channel_7/grant_valid``) read -0.021 ns.
  At FF, hold then missed by 8 ps on ``sch_ret_data`` into the push
  buffers' assembly registers.
* **The views leave out the partition's variation.** P22's views gave
  ``sch_ra_ready`` a setup arc of 202.3 ps (fall) at SS. In flat timing the
  same path needs about 223 ps from the pin. ``write_timing_model`` wrote
  the same file, apart from the library's name, from a session with the
  constraints' derates and from one without them, so the top timed the
  partition's part of every input path without its 5% of variation.

  ================================  =========  =========  ========  =======
  ``sch_ra_ready`` arc at SS, ps    setup rise setup fall hold rise hold fall
  ================================  =========  =========  ========  =======
  P22's view                        210.4      202.3      131.7     87.2
  the same with its variation       235.8      232.4      151.1     106.5
  ================================  =========  =========  ========  =======

* **The partitions' registers 35.8 ps after the band's.** The top aims its
  registers at the middle of the view's shortest and longest clock tree
  paths, 161.6 and 319.4 ps at SS, so 240.5 ps after the partition pin.
  The shortest path is an SRAM's. In the partition's own session, with
  the clock port driven as in the view, its 4,024 registers lie 214.0 to
  308.9 ps after the pin with a mean of 264.9 ps, which is 24.4 ps after
  the top's aim. The rest of the 35.8 ps was not split up. The tap gives
  the partition pin a slower edge than the view was written with (the
  first clock wire inside reaches 71 ps of slew in flat timing).
* **T28's 117 violations.** These were read from T28's logs and reports
  and one session on its routed database. Its repair round's database was
  not saved, so the reading could not be checked against the wires. The
  first route attempt stopped on DRT-1231 at the scan enable pin of
  ``g_stage[3].u_xbar_stage/flit_bits[207]``, and the flow routed again in
  the same session. The second attempt opened at 117 violations before any
  of its workers had ended, held exactly 117 from its 5th to its 12th
  iteration with no CPU time in any of them, and the pass that destroyed
  the wires of the 109 named nets came back to the same 117 with a
  byte-equal report. The 117 are most likely the first attempt's markers,
  kept by the router between the two calls, and not wires in violation.
  All of them lie west of the pin where the first attempt stopped.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - flat timing takes the budgets' reference from the top's own
       registers, as the top's sign-off does, and fails a reference inside
       a partition
     - b0d46ea
   * - the cut script reads the overflow at the cuts and rows from the
       router's final table where the router writes no congestion report,
       and fails where it reads neither (``make cut-overflow``)
     - 79b4e29
   * - each timing view's setup and hold arcs take the difference between
       the derated and the plain requirement of their worst path
     - 915c602
   * - the partition times ``sch_ra_ready`` from 52% of the period
       (Design plan, section Port budgets)
     - fa4d50b

The reference check was seen to fail: with ``FLAT_REFERENCE_ALL=1``,
which keeps the partitions' registers in the mean, the SS ``func``
session stops on "the budget reference of clk is
u_channel_2/u_push_tracker.entry_addr[1231]$_DFF_P_/CLK, inside a
partition". The cut script fails on a copy of T27's global-route log
whose final table gives an overflow of 3, and on one without the table.

The changes of 7e931bd came from T29's flat timing (below): the
partition holds ``sch_ra_ready`` from 30 ps before its mean clock, and the
views are written with the clock edge that T27's taps gave the eight
partition pins (35.5 to 39.3 ps at SS, 25.5 to 29.1 ps at TT, 20.4 to
24.0 ps at FF; the means 37.5, 27.5 and 22.0 ps are used). With it the
view's shortest and longest clock tree paths at SS moved from 161.6 and
319.4 ps to 171.9 and 325.1 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - T29a
     - T27's repaired database, one more repair round on P22's views with
       their variation
     - before the round setup -0.023 ns (``sch_ra_ready[4]``) and hold
       -0.004 ns at FF (``sch_ret_data``); resizing took setup to
       -0.006 ns and 814 hold buffers left hold at -0.0077 ns at FF on
       ``sch_ra_ready[0]``, where the window between SS setup and FF hold
       is too narrow for the top alone; stopped before the finish
   * - P23
     - P22's repaired database as the route, three repair rounds under
       the 52% budget, finish and views (flow of 915c602)
     - before the rounds -0.032 ns; 17 cells new or resized, setup
       +0.0014 ns on the flow's extraction, 0 violations; SIGNOFF PASS
       with 28 items, setup +0.005568 ns, hold +0.010011 ns, 3,613.1 um2,
       30.40 mW
   * - T29
     - T27's repaired database, one more repair round on P23's views,
       finish
     - before the round setup -0.004 ns and hold -0.004 ns at FF; 3 cells
       resized, 818 hold buffers, 17 buffer vt steps back, 0 violations;
       setup +0.0042 ns and hold +0.0200 / +0.0022 ns on the flow's
       extraction; SIGNOFF PASS with 29 items, setup +0.003554 ns, hold
       +0.002911 ns, 8,370.2 um2, 262.6 mW
   * - P24
     - P23's repaired database as the route, three repair rounds with
       ``sch_ra_ready`` held from 30 ps, finish and views with the clock
       edge (7e931bd)
     - 7 cells new or resized in all, setup +0.0014 ns and hold +0.0106 /
       +0.0100 ns on the flow's extraction, 0 violations; SIGNOFF PASS
       with 28 items, setup +0.005611 ns, hold +0.009618 ns, 3,613.8 um2,
       30.40 mW
   * - T30
     - T29's repaired database, one more repair round on P24's views,
       finish
     - before the round setup -0.005 ns (the requests from partitions 0
       to 2 to port 3's arbiter, which the views now show) and hold
       +0.006 ns at FF; 3 cells resized, 167 hold buffers, 0 violations;
       setup +0.0052 ns and hold +0.0200 / +0.0100 ns on the flow's
       extraction; SIGNOFF PASS with 29 items, setup +0.005231 ns, hold
       +0.010013 ns, 8,382.5 um2, 262.6 mW, static drop 1.05%, clock slew
       28.97 ps
   * - P25
     - P24's layout, views written again with a transition limit of 30 ps
       on every input but the clock (not committed)
     - 139 input pins and buses limited
   * - T31
     - T30's repaired database, one more repair round on P25's views
     - the repair buffered 158 nets to the limit with 194 buffers, and the
       route that followed left ``cfg_distance[1]`` to partition 7 at
       -0.087 ns and five more ``cfg`` and grant paths below 0; stopped
       before the finish, and the limit was not kept
   * - R2
     - ``make signoff`` from a clean clone of 7854c51
     - the partition's repair on the routed database ended at -0.0058 ns
       on its own extraction; stopped before the top, and the partition's
       sign-off was stopped unfinished
   * - R3
     - ``make abstract-pfe_channel`` from a clean clone of 7e931bd, then
       ``signoff run signoff/pfe_channel.toml``
     - repair ended at -0.0003 ns and hold -0.0025 ns at FF on its own
       extraction; SIGNOFF FAIL on slack alone (28 checks passed), setup
       -0.00033 ns (``cfg_distance[5]`` to ``distance[5]``) and hold
       -0.003363 ns at FF (``rst_n`` to ``reset_n``)

Flat timing over both levels, setup and hold at SS and FF in ``func``:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Worst path
   * - T27, partition register as reference
     - -0.047
     - met
     - ``sch_ra_ready[5]`` into the queue entries
   * - T27, band register as reference
     - -0.021
     - -0.008
     - ``answer_valid[7]`` to partition 7's grant; ``sch_ret_data`` hold
   * - T29
     - -0.005
     - -0.002
     - requests from partitions 0 to 2 to port 3's arbiter;
       ``sch_ra_ready[0]`` hold
   * - T30
     - -0.003
     - met (+0.017 on the crossings)
     - ``answer_valid[7]`` to ``u_channel_7/grant_valid``

``shift`` passes at SS and FF on T30. T30's remaining path reaches
partition 7's pin through four placement buffers whose outputs have 120
to 144 ps of slew, an AND4 and two wire buffers, and enters the partition
with about 130 ps of slew. The view's setup arcs are scalar and were
timed at the edge of the partition's own input driver, so the slower edge
adds delay inside that the top does not see. Across the eight partitions'
1,064 data inputs on T29, the slew at SS has a median of 11.7 ps, 10% lie
above 48 ps, and the worst are the ``cfg`` pins of partitions 6 and 7 at
up to 205 ps. In T31 a round on the routed database could not bring
these nets to a limit without losing the ``cfg`` paths to partition 7. A
limit in place from the repair after global route was not tried.

Cut overflow on T27's global route (``make cut-overflow``, the same
global route as T29 and T30): the band is 57% to 65% full at the seven
cuts and the partitions' layers 1% to 3%, and the router's final table
gives 0 on every layer, so every cut and every row of gcells has no
overflow.

Own scripts on T30 and P24:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing`` (T30)
     - fails: -0.003 ns at SS in ``func`` on one crossing, the other
       three sessions pass
   * - ``make scan-shift-pfe_top`` (T30)
     - passes: chains 0 to 7 of 4,993 or 4,994 flops and chain 8 of 83
       ``pclk`` flops, and a broken chain 3 fails
   * - ``make clock-skew-channel`` (P24)
     - fails: skew 94.9 / 83.3 ps, port-path registers 25.1 ps from the
       mean at SS (``u_readahead_queue.valid[1]``, ``valid[2]``,
       ``queue_full``) and 19.0 ps at FF
   * - stage correlation (P24, with the frozen margins)
     - passes; P24's stage reports are P22's, since P23 and P24 only
       repaired P22's routed database

Not done
--------

* Flat timing still misses by 3 ps on one crossing (above).
* The top's skew and port-register offsets are unchanged (they come from
  the tree, which these runs did not touch). Aiming the band at the
  partitions' register mean would remove most of the 35.8 ps between the
  two levels, but the flit crossing's hold at FF, the chains' hold on the
  one-hop legs and the grant crossing's setup were closed with the band
  early, so it needs a run from the tree with the flit and answer
  registers held where they are.
* T28's violations point at a second ``detailed_route`` in a session where
  the first had failed. The flow still routes again in the same session
  after DRT-1231. It did not happen in T29 or T30.
* The RC fit was not run again, since T29 and T30 keep T27's global route
  and route.
* The scan stitch still ends chains on led flit registers.
* P24 and T30 repair the routed databases of P22 and T27, so a clean
  checkout does not rebuild them. A partition built from a clean clone of
  7e931bd (R3) misses sign-off by 0.33 ps of setup and 3.4 ps of hold, and
  no top was built on it.
