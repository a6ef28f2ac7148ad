Interface specification
=======================

The prefetch injection engine serves one controller complex of eight DDR5
channels. It watches each channel's demand flow, detects streams, issues
read-ahead reads to the channel scheduler and pushes the returned lines into
the last-level cache over four mesh push ports. The top level is ``pfe_top``.
It holds eight copies of the channel partition ``pfe_channel`` (instances
``u_channel_0`` to ``u_channel_7``), the crossbar, four port arbiters, the
bandwidth and acceptance controls and the APB registers.

Sizes are those of ``pfe_pkg``. A line is 64 bytes and is named by a 34-bit
line address. A page is 4 KB, so it holds 64 lines. Bits [5:0] of a line
address are the line offset within the page and bits [33:6] are the page
number.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``
     - Core clock, 1.111 ns in mission mode. Every port other than APB and
       scan is timed on its rising edge.
   * - ``pclk``
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. It is synchronized
       by two ``clk`` registers and then passes a pipeline of three
       registers, so that every core register leaves reset in the same
       cycle.
   * - ``presetn``
     - APB reset, active low, synchronized by two ``pclk`` registers.
   * - ``scan_en``
     - Scan shift enable. It is 0 in mission mode.

The minimum low time of ``rst_n`` is 36 ns, which is more than 32 ``clk``
periods and more than three ``pclk`` periods. This covers the two
synchronizer stages and the three pipeline stages, the one-cycle input
register of each partition, and the APB bridge's view of the core reset
through two ``pclk`` synchronizer stages. The minimum low time of
``presetn`` is 40 ns, which is four ``pclk`` periods and 36 ``clk`` periods.
This covers its two synchronizer stages and the core half of the APB bridge,
which must see the request fall through two ``clk`` synchronizer stages.

A core reset alone (``rst_n`` low, ``presetn`` high) does the following.

* Every core register returns to its reset value: the tracker is empty,
  the read-ahead queue is empty, the token buckets are full, every port has
  ``MESH_CREDITS`` (16) flit credits, no slice is throttled, the registers
  take their reset values and the event counters read 0.
* ``sch_dmd_ready``, ``sch_ra_valid``, ``mesh_push_valid`` and every
  internal request and grant are low from the seventh ``clk`` edge after
  ``rst_n`` falls (two synchronizer stages, three pipeline stages and the
  partition's input register) until reset ends.
* Return beats on ``sch_ret_*`` during reset are ignored.
* After reset ends the stream table is cleared by a walk of its 64 sets,
  one set per cycle. ``sch_dmd_ready`` stays low until the walk has ended.
  It rises no later than 80 ``clk`` cycles after ``rst_n`` rises at the
  pin, and a demand can be accepted in the first cycle in which it is
  high.
* A transfer ends with ``apb_pslverr`` high and is not executed when its
  request meets the core half in reset or the APB half sees the core reset
  before the answer. Otherwise it ends normally.
* The push buffer contents are not cleared. A line can only be pushed from
  a tracker entry that was allocated after reset, so old contents are never
  seen.

An APB reset alone (``presetn`` low, ``rst_n`` high) resets the APB half of
the bridge only. A transfer in progress is abandoned. Its write may or may
not have been executed. Core registers, counters and traffic are not
affected.

The partners of the block must be reset with ``rst_n``:

* each channel scheduler drops every read-ahead that it has accepted and
  returns no beat for it after ``rst_n`` has risen;
* each mesh stop empties its push buffer and restarts with 16 flit credits
  owed to the block, sending no ``mesh_credit`` or ``mesh_ack_*`` pulse for
  a flit pushed before the reset.

A beat that still arrives with a tag of an entry that is free is dropped and
counted (``EVENT_STRAY``).

Mode ``shift`` runs both clocks at 10 ns with ``scan_en`` high. There are
nine scan chains at the top: chains 0 to 7 on ``clk``, each through all
eight partitions and then through the top's own ``clk`` registers, and
chain 8 on ``pclk``.

Top-level ports
---------------

Per-channel buses are packed with channel 0 in the least significant
position, so channel ``c`` of ``sch_dmd_addr`` is bits
``[34*c+33:34*c]``. Per-port buses are packed the same way by port number.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - in
     - 1 each
     - Clocks and resets
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - Scan chain ends. ``scan_out`` is 0 in the RTL, which has no chains.
   * - ``sch_dmd_valid``
     - in
     - 8
     - Demand valid, one per channel
   * - ``sch_dmd_ready``
     - out
     - 8
     - Demand ready
   * - ``sch_dmd_addr``
     - in
     - 8 x 34
     - Demand line address
   * - ``sch_dmd_write``
     - in
     - 8
     - 1 for a write (LLC write-back), 0 for a read (LLC miss)
   * - ``sch_ra_valid``
     - out
     - 8
     - Read-ahead valid
   * - ``sch_ra_ready``
     - in
     - 8
     - Read-ahead ready
   * - ``sch_ra_addr``
     - out
     - 8 x 34
     - Read-ahead line address
   * - ``sch_ra_tag``
     - out
     - 8 x 6
     - Tracker index that the returned beats must carry
   * - ``sch_ret_valid``
     - in
     - 8
     - Return beat valid
   * - ``sch_ret_tag``
     - in
     - 8 x 6
     - Tag of the read-ahead that the beat belongs to
   * - ``sch_ret_data``
     - in
     - 8 x 64
     - Beat data
   * - ``mesh_push_valid``
     - out
     - 4
     - Push flit valid, one per port
   * - ``mesh_push_flit``
     - out
     - 4
     - 0 for the lower half line (beats 0 to 3), 1 for the upper half
   * - ``mesh_push_data``
     - out
     - 4 x 256
     - Half line, beat 0 (or 4) in bits [63:0]
   * - ``mesh_push_addr``
     - out
     - 4 x 34
     - Line address
   * - ``mesh_push_channel``
     - out
     - 4 x 3
     - Channel that pushed the line
   * - ``mesh_push_slice``
     - out
     - 4 x 2
     - Slice of the port that the line is for
   * - ``mesh_credit``
     - in
     - 4
     - One-cycle pulse that returns one flit credit
   * - ``mesh_ack_valid``
     - in
     - 4
     - Slice acceptance report valid
   * - ``mesh_ack_accept``
     - in
     - 4
     - 1 if the slice accepted a pushed line, 0 if it refused it
   * - ``mesh_ack_slice``
     - in
     - 4 x 2
     - Slice that reports
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - Transfer end and error

Every valid and ready handshake transfers in a cycle in which both are high.
Outputs of the block are driven from registers. ``sch_dmd_ready`` and
``sch_ra_ready`` act in the cycle in which they are seen, so a read-ahead
is never offered twice.

Address mapping
---------------

The chip interleaves channels at a granule of 4 KB or more, so all 64 lines
of a page belong to one channel, and a channel's demand flow carries full
physical line addresses. A read-ahead is only ever made for a line of the
page of the demand that caused it, so it always belongs to the same
channel. The scheduler reads the line address given on ``sch_ra_addr``.

Each line belongs to one of 16 LLC slices. The slice number is the XOR fold
of the line address in 4-bit groups::

    s = a[3:0] ^ a[7:4] ^ a[11:8] ^ ... ^ a[31:28] ^ {2'b00, a[33:32]}

The port is ``s[3:2]`` and ``mesh_push_slice`` is ``s[1:0]``.

Demand tap
----------

A channel accepts at most one demand every two cycles. ``sch_dmd_ready`` is
high in a cycle unless the channel is in reset, the stream-table walk is
running, or a demand was accepted in the previous cycle. The scheduler may
hold ``sch_dmd_valid`` high; the demand then transfers every second cycle.
``sch_dmd_valid`` may fall before its transfer.

Every accepted demand, read or write, is compared with every busy tracker
entry (see Push tracker). Only reads train the stream table.

Stream detector
---------------

The stream table has 64 sets of four ways. Each way holds a valid bit, a
17-bit partial page tag (page number bits [22:6], line address bits
[28:12]), the 6-bit offset of the last line seen, a direction (1 for
ascending) and a 3-bit confidence. The set index is page number bits
[5:0] (line address bits [11:6]). Replacement is pseudo-LRU over the four
ways, kept in flops.

For a read demand to line address ``a`` with offset ``o``:

1. If a valid way of the set has the tag of ``a`` (a hit), the step
   ``o - last``, taken as a signed integer difference without wrap, is
   examined. A step of +1 with direction 1, or -1 with
   direction 0, raises the confidence by one, up to 7, and the stream
   advances. A step of +1 or -1 against the direction sets the direction
   to that of the step and the confidence to 1, and the stream advances.
   Any other step sets the confidence to 0 and keeps the direction. The
   offset is stored as ``last`` in every case, and the way becomes the most
   recently used.
2. If no way hits (a miss), the first invalid way, or else the
   pseudo-LRU victim, is written with the tag, ``last = o``, direction 1
   and confidence 0, and becomes the most recently used.
3. A read-ahead is made when the stream advanced, the new confidence is at
   least ``STREAM.threshold``, ``CTRL.enable`` is 1, and the target offset
   ``o + distance`` (direction 1) or ``o - distance`` (direction 0) lies
   within 0 to 63. The target line is the page of ``a`` with the target
   offset. It is also required that a tracker entry is free, the read-ahead
   queue is not full and ``bw_token_ok`` is high. If any of these fails,
   no read-ahead is made for this demand. Nothing is retried.

The table is read in the cycle after the demand is accepted and written in
the cycle after that. The next demand can be accepted in the cycle of the
write at the earliest, and its read comes after that write, so two demands
to one set always see each other in order. A read-ahead made for a demand
enters the tracker and the read-ahead queue two cycles after the demand was
accepted, so ``sch_ra_valid`` can be high from that edge. Two read-aheads
to the same line can both be made (for example after a stream reverses);
both are pushed unless killed.

Read-ahead queue
----------------

The queue holds four read-aheads. ``sch_ra_valid`` is high while the queue
is not empty, and ``sch_ra_addr`` and ``sch_ra_tag`` hold the oldest entry.
They are stable while ``sch_ra_valid`` is high and ``sch_ra_ready`` is low.
Read-aheads leave in the order in which they were made.

Return beats
------------

The eight beats of one line arrive in order, beat 0 first, each on a cycle
with ``sch_ret_valid`` high. Idle cycles may come between beats, but beats
of two lines never interleave. Every beat carries the tag of its
read-ahead. A beat whose tag names a free entry, or an entry that is not
waiting for data, is dropped and counted (``EVENT_STRAY``). Beats have no
backpressure.

Push tracker
------------

The tracker has ``TRACKER_ENTRIES`` (64) entries, each with the line
address of one read-ahead and its state. An entry is allocated, lowest free
index first, when the read-ahead is made, and its index is the tag on
``sch_ra_tag`` and the push-buffer slot of the line. A token is taken
(``bw_take``) in the same cycle.

An entry is busy from its allocation until it is freed. Every accepted
demand is compared with bits [23:0] of the line address of every busy entry.
A demand accepted at edge T is compared in the following cycle, and a match
marks the entry killed at edge T+1. Because only 24 bits are compared, a
demand can kill an entry for another line. This only drops one more push.

A killed entry never requests a port and never pushes. It is freed once
all eight beats have arrived and no request of it is outstanding. A request
sent at the edge of the kill counts as outstanding, so the entry then waits
for its grant or drop. An entry that is not killed is freed at its
commit (see Timing of one line) or when its request is answered with drop.
After the commit a demand no longer matches the entry, and the push goes
ahead.

Ordering rules at one address or resource
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Demand (read or write) to a line with a busy tracker entry, accepted
       at any edge from the entry's allocation up to edge E4 of Timing of
       one line
     - The push is suppressed and the entry is killed
   * - Demand to that line accepted at edge E5 (the commit) or later
     - The push goes ahead. The mesh-side contract below keeps the LLC
       coherent
   * - Demand write and a read-ahead to one line
     - A write accepted before the read-ahead is made is ordered ahead of the
       read by the scheduler (it returns data no older than that write). A
       write accepted after the read-ahead is made kills it, as above
   * - Two demands to one stream-table set
     - Handled in order of acceptance. Each sees the table as written by
       the one before
   * - A return beat and a push-buffer read on one SRAM half
     - The read has priority. The half-line write waits one cycle. The
       beats are held in the half's own assembly register, so none is lost
   * - Two partitions requesting one port
     - Round robin in order of partition number among the requests latched
       at the port (see Mesh push ports)
   * - A kill between request and grant
     - The grant or drop is still awaited. No flit leaves. The port
       releases the two credits that it reserved when the flit does not
       arrive
   * - A request at a port with fewer than two credits
     - It waits. It is answered with drop when it has waited
       ``WAIT_TIMEOUT`` cycles (if non-zero)
   * - A request for a throttled slice
     - Answered with drop
   * - APB access against a core reset
     - Completed with ``apb_pslverr`` high and not executed. A request that
       the core half sees already high when it leaves reset is answered
       with an error and not executed
   * - Configuration write during traffic
     - Takes effect within eight ``clk`` cycles after the APB transfer
       ends. Decisions made meanwhile use the old or the new value; which
       one is free

Timing of one line
------------------

Edges are counted after the last beat of a line is registered at edge E0.
Without contention, that is with credits at the port, no other request at
it, the slice not throttled and no other line of its channel ready or
waiting for an answer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - E0
     - Last beat registered in the upper assembly register
   * - E1
     - Upper half written to its SRAM. Request pulse registered at
       ``xbar_req_*``. Lower half read issued
   * - E2
     - Request registered in the port arbiter. Flit 0 loaded into the flit
       register with valid low
   * - E3
     - Grant or drop registered in the port arbiter
   * - E4
     - Grant or drop registered at the partition input
   * - E5
     - Commit. ``xbar_flit_valid`` rises with flit 0, unless the entry is
       killed. The compare of a demand accepted at E4 takes part, so such a
       demand suppresses the commit. Upper half read issued. The entry is
       freed
   * - E6
     - Flit 0 and its port registered in the band under the partition.
       Flit 1 in the flit register
   * - E7
     - Flit 0 registered at the mesh port output. Flit 1 registered in the
       band
   * - E8
     - Flit 1 registered at the mesh port output

Measured at the pins, a last beat on ``sch_ret_*`` in cycle c gives flit 0
on ``mesh_push_*`` in cycle c+8, which is the bound. Flit 1 follows flit 0
on the same port in the next cycle, always.

Each channel has at most one request outstanding. A line that completes
while no other line of the channel is ready is requested at E1. Otherwise
ready lines are requested in round-robin order of tracker index. The next
request of a channel is sent no earlier than two cycles after a grant or
one cycle after a drop reaches it.

Mesh push ports
---------------

A port sends flits in pairs, flit 0 then flit 1 of one line in consecutive
cycles, and starts at most one line every two cycles. Each port holds flit
credits, 16 after reset. A grant reserves two credits. Each
``mesh_credit`` pulse returns one. If no flit 0 arrives at the port output
four cycles after a grant (the line was killed), the two credits are
released. A port grants only with two or more credits free. It keeps up one line every
two cycles while each ``mesh_credit`` pulse comes within eight cycles of the
flit that it answers.

A port grants the requests latched at it in round-robin order of partition
number. Its search starts at the partition after the one granted last, and
at partition 0 after a core reset. A request answered with drop leaves the
starting point where it is. Eight requests latched in one cycle at a port
that has granted nothing since a core reset are granted in the order 0
to 7.

A request that has waited ``WAIT_TIMEOUT`` cycles at a port without a grant
is answered with drop and counted. The drop takes precedence over a grant in
the cycle in which the wait ends, so a ``WAIT_TIMEOUT`` of 1 drops every
request.

Every pushed line is answered once by its slice on ``mesh_ack_*``, at any
later time. An answer with ``mesh_ack_accept`` low throttles that slice of
that port: requests for it are answered with drop. The throttle is released
by an answer with ``mesh_ack_accept`` high from the same slice, or
``THROTTLE_TIME`` cycles after the last refusal. A refusal on ``mesh_ack_*``
in cycle r acts on the grants and drops registered from edge r+3 to
edge r + 2 + ``THROTTLE_TIME``, and an acceptance in cycle a ends the
throttle for those from edge a+3.

The mesh-side contract keeps the LLC coherent with the push that goes ahead
after a late demand write. A slice refuses a push for a line that has a
write-back outstanding, and a write-back's completion never overtakes a push
that was committed at or before the edge at which the write-back was accepted
on ``sch_dmd``. At the pins, such a push appears on ``mesh_push_*`` no later
than three cycles after the cycle in which the write-back was accepted. A slice that receives a push for a line that it already holds
drops the push and answers with ``mesh_ack_accept`` high.

Bandwidth caps
--------------

Each channel has a token bucket with a signed count. It is loaded with
``BUCKET_c.burst`` at reset and whenever ``BUCKET_c`` is written. Every
``BUCKET_c.period`` cycles one token is added while the count is below the
burst. A tick that meets a take at a full bucket may add no token. Each
read-ahead takes one token. ``bw_token_ok`` is high while the count is
positive or the period is 0 (no cap). The flag reaches the channel four
cycles after a take, and a channel accepts at most one demand every two
cycles, so the two decisions that follow a take do not see it. The count can
therefore fall to -2, so a burst can exceed ``burst`` by two read-aheads.
The long-run rate is one read-ahead per ``period`` cycles.

APB registers
-------------

APB3, 12-bit byte address, 32-bit data, word aligned. Unused bits read 0.
A write to a read-only register, and any access to an unmapped address,
completes with ``apb_pslverr`` high and has no effect. ``apb_prdata`` is 0
at the end of a write and of every transfer answered with ``apb_pslverr``.
It changes only at the ``pclk`` edge that raises ``apb_pready``, so between
transfers and during wait states it holds the value with which the last
transfer ended. An APB reset sets it to 0.

Every transfer has wait states while it crosses to the core clock and back.
A read or a write has exactly four when the bridge is free at the first
``pclk`` edge of its access phase, whether or not it ends with
``apb_pslverr`` high. That edge raises the request, and the core half
answers within five ``clk`` cycles (5.6 ns), which are two synchronizer
stages, the access, the registered decode and the answer register. The
acknowledge is thus in place by the next ``pclk`` edge, and it then passes
two ``pclk`` synchronizer stages and the ``apb_pready`` register. The count
does not depend on the phase between the clocks.

After the edge that ends a transfer the bridge waits two cycles for the
acknowledge to fall, and it takes a new access phase from the third edge
after that one. After an APB reset it takes one from the sixth edge at which
``presetn`` is high. Each edge of an access phase before the bridge is free
adds one wait state, so a transfer that follows the one before back to back
has five, and one whose setup phase follows the first edge with ``presetn``
high has seven. A transfer during a core reset, that is with ``rst_n`` low
at some time from the start of the ``pclk`` cycle before its setup phase
until it ends, can be answered with ``apb_pslverr`` high up to three wait
states earlier, as soon as the bridge sees the reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x5046_4501
   * - 0x004
     - ``CTRL``
     - RW
     - [0] enable, makes read-aheads (0)
   * - 0x008
     - ``STREAM``
     - RW
     - [2:0] threshold (2), [13:8] distance in lines (4)
   * - 0x00C
     - ``WAIT_TIMEOUT``
     - RW
     - [15:0] cycles a request may wait at a port; 0 means no limit (256)
   * - 0x010
     - ``THROTTLE_TIME``
     - RW
     - [15:0] cycles a slice stays throttled after a refusal (512)
   * - 0x020 + 4c
     - ``BUCKET_c``
     - RW
     - [15:0] period in cycles, 0 for no cap (0); [23:16] burst (8)
   * - 0x040 + 4p
     - ``PORT_STATUS_p``
     - RO
     - [4:0] free flit credits, [11:8] throttled slices
   * - 0x100 + 32c + 4e
     - ``EVENT_c_e``
     - RO
     - Count of event e of channel c (0)
   * - 0x200 + 4p
     - ``TIMEOUT_DROPS_p``
     - RO
     - Requests dropped at port p by the wait time-out (0). A request
       dropped for both reasons counts in ``THROTTLE_DROPS_p`` only.
   * - 0x210 + 4p
     - ``THROTTLE_DROPS_p``
     - RO
     - Requests dropped at port p for a throttled slice (0)
   * - 0x220 + 4p
     - ``REFUSALS_p``
     - RO
     - Answers with ``mesh_ack_accept`` low at port p (0)

Counters are 32 bits and wrap. The events of a channel are:

.. list-table::
   :header-rows: 1

   * - e
     - Event
   * - 0
     - Demand accepted
   * - 1
     - Read-ahead made
   * - 2
     - Tracker entry killed (counted once per entry)
   * - 3
     - Line pushed (commit)
   * - 4
     - Request answered with drop
   * - 5
     - Stray beat dropped

Events reach the counters through a register pipeline, so a counter lags its
event by up to four cycles.

Partition ports
---------------

``pfe_channel`` has the channel's slice of the ``sch_*`` buses, and the
following ports toward the top. Every ``xbar_*``, ``bw_*``, ``cfg_*`` and
``evt_*`` output is driven straight from a register, and every such input
goes straight into one. ``rst_n`` is the top's pipelined core reset,
synchronous, active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     - Clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chain ends (west and east edges)
   * - ``xbar_req_valid``
     - out
     - 1
     - One-cycle request pulse
   * - ``xbar_req_port``, ``xbar_req_slice``
     - out
     - 2, 2
     - Port and slice of the line
   * - ``xbar_grant_valid``
     - in
     - 1
     - One-cycle answer to the outstanding request
   * - ``xbar_grant_drop``
     - in
     - 1
     - With ``xbar_grant_valid``: 1 for drop, 0 for grant
   * - ``xbar_flit_valid``
     - out
     - 1
     - Flit valid
   * - ``xbar_flit_port``, ``xbar_flit_flit``
     - out
     - 2, 1
     - Destination port, flit number
   * - ``xbar_flit_addr``, ``xbar_flit_slice``
     - out
     - 34, 2
     - Line address and slice
   * - ``xbar_flit_data``
     - out
     - 256
     - Half line
   * - ``bw_take``
     - out
     - 1
     - One-cycle pulse for each read-ahead made
   * - ``bw_token_ok``
     - in
     - 1
     - Read-aheads may be made
   * - ``evt_pulse``
     - out
     - 6
     - One-cycle event pulses, by event number
   * - ``cfg_enable``, ``cfg_threshold``, ``cfg_distance``
     - in
     - 1, 3, 6
     - ``CTRL.enable``, ``STREAM.threshold``, ``STREAM.distance``
