Integration notes
=================

``pfe_top`` serves one controller complex of eight DDR5 channels, so the
chip places it twice, once per complex. Each copy is a hard block of
938.736 x 156.330 um. The eight ``pfe_channel`` partitions (107.136 x
110.160 um each) stand in a row along its north edge at y = 43.2 um,
partition ``k`` at x = 6.048 + 117.072k, and the top's own logic fills a
band of 43.2 um along the south edge. Seven rows along the north edge hold
the port buffers of the ``sch_*`` pins. The channel schedulers of the complex
face the north edge and the mesh stops of its four push ports face the
south edge. The outline is frozen.

Coordinates in these notes are in um from the lower-left corner of the
block in R0. Pin positions are those of the floorplan of run T4 and the
LEF abstract written from it.

Placement
---------

The strip is placed in R0 or MY. Both keep every signal pin on a routing
track of the chip, with the chip's tracks laid at the platform's offsets
from its origin, provided that the lower-left corner of the placed block
lies on the grid given below.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Channel 0 and port 0
     - West-edge pins
     - Lower-left corner, x
     - Lower-left corner, y
   * - R0
     - west end
     - west edge
     - a multiple of 0.048 um
     - a multiple of 0.192 um
   * - MY
     - east end
     - east edge
     - 0.024 um plus a multiple of 0.048 um
     - a multiple of 0.192 um

In MY every pin keeps its layer and its y, and its x becomes
938.736 - x. The north and south pins are on M5, whose tracks lie 0.012 um
past a multiple of 0.048 um. The block is a whole number of M5 pitches
wide, so mirrored pins fall midway between the chip's tracks unless the
corner is moved by half a pitch, which the x grid of MY does. The channel
and port numbers do not change, so the schedulers and mesh stops of a
complex in MY are connected in the mirrored order.

MX and R180 are not used. They would move the schedulers' pins to the
south edge and the mesh pins to the north edge, and the west-edge pins on
M4 (pitch 0.048 um) and M6 (pitch 0.064 um) cannot both land on the chip's
tracks, because the height of 156.330 um leaves the two grids out of step
by an amount that no placement offset corrects. The LEF abstract has no
``SYMMETRY`` statement, so a placer keeps the orientation that the chip's
floorplan gives. Timing does not depend on the orientation.

Pins
----

Each signal pin is a rectangle of the layer's default width that reaches
0.096 um into the block (0.128 um on M6), on a track of its layer. The
east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
     - Position
   * - north
     - ``sch_*`` of channel ``c``, each straight above the partition pin
       that it feeds or is fed by, in the order ``sch_dmd_addr``,
       ``sch_dmd_ready``, ``sch_dmd_valid``, ``sch_dmd_write``,
       ``sch_ra_addr``, ``sch_ra_ready``, ``sch_ra_tag``, ``sch_ra_valid``,
       ``sch_ret_data``, ``sch_ret_tag``, ``sch_ret_valid`` from west to
       east
     - 150 per channel, 1,200
     - M5
     - x = 11.436 + 117.072c to 107.772 + 117.072c, at least 0.576 apart
   * - south
     - ``mesh_*`` of port ``p``, in the order ``mesh_push_valid``,
       ``mesh_push_flit``, ``mesh_push_slice``, ``mesh_push_channel``,
       ``mesh_push_addr``, ``mesh_push_data``, ``mesh_credit``,
       ``mesh_ack_valid``, ``mesh_ack_accept``, ``mesh_ack_slice``, from
       west to east
     - 302 per port, 1,208
     - M5
     - centred on x = 118.164 + 234.144p, 0.144 apart (three tracks), 43.3
       um wide
   * - west
     - ``scan_in[8:0]``
     - 9
     - M4
     - y = 2.556 to 10.188
   * - west
     - ``scan_out[8:0]``
     - 9
     - M4
     - y = 11.148 to 18.780
   * - west
     - ``scan_en``, ``rst_n``
     - 2
     - M4
     - y = 19.692 and 20.652
   * - west
     - ``clk``
     - 1
     - M6
     - y = 22.160
   * - west
     - ``presetn``, ``pclk``
     - 2
     - M4
     - y = 23.244 and 23.484
   * - west
     - ``apb_paddr``, ``apb_penable``, ``apb_prdata``, ``apb_pready``,
       ``apb_psel``, ``apb_pslverr``, ``apb_pwdata``, ``apb_pwrite``
     - 81
     - M4
     - y = 23.724 to 42.108, in that order from south to north

Within a bus the bits run from bit 0 upwards, west to east on the north
and south edges and south to north on the west edge. The supply pins are
described under Power.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``clk``
     - core clock, 1.111 ns in mission mode, 10 ns in shift
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low, asynchronous at the pin, at least 36 ns low
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin, at least 40 ns low
   * - ``scan_en``
     - scan shift enable, held at 0 in mission mode

Each reset is taken into its own clock by a two-stage synchronizer, and the
core reset then passes a pipeline of three registers to every unit (Interface
specification, section Clocks, resets and modes). The minimum low times
cover these stages and the crossing of each reset into the other clock
domain. The chip need not time either edge of a reset against a clock. The
schedulers' read-ahead paths and the mesh stops must be reset from the same
``rst_n`` as the block (see Partners).

The insertion delay of each clock is given in two ways below, both from
the final database of run T4. That run is a first pass that did not route
cleanly, so the figures will change with the next pass. The Liberty views
give each clock pin's clock-tree path, the earliest and latest arrival at
the registers that it reaches, with the 5% on-chip derates. The flat
arrival is that of the project's clock skew script over every register of
the strip, the partitions' included and the SRAMs left out, midway between
early and late. The band's mean is the arrival from which the port budgets
count.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``, Liberty clock-tree path
     - 811 to 1,151
     - 684 to 950
     - 612 to 835
   * - ``clk``, flat arrival, mean (earliest to latest)
     - 1,065 (991 to 1,135)
     - 879 (821 to 938)
     - 774 (724 to 825)
   * - ``clk``, flat arrival, mean of the band
     - 1,058
     - 869
     - 762
   * - ``pclk``, Liberty clock-tree path
     - 115 to 129
     - 84 to 94
     - 67 to 75

Note that the top's constraints put their ``BUFx4_ASAP7_75t_R`` driver on
the clock pins too, and the top's views are written with it, so every arc
from ``clk`` or ``pclk`` counts that driver. At SS it adds about 10 ps to
the mean flat arrival. The partition's views are written without it.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
top's own registers in the band, and every minimum delay is 0. The budgets
therefore assume that the partner's register is clocked at that mean
arrival. The block's constraints keep 35 ps of clock uncertainty for setup
and 8 ps for hold on both clocks. In shift the same shares apply to the
10 ns clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, ``func``
     - Load on outputs
   * - ``sch_*``
     - ``clk``
     - 40% (444 ps)
     - 4 fF
   * - ``mesh_*``
     - ``clk``
     - 50% (556 ps)
     - 8 fF
   * - ``apb_*``
     - ``pclk``
     - 45% (4.5 ns)
     - 4 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 50% (556 ps)
     - 4 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 50% (5 ns)
     - 4 fF
   * - ``scan_en``, in ``shift`` only
     - ``clk``
     - 50% (5 ns). In ``shift``, ``pclk`` must have the same edge as
       ``clk``.
     -

Every input, the clocks and resets included, is driven by a
``BUFx4_ASAP7_75t_R``. A partner that drives a pin more weakly, or loads an
output more heavily, than these figures must be timed again with the
block's views. The resets are bounded to one core period from the pin to
their synchronizers and have no hold check.

Address mapping
---------------

The chip's address map must interleave the channels at a granule of 4 KB
or more, so that every page lies in one channel (Interface specification,
section Address mapping). A finer interleave makes the block send
read-aheads for lines of another channel.

The block chooses the slice of a line by the XOR fold of its line address
given in that section. Port ``p`` carries the lines of slices ``4p`` to
``4p+3``, and ``mesh_push_slice`` selects one of them. The chip must
connect push port ``p`` to the mesh stop that serves those four slices, and
must hash its LLC slices by the same fold.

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
     - It is reset with ``rst_n``, then restarts with 16 flit credits owed
       to the block and sends no credit or acknowledgement for a flit
       pushed before the reset.
     - Clocks, resets and modes
   * - Mesh stop
     - It returns each flit credit as a one-cycle pulse on
       ``mesh_credit``. A port keeps up one line every two cycles only
       while each pulse comes within eight cycles of the flit that it
       answers.
     - Mesh push ports
   * - LLC slice
     - It answers every pushed line once on ``mesh_ack_*``.
     - Mesh push ports
   * - LLC slice
     - It refuses a push for a line with a write-back outstanding, and a
       write-back's completion never overtakes a push committed at or
       before the edge at which the write-back was accepted on
       ``sch_dmd``. At the pins such a push appears on ``mesh_push_*`` no
       later than three cycles after the cycle in which the write-back was
       accepted.
     - Mesh push ports
   * - LLC slice
     - It drops a push for a line that it already holds and answers it
       with ``mesh_ack_accept`` high.
     - Mesh push ports

The last two rows are the mesh-side contract. They keep the LLC coherent
when a push goes ahead after a late demand write, which the block cannot
stop once the line is committed.

Scan
----

The block has nine scan chains with their ends on the west edge. Chains 0
to 7 are on ``clk``. Chain ``j`` enters at ``scan_in[j]``, crosses
partitions 0 to 7 on their chain ``j`` and returns west through the band's
``clk`` flops to ``scan_out[j]``. A DLLx1 lockup latch follows each
partition's chain, where the chain passes to the next partition or to the
band. Chain 8 holds the ``pclk`` flops. Shift runs at 100 MHz with both
clocks at 10 ns and ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Lockup latches
   * - 0 to 6
     - ``clk``
     - 4,690 (8 x 503 in the partitions, 666 in the band)
     - 8
   * - 7
     - ``clk``
     - 4,691 (8 x 503 in the partitions, 667 in the band)
     - 8
   * - 8
     - ``pclk``
     - 83
     - none

The figures are those of the final netlists of runs P4 and T4, on which
the project's shift test passes. The longest chain takes 46.9 us to load.
Test patterns are not part of the hand-off.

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
chip's bumps and package is outside it. On the routed top of release run
R1, sign-off reads 1.05% on VDD and 0.99% on VSS with the bumps as sources,
and the partition's own grid 0.785% (run R1). Sign-off's estimate of the
strip's power at the workload is 257.8 mW at TT (run R1), of which each
partition draws 30.4 mW (runs R1 and P18). It is an estimate because the
kit's SRAM model is abstract and has a typical view only.

Hand-off views
--------------

``make views`` builds the views of both levels from the final databases,
into ``build/pfe_channel/views/`` and ``build/pfe_top/views/``. It runs
the whole flow first where a stage is out of date. The top's views
describe the whole strip. Its netlist and SPEF hold each partition as an
instance, which the partition's netlist and SPEF complete for a flat
analysis, and its GDS holds the partitions' layout.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written
   * - Layout
     - ``LEVEL.gds``
     - at the finish stage, merged with the layout of the cells and, for
       the top, of the partition
   * - Abstract
     - ``LEVEL.lef``
     - at SS
   * - Timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - in a session of that corner alone
   * - Netlist
     - ``LEVEL.v``
     - at the finish stage
   * - Parasitics
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - in the session of that corner
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - in a session of that mode

``LEVEL`` is ``pfe_channel`` or ``pfe_top``. Each Liberty view is written
with one corner loaded, because with several loaded the fast view takes
the slow delays. The setup and hold arcs of a view also carry the on-chip
variation of the level's own paths. OpenROAD's ``write_timing_model``
leaves the constraints' timing derates out of them, so the abstract stage
times each input's worst setup and hold path with the derates and without,
and adds the difference to the arc. On P22's views this added up to 30.2
ps at SS and 18.4 ps at FF. Without it the top read ``sch_ra_ready`` about
21 ps better than flat timing over both levels did (run T27). The
partition's views are also written with the rising edge that the top's
clock taps give its clock pin, 37.5 ps at SS, 27.5 ps at TT and 22.0 ps at
FF, which puts the partition's clock tree paths 6 to 10 ps later than an
ideal edge does. Each setup and hold arc is a table over the edge at its
input pin, from 10 to 320 ps. The abstract stage measures each input's
worst derated path again with an ideal edge of each size at every data
input, in a session of its own, and moves the arc by the difference from
the path with the constraints' driving cell. OpenROAD's arcs are scalar,
timed at the edge of that driving cell. In an OpenSTA session at SS on
T30's routed top, P24's scalar view read partition 7's
``xbar_grant_valid``, which the top's wire reaches with a 107 ps edge,
with 23 ps of slack, and its tables read -1.9 ps. Flat timing of T30
missed there by 3 ps. Its clock-to-output arcs are those that
``write_timing_model`` writes. ASAP7
has one set of RC rules, so the three SPEF files hold the same parasitics
under the name of each corner. The SRAM cells in the GDS are empty,
because the kit has no layout for them.

The committed constraint files choose their mode by ``SIGNOFF_MODE`` and
take the reference pin of every port budget from the routed clock tree,
through procedures of the sign-off tools. The views therefore hold each
mode's constraints as read on the routed database with every corner and
its parasitics loaded, written out by ``write_sdc``. These files need
neither the variable nor the procedures, and name the chosen reference
register explicitly. The committed file is copied beside them as
``LEVEL.sdc``.

``make views`` checks every folder before it finishes. Each file must be
present and name its design, each Liberty view must be at the voltage of
its corner, the fast view's tables must differ from the slow view's, the
two modes must have different clock periods with ``scan_en`` held at 0 in
``func`` only, and each mode's constraints must read on the views' netlist
without a pattern that matches nothing. ``make check-views-cases`` shows
that the check fails on the partition's views with the ``shift``
constraints handed off as those of ``func``.

The views of the top built from run T4 come from a first pass with an
overflowed global route and open routing violations, so they serve the
chip's first floorplan and timing only.
