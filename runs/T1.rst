Run T1: first placement of the top
==================================

The top (RTL 54595a3) was placed on a provisional abstract written from the
placed partition of run P1, and given a clock tree.

.. code-block:: text

   place: setup_wns_ss_ns -5.679
   -5.679  17  mesh_push_data[955]$_DFF_P_/QN -> scan_out[8]
   -0.641   1  scan_in[6] -> apb_prdata[0]$_SDFFE_PN0P_/SI
   -0.460  28  access_addr[3]$_DFF_P_/QN -> u_apb_bridge.answer_data[0]$_SDFF_PN0_/D
    7.221 ps   chain, partition 7 to port 0 (290 register inputs)

The chain from partition 7 to port 0, the longest crossing of the plan, met
with 7 ps to spare. Two faults were found. The scan stitch by location put
``clk`` flops into chain 8, which must hold only ``pclk`` flops, so the
worst path runs from a mesh port register to ``scan_out[8]``. The register
read ran from the APB half's held address through the whole 48-counter
multiplexer into the core half's answer register in 28 cells, behind the
locked 1.111 ns bound on a crossing.

The register read was split (commit c5b4c86): the core half copies the
held access into ``clk`` registers, decodes it in one cycle and multiplexes
the read in the next. A timing estimate with ideal wires gives 372 ps for
the longest of the new stages. The scan stitch of the top is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
   * - Placed cells (top's own)
     - 57,639 with buffers
   * - Band utilization
     - 71%
   * - SLVT share
     - 7.1%
   * - Register read path
     - -0.460 ns, 28 cells (before the change)

A first global route of T1 (stock clock tree, 14,569 hold buffers) reported
the band's fill at each cut, with cut 0|1 overfilled by the west-end
units:

.. list-table::
   :header-rows: 1

   * - Cut
     - 0|1
     - 1|2
     - 2|3
     - 3|4
     - 4|5
     - 5|6
     - 6|7
   * - Band fill
     - 155%
     - 89%
     - 70%
     - 61%
     - 64%
     - 58%
     - 59%
   * - Overflow
     - 218
     - 31
     - 0
     - 0
     - 0
     - 0
     - 0

Run T2 placed the top again on an abstract of the partition at its new
size, with the top's own scan stitch: chains 0 to 7 through partitions 0
to 7 with a DLLx1 lockup latch after each (73 latches, ``scan_lockup_*``),
and chain 8 with the 83 ``pclk`` flops alone. The outline is 938.736 x
156.330 um, 6.00:1.

.. code-block:: text

   WNS -0.764 ns, TNS -17.997 ns at SS, func
   register read   -764 ps, 18 cells, from g_port[3].u_arbiter.throttle_drops
   chain 0 to port 3  -72.1 ps; chain 7 to port 0  -40.9 ps
   latch to scan_out  -131 ps (func)

The read still failed, now from the ports' counters, which sit up to 800
um east of the answer register. Commit f94d0c8 copies the ports' figures
next to the register block at the access edge. The chains miss by 41 to
72 ps because repair put RVT buffers on legs that the plan builds in LVT,
and the latch in front of each ``scan_out`` meets a 50% output delay in
half a cycle. Both are open.

Run T3 placed the top with both changes. The register read now meets
timing (+0.38 ns), and the scan outputs no longer fail, but the port
arbiters' own logic failed by up to 1.94 ns, where it had met in T2:

.. code-block:: text

   place: setup_wns_ss_ns -1.943
   -1.943  31  g_port[3].u_arbiter.throttled[1] -> g_port[3].u_arbiter.pointer[1]
   -1.802  26  g_port[3].u_arbiter.throttle_answer[4] -> g_port[3].u_arbiter.throttle_drops[3]
    0.381   8  u_apb_bridge.hold_wdata[20] -> access_wdata[20]

The arbiter's grant decision is 31 cells deep, and its counters now each
feed a copy register at the west end, so placement stretched the arbiter
of port 3 towards the register block. The likely cure is to keep each
arbiter in a region at its port through detailed placement, or to send
the ports' figures west through a register placed at the port. Neither
has been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3
   * - WNS / TNS at SS (ns)
     - -0.764 / -18.00
     - -1.943 / -450.0
   * - Register read path (ns)
     - -0.764
     - +0.381
   * - Worst arbiter path (ns)
     - met
     - -1.943
   * - Placed cells
     - 56,563
     - 61,661

Not checked: the top's clock tree as planned (the stock tree gave 816 ps of
skew), routing and the per-cut overflow after T1.
