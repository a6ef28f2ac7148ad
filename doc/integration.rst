Integration notes
=================

``pfe_top`` serves one controller complex of eight DDR5 channels, so the
chip places it twice, once per complex. Each copy is a strip of about
986 x 164 um (Design plan, section Strip floorplan) placed between the
complex's channel schedulers, which face its north edge, and the mesh stops
of its four push ports, which face its south edge. The strip may be placed
in R0, MX, MY or R180, as the floorplan of the complex needs. In MY and
R180 the channel order runs from east to west and the west-edge pins lie
on the east side.

Partners
--------

The block relies on its partners for the following. Each rule is stated in
the Interface specification, in the section named.

.. list-table::
   :header-rows: 1

   * - Partner
     - Obligation
     - Interface specification
   * - Channel scheduler
     - Its read-ahead path is reset with ``rst_n``, and it returns no beat
       for a read-ahead accepted before the reset.
     - Clocks, resets and modes
   * - Channel scheduler
     - A demand write accepted before a read-ahead is ordered ahead of that
       read-ahead's read.
     - Ordering rules at one address or resource
   * - Channel scheduler
     - The beats of one line arrive in order and are never interleaved with
       those of another line, each with the tag of its read-ahead.
     - Return beats
   * - Mesh stop
     - It is reset with ``rst_n``, then restarts with the full credit count
       owed to the block and sends no credit or acknowledgement for a flit
       pushed before the reset.
     - Clocks, resets and modes
   * - Mesh stop
     - Every pushed line is answered once by its slice on ``mesh_ack_*``.
     - Mesh push ports
   * - LLC slice
     - It refuses a push for a line with a write-back outstanding, and a
       write-back's completion does not overtake a push committed before
       the write-back was accepted.
     - Mesh push ports

The chip's address map must interleave channels at a granule of 4 KB or
more, so that each page lies in one channel (Interface specification,
section Address mapping). A finer interleave makes the block send
read-aheads for lines of another channel.

Port budgets at the block's pins are given in the Design plan, section Port
budgets. The Liberty views carry the block's clock insertion delay in
their arcs, so the chip times the partners' paths against them.

Clocks and resets
-----------------

All clocks and resets enter at the west edge, within the height of the
south band.

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``clk``
     - core clock, 1.111 ns in mission mode, 10 ns in shift
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin

Both resets are synchronized inside the block. Their minimum low times and
the effect of each reset alone are given in the Interface specification,
section Clocks, resets and modes. The reset of the schedulers' read-ahead
paths and of the mesh stops must be driven from the same ``rst_n``.

Scan
----

The block has nine scan chains with their ends at the west edge.
``scan_in[7:0]`` and ``scan_out[7:0]`` are chains 0 to 7 on ``clk``, and
``scan_in[8]`` and ``scan_out[8]`` are chain 8 on ``pclk``. Shift runs at
100 MHz with both clocks at 10 ns and ``scan_en`` high. The chains and
their lengths are given in the Design plan, section Scan. Test patterns are
not part of the hand-off.

Power
-----

The partitions route M1 to M5 and have their supply pins on M5. The top
routes signals on M1 to M7 and carries a mesh on M8 (horizontal) and M9
(vertical), in which VDD and VSS straps 1.5 um wide take turns every
2.5 um on both layers. The mesh is fed at the chip's bumps, 16 um pads in
three rows over the strip, with VDD and VSS columns taking turns every
25 um, so the bumps of one net are 50 um apart in x and in y.

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Bumps
   * - ``VDD``
     - 20 + 50j, j = 0 to 18
     - 28, 78 and 128
     - 57
   * - ``VSS``
     - 45 + 50j, j = 0 to 17
     - 28, 78 and 128
     - 54

Coordinates are the centres of the pads from the lower-left corner of the
block in R0. A VDD strap of each mesh layer runs through the centre of
every VDD bump, and each VSS bump lies midway between two VSS straps in x
and in y. The sign-off's power sources are the crossings of the net's M8
and M9 straps whose centres lie under a pad, nine for a VDD bump and
sixteen for a VSS bump, each given as layer M9 with its x and y. The
floorplan writes them with the grid as a ``[power]`` table that the
sign-off configuration can include. In MY the bumps mirror about
x = 469.368 um, and in MX about y = 78.165 um.

The static drop limit of 3% of the supply, from the bump sites inward, is
shared as 2.0% for the top grid and 1.0% for a partition. The drop in the
chip's bumps and package is outside it.

Hand-off views
--------------

``make views`` builds the views of both levels from the final databases.
They are written to ``build/pfe_channel/views/`` and
``build/pfe_top/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File in each views folder
   * - Layout
     - ``LEVEL.gds``
   * - Abstract
     - ``LEVEL.lef``
   * - Timing at SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
   * - Netlist
     - ``LEVEL.v``
   * - Parasitics
     - ``LEVEL.spef``
   * - Constraints
     - ``LEVEL.sdc``, which selects ``func`` or ``shift`` by the variable
       ``SIGNOFF_MODE`` (``func`` when unset)

``LEVEL`` is ``pfe_channel`` or ``pfe_top``. Each Liberty view is written
in a session with one corner loaded, from the SDC without a driving cell on
the clock port. ASAP7 has one set of RC rules, so there is one SPEF per
level. The chip uses the top's views. In the top's netlist and SPEF each
partition is an instance, which the partition's netlist and SPEF complete
for a flat analysis.
