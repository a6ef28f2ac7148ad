Run P3: the partition's clock tree balanced for hold
====================================================

Run P2 needed 5,555 hold buffers after the clock tree, and its detailed
route stalled at 82 violations among them. The buffers were counted by the
endpoint that each chain of them ends at:

.. code-block:: text

   sram wd_in (directly or through the inverter ahead of it)   about 2,900
   scan inputs (SI)                                             2,324
   functional D, SE and other SRAM inputs                          about 330

Three causes were found in the tree of P2. The SRAM clock buffer of one
SRAM had taken 16 port registers, so that SRAM was clocked after its input
registers and needed its full 50 ps of hold on every input. The tree
builder had delayed the free registers behind four delay buffers to match
the clock gates' branches, which left gated and free leaves up to 50 ps
apart at SS and 60 ps apart at FF. The scan chains cross between such
leaves every few flops.

The clock script now delays every early gated branch and free leaf at its
root, measured at FF where hold binds, clocks each SRAM about 45 ps ahead
of the registers that drive its inputs, and keeps the SRAM buffers free of
other loads. Hold buffers after the tree fell from 5,555 to 2,843, and no
SRAM input needed one.

.. code-block:: text

   cts: balance round 0, 93 of 111 groups delayed towards 144.6 ps, registers from 112.9 to 153.0 ps
   cts: u_push_buffer.g_half\[0\].u_sram.u_ram clocked at 110.6 ps, 33.9 ps ahead of its input registers
   [INFO RSZ-0032] Inserted 2839 hold buffers.

The detailed route of P3 on eight threads then fell faster than P2's at
first but stalled at 24 violations in passes 7 and 8, and it was stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10654.
   [INFO DRT-0199]   Number of violations = 2300.
   [INFO DRT-0199]   Number of violations = 2056.
   [INFO DRT-0199]   Number of violations = 349.
   [INFO DRT-0199]   Number of violations = 174.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 24.

The markers of pass 5 (17 metal spacing, 14 end-of-line keep-out, 4 shorts,
3 others) lay in two places. Six were at the lowest pin (``rd_out[0]``,
48 nm above the macro's edge) of each 64x28 SRAM, which abutted the SRAM
below it. Most of the rest touched the double-spaced root nets of the
gated branches in the push tracker. The stacked SRAMs now stand 0.48 um
apart, the partition's tree is built without the non-default rules, and the
detailed route stops after 20 passes.

Two more faults were found on the way. Without the rules, the tree's leaves
moved, and a dozen input registers (``cfg_*``, ``xbar_grant_*``, ``rst_n``)
came out 35 ps from the mean arrival. Port registers now take the tree net
of the nearby clock pin whose arrival suits them at both corners (worst
16 ps). The input registers still missed hold by 30 to 53 ps after global
route, because their reference register lies behind a clock gate: the
RVT clock gate is 2.5 times slower at SS than at FF, against 1.5 for the
LVT buffers, so no register sits at the mean at both corners. The clock
gate wrapper now uses the LVT ICGx1.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Hold buffers after the tree
     - 5,555
     - 2,843
   * - Hold SS / FF after the tree (ns)
     - -0.019 / -0.026
     - -0.019 / -0.026
   * - Setup WNS at global route (ns)
     - -0.004
     - -0.034
   * - Detailed-route violations
     - 11,102, 2,480, 2,038, 331, 98, 82 (stopped)
     - 10,654, 2,300, 2,056, 349, 174, 38, 26, 24, 24 (stopped)

Not checked in this run: anything after detailed routing.
