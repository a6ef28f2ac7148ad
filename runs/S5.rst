Run S5: the top's lockup latches in the RTL
===========================================

Run S5 synthesized and placed the top at f57aa09 on the views of the
routed partition (run P4), with the lockup latches between partitions
moved from the scan stitch into the top RTL. The placed netlist was then
judged by the sign-off checks equiv, rtl and structure, and its chains
were shifted in simulation.

Cause
-----

In run T4 the stitch inserted a DLLx1 on every hand-over after
placement, so 56 partition ``scan_in`` pins were fed by a latch in the
final netlist and by the previous partition in the synthesized one. Both
equiv and rtl therefore found 56 macro inputs that differ, with
``scan_en`` held at 0.

The 13 drop counter bits that rtl left undecided follow from the same
difference. Once any point differs, the proof of the remaining points is
given only its first and shortest effort. Bit 1 of each counter, where the
sum of the eight answer bits meets the counter's adder, needs more than
that. A miter of the port 0 timeout counter alone against its cone in the
T4 synthesized netlist leaves bits 1 and 2 open after 100 conflicts a
point and proves all 32 bits with 3,000. The arbiter's RTL was therefore
left as it is.

Fix
---

The top RTL now holds the 56 latches (``scan_lockup``), each open while
``clk`` is low, and Yosys maps them to DLLx1. The stitch follows each
partition's ``scan_in`` back to its latch, stops the flow if the latch is
missing or fed from elsewhere, gives it the lockup cell of the setup and
moves it to the strip rows above its channel, where the stitch of T4 put
its own. It adds only the eight latches between partition 7 and the band.

.. code-block:: text

   scan: 56 lockup latches from the rtl placed, 8 added, 5329 clk and 83 pclk flops in the band
   scan: 9 chains of 666, 666, 666, 666, 666, 666, 666, 667, 83 flops
   place: setup_wns_ss_ns -0.087
   place: setup_tns_ss_ns -25.280
   placed_cells 46047

With partition 3's ``scan_in[2]`` joined straight to partition 2 in a
copy of the floorplan, the stitch stops as intended:

.. code-block:: text

   flow error: u_channel_3/scan_in[2] is not fed by a lockup latch on clk from the partition before
   place failed with 1 errors

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - T4 (final netlist)
     - S5 (placed netlist)
   * - equiv, macro inputs
     - 56 of 1,072 differ
     - 1,072 of 1,072 proved
   * - equiv, registers
     - 5,412 of 5,412 proved
     - 5,468 of 5,468 proved
   * - rtl, registers
     - 13 of 5,441 undecided
     - 5,497 of 5,497 proved
   * - rtl, macro inputs
     - 56 of 1,072 differ
     - 1,072 of 1,072 proved
   * - structure, latches
     - 64 listed
     - 64 listed
   * - Scan shift, chains 0 to 7 and chain 8
     - pass
     - pass (4,690 or 4,691 flops and 8 latches a chain, 83 ``pclk``
       flops), and chain 3 broken in a copy fails

The RTL's latches pair with the synthesized ones by their output nets, so
no register is left without a partner. The eight latches in front of the
band feed only scan inputs, which are not compared with ``scan_en`` at 0.

The four-state reset check passes, since the partitions' RTL reads no
``scan_in`` and elaboration drops the latches. On the new RTL the bench
passes all twelve runs, coverage reaches 100% of lines and 99.4% of
branches, and mutants passes with no mutant drawn in the latches. The
unchanged tree script, run on this placement, gave the 56 latches their
own roots above the band, as in run T4, and ended close to T4's tree:

.. code-block:: text

   cts: tap 1 north       8 registers at 674.4 to 692.4 ps, partition pin 450.4 ps plus insertion 619.2 to 708.0 ps
   cts: top registers at ss from 629.0 to 694.1 ps, skew 65.1 ps
   cts: setup_wns_ss_ns -0.164
   cts: hold_slack_ss_ns 0.028
   cts: hold_slack_ff_ns -0.012

Not checked
-----------

The top was not routed, so equiv and rtl compared the placed netlist. The
rows of ``pfe_top:equiv`` and ``pfe_top:rtl`` in the pending list still
describe run T4, and the two checks fail on them only because nothing
fails under them. Gate simulation was not run on the new netlists.
