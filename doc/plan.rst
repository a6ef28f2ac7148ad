Design plan
===========

The prefetch injection engine of one controller complex is built as a strip
of eight channel partitions (``pfe_channel``) under the top level
``pfe_top``. The partition is hardened once and placed eight times in a row
along the north edge of the strip. The top's logic sits in a band along
the south edge. It holds the crossbar chains, the port arbiters, the
bandwidth and acceptance controls and the APB registers. The process is
ASAP7 and the core clock is 900 MHz (1.111 ns) at SS (0.63 V, 100 C).

Behaviour at the ports and registers is given by the Interface
specification, and sizes are those of ``pfe_pkg``. The figures in this plan
are first estimates until the first synthesis and placement, whose measured
values are recorded in the runs records. The outline is fixed at RTL freeze
from the measured partition area.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Signal layers
     - Supply
   * - ``pfe_channel``
     - ``u_channel_0`` to ``u_channel_7``, all in R0
     - M1 to M5
     - pins on M5
   * - ``pfe_top``
     - the strip
     - M1 to M7
     - M6 straps, mesh on M8 and M9

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - core clock, enters at the west edge
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB clock, asynchronous to ``clk``, used only at the west end

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
   * - ``func``
     - held at 0 by case analysis
   * - ``shift``
     - timed as an input on ``clk``, 50% (5 ns)

Both modes are timed for setup and hold at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C). Clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks.
Cells and nets take a 5% derate, early and late. The SRAMs have only a
typical view, so their delays take 10%. Power and IR drop are analysed at
TT (0.70 V, 25 C). A path between ``clk`` and ``pclk`` ends in a ``pfe_sync``
synchronizer or in data held behind one, and it is bounded to one core
period with no hold check.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``pfe_request_tap``
     - partition
     - demand port register
   * - ``pfe_stream_detector``
     - partition
     - stream table in four ``pfe_sram_64x28``, pseudo-LRU state in flops,
       read-ahead generation
   * - ``pfe_readahead_queue``
     - partition
     - read-aheads for ``sch_ra_*`` with their tags
   * - ``pfe_push_tracker``
     - partition
     - ``TRACKER_ENTRIES`` entries in flops and the kill compare
   * - ``pfe_push_buffer``
     - partition
     - two ``pfe_sram_64x256`` (lower and upper half line) with a 256-bit
       assembly register each
   * - ``pfe_push_scheduler``
     - partition
     - request, grant, buffer read and the flit register
   * - ``pfe_xbar_stage`` (x8)
     - top
     - gates a partition's flit into the chain of its port
   * - ``pfe_xbar_port`` (x4)
     - top
     - merges the two legs of a chain into the port output register
   * - ``pfe_port_arbiter`` (x4)
     - top
     - round robin, credits, drop on throttle or time-out
   * - ``pfe_slice_throttle`` (x4)
     - top
     - throttle state of the port's four slices
   * - ``pfe_token_bucket`` (x8)
     - top
     - read-ahead cap of one channel
   * - ``pfe_apb_bridge``, ``pfe_regs``
     - top
     - APB slave, request and acknowledge to the core clock, the shared
       registers and the read multiplexer
   * - ``pfe_channel_bank`` (x8)
     - top
     - one channel's event pipeline, six event counters and bucket rate
       register, and their share of the read multiplexer
   * - ``pfe_port_bank`` (x4)
     - top
     - one port's status and drop counts for the read multiplexer
   * - ``pfe_reset_ctrl``
     - top
     - reset synchronizers and the reset pipeline

SRAMs, clock gates and synchronizers are instantiated through their wrappers
(``pfe_sram_64x256``, ``pfe_sram_64x28``, ``pfe_clock_gate``, ``pfe_sync``).

Partition floorplan
-------------------

The partition area is set by its macros and by 52% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Area (um2)
   * - Standard cells
     - 4,200 scan flops at 0.36 and 19,800 other cells at about 0.105
     - 3,600
   * - ``fakeram7_64x256``
     - 2 x 33.25 x 46.8
     - 3,112
   * - ``fakeram7_64x28``
     - 4 x 14.63 x 6.0
     - 351
   * - Cells and macros
     -
     - 7,063
   * - Core at 52%
     - 7,063 / 0.52
     - 13,600
   * - First outline
     - 113 x 120 um
     - 13,560

The shape of the partition follows from the strip (see Strip floorplan).
The outline is rounded to the row height (0.27 um) and the site width
(0.054 um) by the floorplan script.

The first synthesis measured less than the estimate (runs S1 and P2 of the
runs records), so the floorplan script sizes the core from the measured
area. With 2,366 um2 of cells and 3,463 um2 of macros at 52% the core is
104.976 x 108.000 um and the die 107.136 x 110.160 um. Its aspect of 1.02
is chosen by the same rule as above, so the strip comes to 938.7 x 156.3
um, a ratio of 6.0. These figures replace the estimates below until the
outline is frozen.

The SRAMs obstruct M1 to M4 and have their pins and supply straps on M4
along one long edge. They are placed with their pin edges facing the middle
of the partition.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Place
     - Orientation
   * - ``fakeram7_64x256``
     - lower half lines
     - against the west edge, 19.44 um above the south edge
     - MY, pins facing east
   * - ``fakeram7_64x256``
     - upper half lines
     - against the east edge, 19.44 um above the south edge
     - R0, pins facing west
   * - ``fakeram7_64x28`` (x4)
     - stream table, ways 0 to 3
     - stacked 0.48 um apart against the west edge on top of the
       west 64x256, way 0 lowest
     - MY, pins facing east

Each SRAM has a 2 um halo without cells on its sides that face the core.
The 64x28 SRAMs stand 0.48 um apart and 0.48 um above the 64x256 below
them. The gap holds no rows. It is there because the lowest pin of each
SRAM lies 48 nm above its edge, and with the macros abutted the router
could not reach those pins without a spacing violation (run P3). The rows
under the two 64x256 SRAMs carry the flit register's wiring to the south
pins, so that the pins cover the whole south edge and each flit bit's chain
gates in the band can stand under its pin. The lift is whole steps of
2.16 um, the period of rows and M4 tracks together. At 20.0 um one SRAM pin
met the SRAM's own M4 supply and left six routing violations (run P8).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - north
     - ``sch_dmd_*``, ``sch_ra_*`` and ``sch_ret_*`` (150), west to east
       in that order
     - M3
   * - south
     - ``clk`` at the centre (53.6 um from the west edge), the 26
       control pins (``cfg_*``, ``bw_*``, ``rst_n``, ``scan_en``,
       ``xbar_req_*``, ``xbar_grant_*``, ``evt_*``) beside it, and the 297
       ``xbar_flit_*`` bits in field order over the rest of the edge
     - M3
   * - west
     - ``scan_in[7:0]``
     - M4
   * - east
     - ``scan_out[7:0]``, each at the height of the ``scan_in`` bit of the
       same chain
     - M4

The north and south pins are on M3, the lowest vertical layer above the
rails, so that they meet the top's buffers in the north strip and the band
without a via stack. M5 is left to the supply straps that form the
partition's supply pins.

Because ``scan_out[j]`` and ``scan_in[j]`` lie at one height, chain ``j``
crosses each channel on a straight M4 wire.

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
   * - ``pfe_request_tap``, return input and assembly registers
     - north, under the ``sch_dmd_*`` and ``sch_ret_*`` pins
   * - ``pfe_readahead_queue``
     - north, under the ``sch_ra_*`` pins
   * - ``pfe_stream_detector``
     - west, beside the 64x28 column
   * - ``pfe_push_tracker``
     - middle
   * - ``pfe_push_buffer`` SRAM control
     - beside the pin edge of each 64x256
   * - ``pfe_push_scheduler`` and flit register
     - south centre, at the ``xbar_*`` pins

Strip floorplan
---------------

The partitions stand in a row along the north edge, channel 0 at the west
end. A strip of seven rows (2 um) along the north edge holds the top's port
buffers for ``sch_*``, so each scheduler pin drops straight through its
buffer onto the partition pin below. The channels between partitions are
10 um wide (at most 12 um) and hold no rows, because rows that short beside
a hard block get no taps. A 42 um band along the south edge holds the top's
cells and the crossbar chains. The 6 um at each short edge leaves room for
the wiring of the west pins and keeps the partitions symmetric about the
centre of the strip.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Arithmetic
     - um
   * - Width
     - 8 x 113 + 7 x 10 + 2 x 6
     - 986
   * - Height
     - 2 + 120 + 42
     - 164
   * - Ratio
     - 986 / 164
     - 6.0

The partition shape is chosen for the 6:1 ratio of the strip. With
w x h = 13,600 um2 and (8w + 82) / (h + 44) = 6, h is 120 um and w is
113 um.

Coordinates are in um from the lower-left corner of the die. Partition
``k`` has its lower-left corner at (6 + 123k, 42). The cut between
partitions ``k`` and ``k+1`` is centred at x = 124 + 123k, and port ``p``
sits astride the cut between partitions ``2p`` and ``2p+1``, at
x = 124 + 246p.

.. list-table::
   :header-rows: 1

   * - Top unit
     - Place in the band
   * - ``pfe_reset_ctrl``, ``pfe_apb_bridge``, ``pfe_regs``
     - west end, beside the west pins
   * - ``pfe_xbar_stage`` k, ``pfe_token_bucket`` k
     - under partition k, below its ``xbar_*`` pins
   * - ``pfe_channel_bank`` k
     - under partition k, in the middle rows between its stage and the ports
   * - ``pfe_port_bank`` p
     - with port p
   * - ``pfe_xbar_port`` p, ``pfe_port_arbiter`` p, ``pfe_slice_throttle`` p
     - astride the cut of port p, above its ``mesh_*`` pins
   * - reset and configuration pipeline registers
     - along the band, at the taps of the clock tree

Each channel bank stands under the partition whose events it counts and
whose bucket it serves, and each port bank with its port, so the event
wires, the bucket rates and the port figures stay where they are used. The
band's west end holds only the APB bridge, the shared registers and the
reset controller. A read is decoded in the access cycle, and every bank
registers its selected value at the access edge from the value that the
register takes at that edge, so the read data in the next cycle is the
same as with read selects. The channel banks pass the read data from
channel 7 to channel 0 with an OR each, each port bank's value joins the
chain at the even partition beside its port, and ``pfe_regs`` takes the
result from bank 0. The read path therefore adds 32 wires along the band,
and the write data, the bucket write and the read decodes are broadcast to
the banks on about 45 wires.

With the counters at the west end, about 1,400 um2 of cells stood between
x = 120 and 240 um beside port 0, half the band's area there. The
congestion reports of runs T15, T17 and T18 put 98% or more of their
overflow between x = 100 and 250 um, and run T15's 1,963 routing
violations all lay between x = 150 and 250 um. With the counters in banks
(run T19) the overflow fell from 1,992 to 727 and spread along the west
half of the band, where the placement buffers in the overflowed gcells
were mostly on the bucket rates (355 nets) and the port drop counts (584
nets) on their way to and from the west end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Top pins
   * - north
     - ``sch_*`` of channel c directly above partition c's pins, on M5
   * - south
     - ``mesh_*`` of port p centred on x = 124 + 246p, on M5
   * - west
     - ``apb_*``, ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``scan_*``,
       within the band's height, on M4 and M6
   * - east
     - none

Track plan
----------

Each port has one OR chain. Its 297 bits (``XBAR_W``) are valid, flit,
34 address, 2 slice, 3 channel and 256 data bits. Stage k, under partition
k, gates the partition's flit into the chain of its destination port with
an AO21 on each bit. The west leg of port p runs from stage 0 east to
stage 2p, and its east leg runs from stage 7 west to stage 2p+1. The port
register merges the two legs.

.. list-table::
   :header-rows: 1

   * - Port
     - West leg
     - Length (um)
     - East leg
     - Length (um)
   * - 0
     - stage 0 (1 stage)
     - 62
     - stages 7 to 1 (7)
     - 800
   * - 1
     - stages 0 to 2 (3)
     - 308
     - stages 7 to 3 (5)
     - 554
   * - 2
     - stages 0 to 4 (5)
     - 554
     - stages 7 to 5 (3)
     - 308
   * - 3
     - stages 0 to 6 (7)
     - 800
     - stage 7 (1)
     - 62

The legs run east and west, so they use the horizontal layers. The pitches
are those of the technology LEF. M2 is left to the cells of the band, and
the vertical layers carry the hops between a leg and its stages.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Tracks in 42 um
     - Power share
     - Free tracks
   * - M4
     - horizontal
     - 48 nm
     - 875
     - none
     - 875
   * - M6
     - horizontal
     - 64 nm
     - 656
     - 18%
     - 538
   * - Band
     -
     -
     -
     -
     - 1,413

The M6 share comes from the top's straps, a VDD and VSS pair 0.288 um wide
at a pitch of 4.32 um, which blocks 12 tracks in 67.

A leg crosses each cut between its first stage and its port. Each cut is
also crossed by about 100 control, configuration, event, reset and scan
wires. In the table, Wp is the west leg and Ep the east leg of port p. The
two legs of a port end at its register, so they are not counted at the cut
of the port.

.. list-table::
   :header-rows: 1

   * - Cut
     - Legs
     - Wires
     - Fill
     - Wires with W2 and E1 moved
     - Fill
   * - 0|1
     - W1 W2 W3
     - 991
     - 70%
     - 694
     - 49%
   * - 1|2
     - W1 W2 W3 E0
     - 1,288
     - 91%
     - 991
     - 70%
   * - 2|3
     - W2 W3 E0
     - 991
     - 70%
     - 694
     - 49%
   * - 3|4
     - W2 W3 E0 E1
     - 1,288
     - 91%
     - 694
     - 49%
   * - 4|5
     - W3 E0 E1
     - 991
     - 70%
     - 694
     - 49%
   * - 5|6
     - W3 E0 E1 E2
     - 1,288
     - 91%
     - 991
     - 70%
   * - 6|7
     - E0 E1 E2
     - 991
     - 70%
     - 694
     - 49%

With all legs in the band, three cuts are filled to 91%, which leaves too
little room for the local wiring of the band. The seven-stage legs (E0 and W3)
stay in the band, because each of their bits passes an AO21 in the band at
each stage and a climb per stage would add about 430 um to them. Legs of
five stages or fewer may leave the band. The plan moves the two five-stage
legs (W2 and E1), which are the only legs that may leave at the middle cut,
onto reserved M6 tracks over the partitions. No cut is then filled beyond
70%. The three-stage legs (W1 and E2) are kept in the band and may follow
if the global route needs it. Which legs leave the band is set by the
top's routing script, not left to the router.

The chain gates stand in rows by port under their flit pins, 38 rows a
port, which takes the band's whole height. A row of 0.27 um gives 5.6 M4
tracks and 3.5 M6 tracks after the straps, and with 297 bits on 38 rows it
carries 7.8 hops of a leg. On 32 rows it carried 9.3, and the routed hops
took M2 and jogs on M5, at about 3.9 kohm a hop (runs T11 and T13).

The flow does not yet reserve M6 tracks for W2 and E1, so the global router
chooses which segments leave the band, with the nets of least slack routed
first. The reserved tracks planned are M6 over the south 60 um of the
partitions (y = 42 to 102), 768 tracks after the straps. Over partitions 3
and 4 both moved legs pass, which fills them to 77%. Each moved segment
climbs from its AO21 in the band to M6 and back on M7, about 36 um each way,
so a five-stage leg gains about 300 um and has about 850 um and five AO21
stages. This gives about 680 ps at SS, within the 700 ps that the chain's
budget gives its hops (see Port budgets). A global route of the top that reports the overflow
at each cut, the middle cut first, is required before the outline is frozen.

The global router assigns the layers of the nets of least slack by their
resistance. Otherwise the band's long nets take M2, at 46 ohm/um against
12 on M6: on run T26 the read of bank 7 crossed the strip with up to
104 um a hop on M2. On T26's tree the global routes read the chains at
-0.160 ns before repair with the default layer assignment and at -0.023 ns
with the assignment by resistance, with no overflow in either.

Parasitic estimate
------------------

Timing before detailed route uses the estimate from the global route. For
every net longer than 20 um, the estimated capacitance must lie within 10%
of the extracted capacitance of the routed net for at least 90% of the nets.
The extracted value is the net's total to ground plus its coupling to other
nets, without pins, because sign-off grounds the coupling capacitors at full
value.

Every stage estimates with a resistance and a capacitance per um on each
layer, fitted to the extraction of a routed run of the same level (R1 for
the partition, T27 for the top). The kit set-up takes them from the fitted
columns of those runs' RC fit tables when it is generated, and a layer that
carries under 1% of the level's wire keeps the platform's values. Placement,
which has no layers yet, takes the mean of the layers weighted by their
global-route length, and clock wires take the values of the clock layer.

The RC fit also fits a fuller model, on a fixed half of the nets, and checks
it on the other half as well as on all:

* the capacitance per um on each layer, applied to the global route's
  lengths,
* three terms per net on each layer, each in proportion to the net's length
  on that layer and to how far a measure of the gcells under its guides lies
  above the level's mean: the usage over capacity, the other nets' guide runs
  over capacity, and the usage over capacity of the layers below and above,
* a term per pin, which corrects the global route's stub at each pin.

The estimator takes per-layer values only, so the stages apply the first
part alone, and the RC fit's first row gives the share that the stages'
own estimate reaches. The usage that the global router records includes the
capacity taken by the layer adjustment and the obstructions, which is why
the other nets' guide runs are counted on their own. Coupling is 60% of a
net's capacitance on the partition at the median and depends on the tracks
beside the net, which are only known after detailed route. On run P18 the
full model reaches 84.2% of the partition's nets (83.4% of the half not
fitted), and no measure of the gcells at global route that was tried gets
past about 84%, so the requirement is not met from the global route alone.

Each stage's setup repair keeps the level's frozen stage margin above the
stage's estimate. The margin is the lead of that estimate over the extracted
sign-off in a stage correlation, rounded up to 5 ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Placement
     - Clock tree
     - Global route
     - Correlation run
   * - ``pfe_channel``
     - 5 ps
     - 5 ps
     - 0 ps
     - R1
   * - ``pfe_top``
     - 130 ps
     - 60 ps
     - 45 ps
     - T25

Both correlations were measured while the stages estimated with the
platform's values, so ``make correlation-LEVEL`` on each later routed run
checks the margins again. The top repairs again after global route, which is
only practical on a route without overflow (run T22). The repair after the tree can take the share of
SLVT cells over its limit of 25% (30.4% on the first tree of run T28), so the
SLVT cells that keep 100 ps of setup then go back to LVT, those with the
most slack first, until the share is 24%.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, and
the top's minimum delays are 0. The top's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Input and output delay
   * - ``sch_*``
     - 40% of the ``clk`` period
   * - ``mesh_*``
     - 50% of the ``clk`` period
   * - ``apb_*``
     - 45% of the ``pclk`` period
   * - ``scan_in``, ``scan_out``
     - 50% of the chain's clock period

The partition budgets are derived from the top's crossing plan. On a
crossing between a partition and the band, each side subtracts the setup
uncertainty, and the top also subtracts 40 ps of skew.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget
     - Partition keeps
     - Top keeps
   * - ``sch_*``, in and out
     - 45% (500 ps), ``sch_ra_ready`` 52% (578 ps); inputs from 15 ps
       before the mean clock, and ``sch_ret_tag`` from 60 ps before it
     - 1,111 - 500 - 35 = 576 ps
     - 500 - 444, about 55 ps, for its port buffer (28 to 42 ps at SS)
   * - ``xbar_*``, ``bw_take``, ``evt_*`` outputs
     - 80% (889 ps)
     - 1,111 - 889 - 35 = 187 ps for clock-to-output and its port buffer
       (about 110 ps at SS)
     - 889 - 35 - 40 = 814 ps
   * - ``xbar_grant_*`` inputs
     - 30 ps to 85% (944 ps)
     - 1,111 - 944 - 35 = 132 ps for its input buffer and register setup
     - 944 - 35 - 40 = 869 ps, and at least 30 ps at FF
   * - ``cfg_*`` inputs
     - 30 ps to 80% (889 ps)
     - 1,111 - 889 - 35 = 187 ps
     - 889 - 35 - 40 = 814 ps, and at least 30 ps at FF
   * - ``rst_n`` input
     - 30 ps to 60% (667 ps)
     - 1,111 - 667 - 35 = 409 ps
     - 667 - 35 - 40 = 592 ps, and at least 30 ps at FF
   * - ``bw_token_ok`` input
     - 30 ps to 50% (556 ps)
     - 1,111 - 556 - 35 = 520 ps
     - 556 - 35 - 40 = 481 ps, and at least 30 ps at FF
   * - ``scan_in``, ``scan_out``
     - 50%; ``scan_in`` from 60 ps before the mean clock
     - the rest of the cycle
     - the rest of the cycle

The top times its ``sch_*`` inputs from the mean clock of its own
registers, and with the derates at FF those come ahead of the
partition's registers. On run T23's routed top (P18's views) the
``sch_ret_tag`` pins missed hold by 52.5 ps at FF: the tag enters the
partition at its beat tag registers, on a late branch, whose hold view was
131.7 ps at FF. The setup window on the same pins kept 53 ps at SS, and a
delay cell in the top costs about 1.6 times at SS what it gives at FF, so
the partition holds its own scheduler inputs from before its mean clock:
``sch_ret_tag`` from 60 ps and the others, which missed by 4.7 ps at most,
from 15 ps. The hold buffers then go on the short branches to the tag
registers, and the view's hold on ``sch_ret_tag`` falls to 52.5 ps at FF
while its setup rises by 14 ps (run P20). Holding every ``sch_*`` input
from 60 ps (run P19) took 636 hold buffers and left two shorts at an
SRAM's write-data pins. The chains' ``scan_in`` pins, which T23 missed by
25 ps at FF, are held from 60 ps as well.

The read-ahead ready line reaches its pin behind the top's hold buffers,
about 100 ps at SS, which the top needs for hold at FF. On run T27's flat
timing ``sch_ra_ready[5]`` missed setup by 14.5 ps into the read-ahead
queue entries, where the partition's own budget of 45% had kept 44 ps.
The partition therefore times that input from 52% of the period, which
its repair on the routed database met with 17 cells new or resized (run P23).

The 187 ps that an output keeps leaves no room for a register placed far
from its pin, and the placer puts the request registers, whose inputs and
loads inside have hundreds of ps to spare, where those pull them. On run
P21 the register of ``xbar_req_port[0]`` stood 70 um from its pin and
missed by 1.7 ps at sign-off. After global placement the flow moves each
register that drives a ``xbar_req_*`` output through inverters and
buffers alone, with those cells, to its pin when it stands more than
15 um away (``flow/lib/port_registers.tcl``), and legalization follows;
on P22 four of the five moved, and the partition met setup by 6.5 ps.

The flow and sign-off time the port paths from different reference
registers. ``at_mean_arrival`` takes the register nearest the mean at every
corner of the session, and the flow's sessions hold SS and FF while each
sign-off session holds one corner. On P21 the flow's reference came 5.6 ps
later at SS, so an output read 3.9 ps of slack in the flow and -1.7 ps at
sign-off on the same extraction. The flow does not correct for this. The
partition's repair on the routed database aims 5 ps above setup and ends
its rounds at 2 ps, which covers part of it.

The input budgets of the band's signals come from the arrivals that flat
timing of run T4 measured at each partition pin, against the mean clock
arrival of that partition's registers (``scripts/port_arrivals.tcl``).
The measurement is of a first pass without repair after global route, so
its long nets are slower than they will be, and its early arrivals are as
early as they will be.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Source in the band
     - Earliest at FF
     - Latest at SS
   * - ``cfg_*``
     - registers at the west end
     - -59 ps (partition 0)
     - 1,616 ps (partition 7, unbuffered)
   * - ``xbar_grant_*``
     - the port's arbiter
     - -42 ps (partition 3)
     - 1,341 ps (partition 7, unbuffered)
   * - ``rst_n``
     - the reset pipeline
     - -5 ps (partition 4)
     - 761 ps (partition 7)
   * - ``bw_token_ok``
     - the bucket under the partition
     - -58 ps (partition 4)
     - 246 ps (partition 3)

The earliest arrivals lie before the mean, because the band's registers
are clocked at the partition's mean insertion and have a short path. A
minimum of 0 therefore was optimistic as well as costly. With it, every
copy of the partition carried hold buffers on these inputs for the
position nearest its source, and each buffer cost about twice its FF
delay in setup at SS (run P4 missed by 9 ps on ``cfg_threshold``). The
minimum is now 30 ps, and the top adds the delay where a copy lies near the
source, which only the near copies need and where their setup has room.
The tokens never travel beyond their own partition, so their maximum comes
down to half the period. The other maxima stayed at 85%, because the far
copies needed the whole share. Flat timing of the top shows that the top
keeps its share. A hold miss at a partition's input register in flat
timing is a place where it does not.

The same script on run T30's routed and repaired top gave these latest
arrivals at SS, against the same reference:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Latest at SS, run T30
     - Earliest at FF, run T30
   * - ``cfg_*``
     - 769 ps, 69% (partition 7)
     - -44 ps (partition 0)
   * - ``xbar_grant_*``
     - 905 ps, 81% (partition 7)
     - -31 ps (partition 3)
   * - ``rst_n``
     - 512 ps, 46% (partition 7)
     - 10 ps (partition 3)
   * - ``bw_token_ok``
     - 108 ps (partition 5)
     - -68 ps (partition 6)

On a clean build of the partition (run R3) the register of
``cfg_distance[5]`` was clocked 17 ps before the reference register at
SS, and that of ``rst_n`` 53 ps after it at FF. The hold buffers that a
late register needs at FF take the setup that 85% leaves at SS. R3
missed setup on ``cfg_distance[5]`` by 0.33 ps and hold on ``rst_n`` by
3.4 ps at FF, and its three rounds of repair on the routed database left
the hold miss where it was. The configuration therefore keeps 80% and
the reset 60%: 120 and 155 ps above T30's latest arrivals. The grants stay at 85%, since
they arrive at 81%. The script's earliest arrivals lie before the 30 ps
minimum. It measures from the mean late arrival of all the partition's
registers, not from sign-off's reference register, and how much of the
difference that accounts for was not worked out. Flat timing of T30 met
hold on every crossing at FF, with 21 ps at least on the configuration.

The worst chain path runs from partition 7 to port 0, about 800 um with
seven AO21 stages. The first plan gave it the whole cycle from the
partition's flit register, with one repeater on each segment between
stages, about 100 ps per stage:

.. list-table::
   :header-rows: 1

   * - Top's share of the chain crossing, first plan
     - ps
   * - Available (``xbar_flit_*`` outputs)
     - 814
   * - Seven stages and 800 um at SS
     - 700
   * - 5% late derate
     - 35
   * - Port register setup
     - 25
   * - Margin
     - 54

Release run R1 routed the chain at -0.666 ns. Its worst chain path, from
partition 0 to port 3, spent 417 ps from the partition's clock pin to its
``xbar_flit_port`` pin, 152 ps on the stage's port decode and its fan-out
to 297 AO21 gates, and 1,159 ps on the seven gates and their hops, 94 to
223 ps each where the plan allowed 100. A routed hop carried up to 3.9 kohm and 47 fF in jogs,
and its slew grew from stage to stage. The spare cycle is therefore used on
this crossing (see Latency). Each stage registers its partition's flit and
the decode of its port in the band, so that a chain starts from a register
under its partition with the decode already done, and each hop between two
gates of a row gets the plan's repeater half way along it.

.. list-table::
   :header-rows: 1

   * - Chain path from the band register
     - ps
   * - Period
     - 1,111
   * - Uncertainty
     - 35
   * - Port register setup
     - 25
   * - Skew between the stage register and the port register
     - 40
   * - Band register clock-to-output
     - 60
   * - Fan-out of the registered decode to 297 AO21 gates
     - 100
   * - Seven hops of 100 ps, each an AO21 and a repeater
     - 700
   * - 5% late derate on the path
     - 43
   * - Margin
     - 108

The margin holds while a routed hop takes no more than 115 ps. At R1's mean
of 160 ps a hop the path misses by about 300 ps, so the hops' routing
decides the chain. The crossing from the partition to the band register is
about 30 um and takes the partition's 417 ps alone.

The request and grant wires run on M6, about 800 um for the farthest pair
(partition 7 and port 0), at about 650 ps at SS. In R1 the request
crossing missed by 0.692 ns: 460 ps in the partition, 926 ps on 600 um
of placement buffers, and 362 ps in the arbiter's port compare, its
fan-out and the time-out counter's load. Each port arbiter therefore
registers a request where it arrives, with only its port compare ahead of
the register, and keeps each request slot in the state before the last
cycle's arrival, applying the arrival on the slot's outputs. Every grant
and drop is decided in the same cycle as before, so this changes no edge.
A wait time of 1 is decoded as the request arrives, so that the wait time
register at the centre of the band stays out of the grant decision, and
the count starts from a register of the wait time less one, so that its
decrement stays off the wire from the centre. Both take the wait time at
the edge at which the request arrives, as before.

.. list-table::
   :header-rows: 1

   * - Request crossing to the arbiter's register
     - ps
   * - Period less uncertainty, setup and 40 ps of skew
     - 1,011
   * - Partition's share (clock pin to ``xbar_req_*``, insertion included)
     - 460
   * - Insertion of the band's registers, matched to the partition's
     - -240
   * - Port compare
     - 40
   * - 800 um of repeated wire on M6
     - 450
   * - 5% late derate
     - 36
   * - Margin
     - 265

R1's 926 ps for 600 um came from placement buffers that no repair saw on
routed loads (BUFx2 driving 27.6 fF in 203 ps) and from the west clock
branch, which clocked partition 1 177 ps after partition 7. The crossing
closes only with repair after global route and the tree balanced on the
global routes, which the top's flow now does. The grant wires start from
the arbiter's answer register and end at the partition's input register,
with one OR of the four ports between.

Latency
-------

The edge table of one line is given in the Interface specification, section
Timing of one line. Counted at the pins, a last beat in cycle c gives flit
0 in cycle c+8, which is the bound. Three steps of the table cross between
a partition and the band, and the chain runs within the band. Each takes
one whole cycle.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Edges
     - Path
     - Estimate at SS
   * - Request
     - E1 to E2
     - ``xbar_req_*`` register to the request register of each port
       arbiter
     - 650 ps
   * - Grant
     - E3 to E4
     - port arbiter to the partition input register
     - 650 ps
   * - Flit
     - E5 to E6
     - flit register to the stage's register in the band
     - 450 ps
   * - Chain
     - E6 to E7
     - stage's register to the port output register
     - 1,070 ps

The first plan had c+7 and kept the spare cycle for one register on one of
the crossings. Release run R1 showed that the chain cannot close from the
partition's register, so the spare cycle is now the band register of the
flit. The later edges of the Interface specification's table move by one
cycle, and a port waits four cycles after a grant, not three, for flit 0
before it releases the two credits. No cycle is left for another register,
so a chain that misses its budget cannot be given one.

Critical paths
--------------

A cycle leaves 1,111 - 35 = 1,076 ps for logic and setup at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Level
     - Estimate at SS
     - Makeup
   * - Stream table read-modify-write
     - partition
     - 780 ps
     - SRAM clock-to-output (218 ps), tag compare of four ways, update and
       write data, SRAM write setup (50 ps), the SRAM figures with the 10%
       derate
   * - Chain
     - top
     - 1,003 ps
     - band register, decode fan-out, seven hops with repeaters and the
       derate (see Port budgets)
   * - Request and grant
     - top
     - 746 ps
     - partition share, port compare and 800 um of wire (see Port budgets)
   * - Register read
     - top
     - 1,050 ps
     - registered value in bank 7, seven hops of 117 um along the banks at
       about 125 ps each (an OR and two buffers, run T20 placed), the shared
       registers' terms and the bridge's capture
   * - Kill compare
     - partition
     - 450 ps
     - demand register, fan-out to all entries, 24-bit compare, kill state

SLVT is held to 25% of the cells of each level.

Clock plan
----------

The clock enters at the west edge, at mid-height of the band, and runs on
a trunk along the band to the centre of the strip (x = 493). From there a
balanced tree of equal branches reaches the eight partition clock pins and
the leaf clusters of the top. The trunk, the branches and the taps stand
1 um under the partitions and are routed on M6 and M7, so that their wires
reach M6 over the partitions by a short jog. At mid-band the routed branch
nets climbed up to 270 um of M7 around the band's full M6 (run T11). The
clusters and the roots of the top's registers stay at mid-band.

.. list-table::
   :header-rows: 1

   * - Level
     - Taps (x, um)
     - Feeds
   * - Trunk
     - 0 to 493
     - level 1
   * - 1
     - 247, 739
     - level 2
   * - 2
     - 124, 370, 616, 862 (the port cuts)
     - port clusters and level 3
   * - 3
     - 62.5 + 123k
     - clock pin of partition k and the cluster under it

The branches from the centre to the partition clock pins have one length,
246 + 123 + 61.5 um along the band and a 21 um rise to the pin. The west
cluster (``pfe_reset_ctrl``, ``pfe_regs``, the core half of
``pfe_apb_bridge``) is fed from the branch of partition 0, not from the
trunk. Each top cluster is delayed to match the partition insertion (the
partition's clock pin to its registers, from the partition run at each
corner). The delay is built from the same clock buffers as the partition tree, so
the match holds across corners. ``pclk`` has a small separate tree at the
west end.

The tree is balanced a second time on the global routes, because the
routed branches do not keep the lengths that the placement estimate gives
them. In release run R1 the partition pins lay within 5 ps of each other on
the placement estimate, 607 to 724 ps at global route, and up to 200 ps
apart at sign-off, the west ones late. After global route, delay buffers
go ahead of the early taps until every partition pin matches the latest
one, so that a partition and its part of the band move together, and each
root of the band's registers is brought to the latest pin plus the
partition's insertion, by adding delay buffers or taking them off. The
changes are found on the global routes and made as the incremental route
starts. On R1's global route this brought the partition pins to 702 to
735 ps and most roots to within 40 ps of their target.

.. list-table::
   :header-rows: 1

   * - Skew target
     - Limit
   * - All ``clk`` registers of the strip, across the hierarchy
     - 100 ps
   * - Port-path registers (``sch_*`` in the partitions, ``mesh_*`` in the
       band) against the mean arrival, at SS and FF
     - 25 ps
   * - Crossings between a partition and the band
     - 40 ps

A few registers of the band take their clock ahead of the balance, from a
lead buffer on the net in front of their root's delay buffers, so that
their paths out gain the root's delay and its local tree, about 180 ps at
SS on T23's placement estimate:

* the port selects of the crossbar legs of five hops or more (eight
  registers). A select drives its port's AO21 in every bit of its stage
  through an INV and two buffers, about 75 ps more than a flit register's
  start, and on T23's routed top the seven-hop legs from the selects
  missed setup by 0.098 ns while those from the flit registers kept 23 ps.
  A select has 805 ps of setup to spare on its paths in, and a leg of five
  hops or more keeps its hold.
* the access registers, through the bridge's capture gate and the access
  flag. A read is decoded in the access cycle, so the address crosses the
  strip from the west end to bank 7 in one cycle, which T23 missed by
  0.102 ns and T26 by 0.089 ns. With the layers of the critical nets
  assigned by resistance (see Track plan), T27 meets it. The registers
  that they feed at the west end get hold buffers.

The bridge's answer gate takes its clock behind three delay buffers of
its own, added after the global route with the leads. A read's value
reaches the answer registers through a chain of one AND-OR a bank, from
bank 7 at the east end to the bridge at the west end, and on run R8's
routes the read of bank 7 missed setup by 25 ps, with the answer registers
clocked 126 ps before bank 7's read registers. The answer registers feed
only ``apb_prdata`` and ``apb_pslverr``, on ``pclk``, which are bounded
without clock latency and kept 0.8 ns of setup there, and the repair
after global route buffers the short reads into them for hold.

This is useful skew against the skew target above: the led registers
arrive up to about 180 ps before the band's mean, which widens the spread
of the strip's arrivals that the skew script reports.

The flit registers of stages 0 and 7, whose legs to ports 3 and 0 pass
seven AO21s, take a root of their own at each tap, balanced 60 ps (SS)
ahead of the other roots. On T25's sign-off those legs missed setup by
0.041 ns at SS: the launch at the west or east end and the capture at the
other side share the tree only up to the centre, and the derates of the
remaining 0.53 ns of tree cost about 50 ps. The flit registers' own inputs
kept 866 ps of setup or more there. Their one-hop legs (stage 0 to port 0,
stage 7 to port 3) kept 37 ps of hold at FF, where the lead comes to about
35 ps, so the hold repair buffers those legs on the OR2 input that carries
them alone, where they have about 800 ps of setup to spare.

The lockup latches above the partitions take their root at their own
centre, not in the band, since on T25 the root of the one latch at tap 7
drove its 110 um alone and gave the latch's clock pin 68.95 ps of slew at
TT against the limit of 60 ps.

The tree builder's leaf clusters have a diameter of 40 um, which it does
not always hold. After the tree is built, the sinks of a leaf that lie
more than 40 um from its buffer go to a copy of that buffer at their
centre, one for each side, fed from the same net. On T26 a leaf of 16
registers reached 62 um from its buffer and gave two clock pins 68.3 ps of
slew at TT against the limit of 60 ps.

The partition tree starts at the south-edge clock pin and is built on M4
and M5, where M5 has a fraction of the platform's average clock-wire
resistance. The tree builder treats the 79 clock gates as sinks of a tree
of their own and delays the free registers to match, but its estimate
leaves the gated and free leaves up to 50 ps apart, and the two kinds of
branch scale differently between SS and FF. After the tree is built, every
clock-gate branch and every free leaf whose registers arrive early at FF,
where hold binds, is delayed at its root by BUFx4 cells until it lies
within 8 ps of the 90th percentile of all branches.

The SRAMs are taken off the clock before the tree is built, since the tree
builder would give them a tree of their own. Each is then fed by a BUFx4
beside its clock pin from the nearest free leaf or one of its ancestors,
chosen so that the SRAM is clocked about 45 ps (FF) ahead of the registers
that drive its inputs. The SRAMs need 50 ps of hold on every input, and the
lead replaces about 2,900 hold buffers that the same-time clock needed (run
P2 against run P3 of the runs records). Registers on port paths are moved
to the tree net that brings them nearest the mean arrival at both corners.

Reset distribution
------------------

The reset synchronizers and the depth of the reset pipeline are given in
the Interface specification, section Clocks, resets and modes, with the
minimum lengths of both resets. Both synchronizers sit in
``pfe_reset_ctrl`` at the west end. The pipeline follows the taps of the
clock tree, with stage 1 at the west end, stage 2 at the centre and stage 3
at the four port cuts, so that no hop is longer than about 480 um. Each
partition takes it into its input register, and the top units take it
from registers at the same depth.

Power grid and IR drop
----------------------

The static drop limit of 3% of the supply is shared as 1.0% inside a
partition and 2.0% in the top grid, because the two drops add at a cell in
a partition. Macro power for the analysis is 4 mW per 64x256 and 1 mW per
64x28 at full rate, so 12 mW per partition and 96 mW for the strip. The
logic power comes from the bench's workload run.

The top's share is 14 mV at 0.70 V. The sign-off counts each partition at
the 30.25 mW of its own run, so a partition draws 43.2 mA on each net
through its 20 pins of that net, 2.16 mA a pin. The strip draws 0.26 W,
which is 0.37 A on each net and about 6.5 mA a bump. The M8 and M9 mesh
carries power only, so its straps take 60% of both layers and a bump's
current spreads within a few microns of its pad.

The drop analysis draws a partition's current at the middle of each pin.
A single M5 to M6 crossing there has two V5 cuts (5.9 ohm) and would drop
12.7 mV on its own, so the partition grid puts three more M6 pairs at
mid-height, which gives every pin four crossings of its net within 1.5 um
of its middle. An M7 strap runs along each pin, so that V6 lands on every
crossing and the current need not run along M6. The rest of the pin's height is
held by M6 pairs every 6.48 um, which together with the mid-height pairs
block 14.9% of the M6 tracks over the south 60 um of a partition, where the
crossbar legs run.

.. list-table::
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails on the rows
     - rails on the rows of the band and the north strip
   * - M4
     - SRAM supply straps
     - none
   * - M5
     - straps, which are the supply pins
     - straps in the band, the channels and the north strip
   * - M6
     - none
     - straps 0.288 um wide at 4.32 um outside the partitions, and over a
       partition VDD and VSS pairs 0.072 um apart every 6.48 um with three
       more pairs at 0.8 um at mid-height
   * - M7
     - none
     - straps 0.544 um wide at 10.8 um outside the partitions, and over a
       partition a 0.288 um strap along every pin
   * - M8, M9
     - none
     - straps 1.5 um wide, VDD and VSS in turn every 2.5 um, fed at the
       bumps of the Integration notes, section Power

Scan
----

The design has full scan. Flops are mapped to DFFHQN at synthesis and
swapped to the pin-compatible SDFH by an odb script, because the scan
insertion of OpenROAD fails on ASAP7. Clock gates are ICGx1 with SE on
``scan_en``.

Each partition has eight chains, stitched by location from ``scan_in`` on
the west edge to ``scan_out`` on the east edge, chain j in the j-th eighth
of the partition's height. Top chain j (0 to 7) enters at ``scan_in[j]``,
crosses partitions 0 to 7 on their chain j and returns west through the
top's ``clk`` flops in the band to ``scan_out[j]``. Chain 8 holds the
``pclk`` flops. With about 4,200 flops per partition and about 7,100
``clk`` flops in the band, 2,400 of them the stages' registers, a top chain
holds about 5,100 flops and takes about 51 us to load at 100 MHz.

The scan enable is timed against ``clk`` alone in ``shift``, since the
tester sets it once for both clocks, which shift runs at one period. Its
port gets a buffer by name, because ``buffer_ports`` leaves out an input
under case analysis. Below it the flow builds the enable's tree after
global placement by halving the SE pins at the median of their box's
longer side, until a group holds at most 24 pins for a leaf BUFx6f, and
the leaves in turn in groups of at most 8 for a BUFx12f, so that every SE
pin is three levels below the port buffer. The repair under the shift
constraints then mends the long wires between the levels. On T25, where
that repair built the tree alone, it came out as one chain of about 60
BUFx24 with 70 to 90 SE pins each, 5.4 ns from the port to the last SE pin
at SS; on a first placement of T26 the worst SE pin was 913 ps from the
port, and T26 met setup in ``shift`` at sign-off. A
chain ends on a flop clocked straight from its clock port, since the flop
that drives ``scan_out`` is a port register, and T25's chains 4 and 5
ended on access registers behind the capture gate, which is clocked
ahead. The tree reaches the SE pins ahead of the latest clocks, so after the
repair at global route a chain of BUFx2 at the enable's root, behind the
port buffer, is counted from the worst hold slack from the enable at SS
and FF, aiming 120 ps above hold on the estimate, since on T23 the
extraction moved the band's register clocks up to 100 ps from it. The
enable has about 4 ns of setup to spare in ``shift``.

Each hand-over from a partition to its neighbour or to the band passes
through a lockup latch (DLLx1), which is open while ``clk`` is low. The 56
latches between partitions are part of the top RTL (``scan_lockup``), so
the synthesized and final netlists feed every partition input alike and
the equivalence proof needs no exception for them. The stitch takes these
latches as synthesized, moves each to the strip rows above its channel and
adds only the eight latches where the chains leave partition 7 for the
band.

In ``func`` the top's constraints take setup through every partition's
``scan_in`` out of timing, and keep its hold. With ``scan_en`` held low
every scan flop takes D, so nothing that a partition's ``scan_in`` carries
reaches a register's state, while the partition's views keep a setup arc
at ``scan_in`` from the SI checks, which the timer applies whatever SE
holds. A partition's ``scan_in`` passes about a dozen hold buffers before
its first SI pin (the partition times it from -60 ps), so the arc takes
about 330 ps of the half period that a hand-over has after its latch
opens: on run R8's top the hand-overs missed setup by up to 70 ps after the
tree, and the repairs of the tree and the global route stopped on them.
``make scan-in-proof`` proves the exception on the final databases: each
``scan_in`` of the partition reaches only SI pins, through repeaters, of
scan flops that take SE from the partition's ``scan_en`` through repeaters
with no inversion, and each partition's ``scan_en`` pin takes it from the
top's ``scan_en`` port in the same way.

Size
----

The sizes below were measured with ``TRACKER_ENTRIES`` at its maximum of
64. No logic was added or removed to reach a size. The first estimate of
this plan allowed about 24,000 cells for a partition after repair and the
clock tree, and 20,000 to 26,000 for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Routed
     - Run
   * - ``pfe_channel``
     - 15,288 cells and 6 SRAMs
     - 19,606 cells
     - P4
   * - ``pfe_top``
     - 40,095 cells, partitions not counted
     - not measured, since run T4 is a first pass that did not route
       cleanly
     - T4
   * - ``pfe_top`` with the band registers
     - 42,388 cells, partitions not counted
     - 55,515 placed with the chain repeaters, not yet routed
     - T17, T18
   * - ``pfe_top`` with the register banks
     - 47,089 cells, partitions not counted
     - 62,179 after the repair after global route (T22, with all 32
       write data bits into the banks, 47,256 at synthesis)
     - T22, T23

The partition came in under its estimate, so its outline is set by the
measured area (see Partition floorplan). The top came to about 14,000
cells over the upper end of its estimate at run T4, mostly in the counters,
the arbiters and the tie cells of the stages. The top is synthesized flat
except for the eight crossbar stages and the twelve register banks, so the
table below counts its cells by unit from the synthesized netlist of run
T23, which has the stages' band registers, the arbiters' request registers
and the channel and port banks, with every register and
clock gate taken by its name and other logic by the unit of its loads, or
of its drivers where the loads lie in several units. It is written by
``scripts/cells_by_unit.py``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Stages
     - 16,720
     - 2,384
   * - Port gates
     - 1,180
     - 0
   * - Repeaters
     - 1,701
     - 0
   * - Port registers
     - 2,360
     - 1,180
   * - Arbiters
     - 7,547
     - 1,264
   * - Buckets
     - 1,506
     - 224
   * - Counters
     - 14,572
     - 2,472
   * - Registers
     - 962
     - 144
   * - APB
     - 450
     - 158
   * - Reset
     - 18
     - 10
   * - Between units
     - 73
     - 0
   * - Top
     - 47,089
     - 7,836

The stages hold 2,384 flops, the band register of each partition's flit
and port decode and its reset register, 2,400 tie cells, which keep the
open ends of the chains and the stage numbers at constant values, and the
chain gates. The repeaters are the buffers that synthesis placed, most of
them in the stages, where each flit bit and the decode fan out to the four
ports. The chain repeaters, one half way along each hop, are added at
placement and are not counted here (7,128 in run T18). The port gates are
the 1,180 gates that merge the two legs of each chain ahead of the port
registers, and the port registers include the inverters behind their
flops. The arbiters include the slice throttles and the registers of the
requests where they arrive. The counters are the 60 event and drop
counters of 32 bits with the event pipeline, and the channel banks with
their bucket rates, read values and share of the read multiplexer, so they
carry 2,472 flops and their incrementers. The registers include the port
banks' read values. With the banks the top has 4,701 cells more than in
run T17, and the read multiplexer's gates, which synthesis had counted
with the APB bridge by their loads, are now counted with the banks. Reset
counts the synchronizers and the reset pipeline.
The cells between units feed several units or only the partitions. Run T4
had 40,095 cells, 5,412 of them flops, before the band registers.

Floorplan and scan targets
--------------------------

The placed design and the flow's settings are held to these targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Partition outline
     - 113 x 120 um until RTL freeze, then from the measured area
   * - Partition utilization
     - 50% to 55%, planned 52%
   * - Macro places and orientations
     - as in Partition floorplan
   * - Pin sides
     - as in Partition floorplan and Strip floorplan
   * - Partition places
     - as in Strip floorplan, all in R0
   * - Channels
     - at most 12 um, no rows
   * - Routing layers
     - partition signals and supply up to M5, top signals up to M7, top
       supply up to M9
   * - Scan
     - all flops scanned, eight chains per partition, nine at the top, a
       DLLx1 at the end of each partition chain
