Runs R8, R8b and R8c: the fitted estimate, the frozen stage margins and the configuration mend
=============================================================================================

R8 builds both levels from a clean clone with the changes of this record:
the port arbiters and slice throttles read ``WAIT_TIMEOUT`` and
``THROTTLE_TIME`` in every cycle, every stage estimates with the per-layer
R and C fitted to each level's extraction, and each stage's setup repair
keeps the level's frozen stage margin. The partition was built from a clean
clone of 0c8cd46 and the clone was then taken forward to later commits, so
that ``make`` ran again only the stages whose inputs changed. Every later
commit up to bef0dc5 left the partition's inputs alone, apart from the
repair on the routed database.

Causes and fixes
----------------

* **The repair's route after a pin without access.** The first round of
  the partition's repair on the routed database stopped twice on
  DRT-1231, and the route that followed in the same session ended with
  549 violations, which three more routes of their nets kept::

    eco: round 1, route attempt 2 stopped on net2921 at u_push_tracker.entry_addr\[1822\]$_DFF_P_/SE, ...
    eco: round 1, 549 violations after detailed route
    flow error: the route after round 1 of the repair has 549 violations

  Most were shorts (267) and end-of-line spacing (222). Since bef0dc5 the
  route starts again in a new session from a database written with the
  net's wires destroyed. On R8's route the same round then ended with no
  violation.
* **Wire load models in the later rounds.** R8's partition gave SIGNOFF
  FAIL on ``electrical`` alone, with four pins over the 320 ps slew limit
  (``_14922_/A2`` at 368.5 ps), all on net ``net9270``, a BUFx16f that
  drives eight loads. The rounds after the first ran their electrical
  repair with no estimate beneath the extraction (EST-0027). Since 3dfa7ff each round's extraction has the placement estimate
  beneath it, reports the pins over the limit and does not end the rounds
  while any remains. R8b repeats R8's repair with it. The repair then
  finds the net but leaves its four pins over the limit through all three
  rounds, so the cause is not that alone. A probe that routed the net again
  alone left two pins over (361.3 and 325.1 ps). Since b621349 and 4f23a27
  the loads over the limit take a BUFx6f of their own at their centre,
  built in the database, since ``insert_buffer`` stopped on signal 11.
  R8c repeats R8's repair with it: the second round moved the four loads
  and no pin was over the limit after it.
* **The ports' shared copy of the wait time.** Synthesis keeps one copy of
  the arbiters' wait limit registers, port 0's, and the floorplan placed it
  in port 0's region. After global route port 3's wait compare read
  -0.060 ns from it. Since d9e3cd7 a lone copy stands at the centre of the
  band, as the arbiters' former wait counts did. No run has had it yet.
* **The stage margins at the top.** With the frozen margins (130 ps at
  placement and 60 ps after the tree, where the top had repaired to
  300 ps), the top's placement ended at +0.017 ns and its tree at
  -0.070 ns on the estimate, against +0.090 and +0.034 ns for T27.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - R8 ``pfe_channel``
     - R8b and R8c ``pfe_channel``
     - R8 ``pfe_top``
   * - Placement, setup (margin)
     - +0.006 ns (5 ps)
     - R8's
     - +0.017 ns (130 ps)
   * - Clock tree, setup / hold FF
     - +0.003 / -0.049 ns
     - R8's
     - -0.070 / +0.009 ns
   * - Global route, setup after repair
     - -0.012 ns (word gate enables)
     - R8's
     - -0.073 ns, hold -0.003 ns at FF
   * - Detailed route, setup / hold FF
     - -0.009 / -0.001 ns, 0 violations
     - R8's
     - -0.033 / -0.009 ns, 0 violations
   * - Repair on the routed database
     - round 1 failed with 549 violations; with bef0dc5 +0.0017 ns, hold
       +0.023 / +0.0099 ns after three rounds
     - R8b: +0.0024 ns, hold +0.0227 / +0.0102 ns after three rounds, 4
       pins over the slew limit; R8c: +0.0023 ns, hold +0.0228 / +0.0100
       ns, none over the limit
     - round 1 -0.0344 ns, hold +0.0248 / +0.0055 ns; stopped in round 2
   * - Sign-off
     - SIGNOFF FAIL, 27 passed, ``electrical`` failed (slew on 4 pins),
       setup +0.001392 ns, hold +0.005127 ns, 3,669.7 um2, 30.46 mW
     - R8b not run; R8c started, not finished
     - not run

On R8's partition the project's scripts give: scan shift passes on 8
chains of 503 flops; skew 101.6 ps at SS against 100 ps, with the worst
port register 28.5 ps from the mean against 25 ps (FF passes), so both
fail; the stage correlation passes with the frozen margins (place +5, tree
+2 and global route -13 ps from sign-off, which give the same margins of 5,
5 and 0 ps); the RC fit's first row, the stages' own estimate, has 61.4% of
3,690 nets over 20 um within 10% (61.6% of the half not fitted), against
32.7% with the platform's values on R1, and the fuller model 85.1%. Both
fail the 90% required.

The top was stopped in its repair on the routed database, so it has no
sign-off, flat timing, skew or correlation on this flow. It was built on
R8's partition views, not on R8c's. The RC fit of its route was not measured, because it stopped once for lack of
memory beside other runs and the session ended during the second attempt.
