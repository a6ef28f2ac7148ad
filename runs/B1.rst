Run B1: the bench on the RTL
============================

``signoff run signoff/pfe_top.toml --only lock,design,bench`` on RTL
6119ebd built the bench in 2.5 minutes and ran its twelve runs in about 33
seconds of simulation.

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 157 s
   fail run/test=random,seed=7: BENCH FAIL 2 errors, after: ERROR cycle 9843:
   channel 5: predicted read-ahead 1f9154152 for the demand of cycle 9819 was
   not made (5 entries possibly busy)
   figures: bench_push_lines_per_kcycle=999 bench_cycles=9442

The workload run measures 999 lines per 1,000 cycles against the goal of
950. The random run's miss was a fault of the bench, which was fixed there,
and the RTL was not changed. On the next
version of the bench (commit 751ddb7) all sixteen bench items pass in 185
seconds, build included, and the workload figure is unchanged.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 185 s
   figures: bench_push_lines_per_kcycle=999 bench_cycles=9442

The first mutant run of the top (``--only mutants``) caught 23 of the 30
mutants of the first draw, where 26 are needed, and passed the draw in
control logic. Its seven survivors are the next bench work.
