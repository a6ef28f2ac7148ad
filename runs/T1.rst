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

Not checked: the top after the change, global and detailed route, and the
per-cut overflow.
