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

The partition's configuration, which tests ``u_channel_0`` where it stands
by the same bench, caught 27 of 30 and 14 of 20 on that bench version, and
passed. After commit bc3c08b, which added checks of error read data,
register patterns, descending streams in every channel and a kill phase
over all 64 tracker entries, the top caught 28 of 30 (one of them by a
hang) and passed its control draw. Two survivors of the top's first draw
remain. One changes the round-robin start of a port arbiter after reset,
which the specification leaves free. The other changes ``apb_prdata`` only
in idle cycles between transfers, which the specification does not
define.

Coverage (``--only coverage``) passes at both levels on the bench of
commit bc3c08b: at the top 547 of 547 lines and 166 of 167 branches, the
missed one being an else arm of the APB bridge's state machine.
