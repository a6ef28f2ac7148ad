Run R10: the top's stage margins from R9's stage correlation
=============================================================

R10 builds the top from synthesis on R8c's partition views, as R9 did,
with the top's stage margins set from R9's own stage correlation. The
flow is that of e5f9524 with one change in the top's settings::

    set stage_margins {place 30 cts 0 grt 0}

in place of T25's 130, 60 and 45 ps. The partition's stages were taken
as R9 left them, and ``make`` found all of them up to date. The run was
stopped at the start of the repair on the routed database, since its
route missed setup by 58 ps more than R9's, and the change did not land.

Cause and attempt
-----------------

On R9 the stages read +27, -25 and -6 ps from sign-off at placement,
after the tree and after global route. With T25's margins applied that is
-103, -85 and -51 ps, outside the 50 ps window of the stage correlation.
``make correlation-pfe_top`` proposes 30, 0 and 0 ps from R9, under which
R9's own figures would lie within the window. R10 tests whether the
stages still close with those margins.

They do not. Each repair works only on the endpoints below its margin,
so with the lower margins it did less at every stage, and the paths that
global route then made slower had nothing in hand:

.. list-table::
   :header-rows: 1

   * - Stage
     - R9 (130 / 60 / 45 ps)
     - R10 (30 / 0 / 0 ps)
   * - Placement, endpoints repaired, setup
     - 955, +0.029 ns
     - 426, +0.024 ns
   * - Clock tree, endpoints repaired, setup / TNS
     - 875, -0.023 / -0.268 ns
     - 602, -0.023 / -0.167 ns
   * - Global route before repair, setup / TNS
     - -0.062 / -11.025 ns
     - -0.086 / -24.184 ns
   * - Global route, endpoints repaired in the first pass
     - 109, 426 cells resized, 30 buffers
     - 35, 130 cells resized, 15 buffers
   * - Global route after repair, setup / hold SS / FF
     - -0.004 / +0.022 / +0.010 ns
     - -0.109 / +0.016 / -0.003 ns
   * - Global route overflow
     - 0
     - 0
   * - Detailed route, setup / TNS / hold FF
     - -0.010 / -0.043 / -0.003 ns, 0 violations
     - -0.068 / -0.787 / -0.008 ns, 0 violations
   * - Cells and cell area after detailed route
     - 66,096 cells, 8,717.9 um2
     - 65,988 cells, 8,655.0 um2

The worst paths after R10's global route run from port 0's throttle
(``hold_time[1]``) to port 3's arbiter (``throttled``), 19 and 20 stages
at -0.109 ns, and from the register banks into the APB bridge's answer
registers at -0.072 ns. R9's repair had taken both groups above zero
before the route. The repair on the routed database recovered 12 ps in
R9's three rounds, so R10's -0.068 ns could not be closed there.

Result
------

The top's frozen margins stay at 130, 60 and 45 ps, and the stage
correlation of the top stays a miss in ``signoff/pending``. The margins
serve the closure of the top more than its correlation: the stages'
estimate leads sign-off by 27 ps at most, but only a repair aimed well
above that leaves the route within reach of the repair on the routed
database. A margin that meets the correlation window would need the
stages to reach it, and R9's did not reach 130, 60 or 45 ps.

Not run: the repair on the routed database, finishing, sign-off and the
project's scripts.
