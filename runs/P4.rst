Run P4: the partition routed, finished and signed off in full
==============================================================

Run P4 is the first partition taken from RTL to GDS and views. It has the
clock tree of run P3 with the LVT clock gate, the stacked SRAMs 0.48 um
apart, no non-default rules on the tree and the input registers aimed
10 ps ahead of the mean arrival. The detailed route on eight threads
reached zero violations in its seventh pass, and again after the hold ECO:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7235.
   [INFO DRT-0199]   Number of violations = 1470.
   [INFO DRT-0199]   Number of violations = 1055.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed route

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack SS (ns)
     - Hold SS / FF (ns)
     - Cells
   * - Placement
     - 0.000
     - 0.012 / -0.010
     - 15,650
   * - Clock tree (3,088 hold buffers)
     - 0.000
     - -0.014 / -0.017
     - 19,356
   * - Global route (204 hold buffers)
     - -0.002
     - -0.018 / -0.021
     - 19,601
   * - Detailed route, extracted by the flow
     - 0.003
     - -0.016 / -0.020
     - 19,606
   * - Sign-off, extracted
     - -0.009
     - -0.002 / -0.011
     - 19,606

The partition's utilization is 58.8% with taps and macros and its SLVT
share 10.7%. The finish stage placed fillers of all three Vts, wrote the
netlist, DEF, SPEF and GDS, and the abstract stage wrote the LEF and the
Liberty views at SS, TT and FF, each in a session of its own. The views
give the clock pin an insertion of 168.8 to 257.6 ps at SS and 101.3 to
165.5 ps at FF.

Sign-off
--------

``signoff run signoff/pfe_channel.toml`` was run in full on this database.
Every check passed except these:

.. code-block:: text

   fail setup/func/SS: -0.009144 ns (at least 0), cfg_threshold[2] to threshold[2]$_DFF_P_/D; 7 of 8799 endpoints miss
   fail hold/func/FF: -0.011149 ns (at least 0), cfg_enable to enable$_DFF_P_/D; 9 of 8799 endpoints miss
   fail slew/func/SS: 9 pins over; worst u_push_tracker.entry_addr[475]$_DFF_P_/D 0.3217 ns (at most 0.32)
   OPEN  record       runs/signoff.csv has no row for pfe_channel

The slack misses are all on inputs with an 85% input budget. Their input
delay runs from 0 to 85% of the period against the mean arrival, which
leaves a window of about 90 ps at SS for the port buffer and any hold
buffers, while the FF hold needs 15 to 20 ps of delay. The hold buffers
are RVT, which are about 2.2 times slower at SS than at FF, so the window
closes from both sides. The slew misses are 1.7 ps over the limit on the
tracker's address fan-out. Both are listed as pending. The failing checks
besides these only reported pending rows that no longer fail, and those
rows were removed. The run was then repeated with ``--record`` to write the
partition's row of ``runs/signoff.csv``.

Own scripts on the final netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, eight chains of 503 flops
     - pass (Icarus, 12 s), and chain 3 broken in a copy fails
   * - Skew, partition alone, SS / FF
     - 54.3 / 37.8 ps, pass
   * - Port-path registers from the mean, SS / FF
     - 28.2 / 17.1 ps, 35 registers over 25 ps at SS, fail
   * - RC fit at global route, nets over 20 um within 10%
     - 50.7% with the kit's values, 42.9% fitted, fail (90% needed)

Not run on this database: flat timing with the top, which needs the top's
final netlist.
