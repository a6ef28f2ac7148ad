Runs R4 to R7, E5 and T32: clean builds, and views that see the edge at the pin
===============================================================================

P24 and T30 (``runs/T29.rst``) signed off by repairing earlier routed
databases, and a clean build of the partition (R3) missed by 0.33 ps of
setup and 3.4 ps of hold. Flat timing of T30 still missed by 3 ps on one
crossing. These runs take the partition's budgets for the configuration
and the reset from the arrivals that T30's top gives, write the views'
check arcs as tables over the edge at the input pin, and build both levels
from a clean clone.

Causes
------

* **The configuration and reset budgets.** In R3 the register of
  ``cfg_distance[5]`` was clocked 17 ps before the reference register at
  SS and that of ``rst_n`` 53 ps after it at FF. At 85% of the period the
  hold buffers that the late register needs at FF took the setup that the
  early one needs at SS, and three rounds of repair left the hold miss
  where it was (RSZ-0064). ``scripts/port_arrivals.tcl`` on T30's routed
  top gave the latest arrivals at the partition pins at SS: 769 ps (69%)
  on ``cfg_*`` and 512 ps (46%) on ``rst_n``, both at partition 7. The
  partition now times ``cfg_*`` from 80% and ``rst_n`` from 60% (Design
  plan, section Port budgets). The grants arrive at 81% and stay at 85%.
* **The scalar check arcs.** ``write_timing_model`` times each input from
  the edge of the constraints' driving cell (``BUFx4_ASAP7_75t_R``, 14 ps
  into the grant pin) and writes one value. In an OpenSTA session at SS on
  T30's routed top, P24's view read partition 7's ``xbar_grant_valid``
  with 23.15 ps of slack. The top's wire reaches that pin with a 107 ps
  edge, and flat timing missed there by 3 ps.
* **Reading the constraints twice.** Read again after the extraction, the
  constraints left every check arc as it was and moved the clock-to-output
  arcs 3.6 to 12.0 ps later (P24's database at SS, 358 arcs). On T30 the
  moved arcs read ``u_channel_0/xbar_req_valid`` to port 3's arbiter at
  -1.7 ps, where the written ones read 10.6 ps and flat timing 9 ps. A
  driving cell once set also takes precedence over any later
  ``set_input_transition``. The edges are therefore measured in a session
  of their own, which starts after the view is written.
* **The word gate enables in R5.** The clean partition of R5 missed setup
  by 3.8 ps on the enables of two push buffer word gates, from
  ``sch_ret_tag[0]`` through the tag compare. The gates are clocked about
  117 ps before the reference register at SS. Three rounds of repair on
  the routed database, which neither swapped pins nor touched clock cells,
  ended at -3.8, -3.9 and -3.7 ps on the flow's extraction.
* **The sign-off budgets in R6.** The partition's sign-off configuration
  still checked the constraints against the former 85% budgets of
  ``cfg_*`` and ``rst_n``, so R6's partition failed the ``sdc`` check.
* **The stitch in R6.** Global placement's timing-driven repair now leaves
  buffers on the long hand-overs between partitions. The top's stitch did
  not look through buffers for a hand-over's lockup latch and stopped on
  ``scan_in[4]`` to ``[7]`` of partitions 1 to 7. Once it found the
  latches through the buffers, it moved them beside the pins but kept the
  buffers, and the latches' paths into ``scan_in[4]`` to ``[7]`` missed
  setup by up to 123 ps after the tree.
* **The partition's clock tree in R7.** R7 wrote a placement identical to
  R6's and a different clock tree from it. ``flow/pfe_channel/clock.tcl``
  took the port registers onto the taps in the order of their database
  handles, which sort by address and not by anything in the design. The
  taps have a fixed capacity, so the order decides which registers each
  tap takes.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - the partition times ``cfg_*`` from 80% and ``rst_n`` from 60% of the
       period, and the top's repair on the routed database may take a third
       round
     - 34686ec
   * - each setup and hold arc of the timing views is a table over the edge
       at its input pin (10 to 320 ps), measured with the derates and an
       ideal edge at every data input in a session of its own
       (``flow/lib/view_edges.tcl``)
     - 6a8ec91
   * - the repair on the routed database swaps pins, and gives a clock gate
       whose enable stays inside the setup margin the fastest vt
     - 64de631
   * - the top's stitch finds each hand-over's lockup latch through buffers
       on either side
     - ef3c463
   * - the partition's sign-off checks the 80% and 60% budgets of the
       constraints
     - 756de68
   * - the stitch takes out the buffers that global placement's repair left
       on a hand-over when it moves the hand-over's lockup latch beside the
       pins
     - 1fa35be
   * - the partition's clock script takes the port registers onto the taps
       in the order of their names
     - 9fc282a

The measurement stops where the constraints give a clock port a driving
cell, since the views leave it out. It was seen to stop so on P24's
database with a copy of the partition's constraints that drives ``clk``
in the view session as well.

On P24's database at SS the clock-to-output arcs of the new view are
byte-equal to those of 7e931bd's. The grant's setup arc:

=========================  ======  ======  ======  ======  ======  ======
edge at the pin, ps        10      20      40      80      160     320
=========================  ======  ======  ======  ======  ======  ======
setup, rise, ps            -177.1  -173.3  -166.0  -154.9  -139.4  -118.9
scalar arc of 7e931bd, ps  -173.5
=========================  ======  ======  ======  ======  ======  ======

With the tables the same OpenSTA session on T30 read the grant at
-1.92 ps.

With 9fc282a two tree runs from R7's placement wrote the same
``4_cts.odb`` (sha256 beginning 1da0f330), with the worst port register
28.5 ps from the mean at the tree stage.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - R4
     - ``make signoff`` from a clean clone of 34686ec
     - partition route: setup -0.007 ns, hold +0.022 / +0.005 ns (SS /
       FF), the hold conflict of R3 gone; stopped in its first round of
       repair to take the views' tables
   * - T32
     - T30's repaired database, one more repair round on P24's views with
       the tables, finish (flow of 6a8ec91)
     - before the round setup -0.002 ns on ``answer_valid[7]`` to
       ``u_channel_7/xbar_grant_valid``, which the tables now show; one
       cell sized up and 68 hold buffers, 0 violations; setup +0.0054 ns
       and hold +0.020 / +0.010 ns on the flow's extraction; SIGNOFF PASS
       with 29 items, setup +0.005408 ns, hold +0.010013 ns, 8,387.4 um2,
       262.6 mW, static drop 1.05%, clock slew 28.97 ps; flat timing
       passes in all four sessions
   * - R5
     - ``make signoff`` from a clean clone of 6a8ec91
     - partition route -0.006 ns, three rounds of repair -0.0038,
       -0.0039 and -0.0037 ns on the word gate enables; stopped in the
       top's floorplan
   * - E5
     - R5's routed partition, the repair of 64de631
     - two word gates to ``ICGx5_ASAP7_75t_SL``, 75 cells new, resized or
       moved, 0 violations; setup +0.0041 ns and hold +0.0146 / +0.0092
       ns after one round
   * - R6
     - R5's clone taken forward to 1fa35be, ``make`` judging every stage
       by the content of its inputs (below)
     - partition: ``sdc`` check failed against the 85% budgets until
       756de68, then SIGNOFF PASS with 29 items, setup +0.003344 ns, hold
       +0.009174 ns, 3,644.4 um2, 30.45 mW; top: placement stopped in the
       stitch until ef3c463, setup missed by up to 0.123 ns after the tree
       until 1fa35be, then placement +0.087 ns, tree +0.021 ns, global
       route after repair +0.022 ns with hold +0.026 / +0.009 ns (SS /
       FF); detailed route started, its result lost
   * - R7
     - ``make signoff`` from a clean clone of 1fa35be
     - partition placement identical to R6's, clock tree not; three rounds
       of repair on the routed database ended at -0.0135, -0.0057 and
       -0.0086 ns; stopped

R6 is not a single ``make signoff``. Its clone was taken from R5's and
brought forward commit by commit while ``make`` ran, and each stage ran
again only where the content of its inputs had changed:

* at 64de631 the partition's repair on the routed database ran again on
  R5's route, with the finish and the views after it;
* at ef3c463 and again at 1fa35be the top's stitch changed, and the
  stitch script is an input of both levels' placement. The partition's
  placement ran again each time and wrote a database with the same
  content, so that ``make`` kept its clock tree and every later stage;
* 756de68 changed the partition's sign-off configuration alone.

R6's partition therefore keeps R5's clock tree, and R7 shows that a clean
clone of 1fa35be builds another one from the same placement and fails.
R6's partition cannot be rebuilt from a clean checkout.

R6's top was built on R6's partition at 1fa35be. At placement the stitch
had taken the buffers off 28 hand-over nets. The top went on into
detailed route, whose result is lost.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - word gate enables, setup on the flow's extraction
     - -3.8, -3.9 and -3.7 ps in three rounds (R5)
     - +4.1 ps after one round (E5, 64de631)
   * - partition 7's ``xbar_grant_valid`` on T30, OpenSTA at SS
     - +23.15 ps (scalar arcs)
     - -1.92 ps (tables, 6a8ec91)
   * - R6's top, setup after the tree
     - -0.123 ns on the lockup latches' paths (ef3c463)
     - +0.021 ns (1fa35be)
   * - partition tree from one placement
     - R6 and R7 differ, and R7's repair ends at -0.0086 ns
     - two runs write the same database (9fc282a)

The project's own scripts on R6's partition:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock-skew-channel``
     - passes: skew 93.0 / 82.0 ps, port-path registers 20.5 / 15.1 ps
       from the mean (SS / FF)
   * - ``make scan-shift-pfe_channel``
     - passes
   * - stage correlation
     - passes
   * - ``make rcfit-pfe_channel``
     - fails: 83.9% of 3,618 nets within 10%, against 90%

Not checked
-----------

* The flow of 9fc282a has had no full run. Only its clock tree stage was
  run, twice, from R7's placement.
* No clean clone has yet given a partition that signs off (R3 and R7
  fail). R6's partition signs off but cannot be rebuilt from a clean
  checkout.
* R6's top has no result after detailed route and no sign-off.
* The partition's RC fit still fails on R6 (83.9%).
* R4, R5 and R7 were stopped, so their later stages and sign-off were not
  run.
