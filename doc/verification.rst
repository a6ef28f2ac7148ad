Verification
============

The top level is verified by one self-checking testbench, ``pfe_tb``
(``tb/pfe_tb.sv``), written from the Interface specification and not from
the RTL. It holds one instance of ``pfe_top`` named ``dut``, drives only its
ports and looks at nothing inside it. Partner models stand at every port, a
transaction-level reference model (``tb/pfe_ref_model.sv``) predicts the
read-aheads and the placement of every line, and a scoreboard compares what
leaves the pins with both. The bench is built by Verilator with
``--binary --timing`` and runs once for each entry of the run table below,
with ``+period_ns=1.111`` added last. A run passes when its last line is
``BENCH PASS``. Every run has a watchdog of 400 us of simulated time.

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` (1.111 ns by default). ``pclk``
runs at 10 ns with its first edge at 3.7 ns, so the two clocks never keep
one phase. ``rst_n`` and ``presetn`` are driven at times unrelated to either
clock. The bench drives its inputs a tenth of a period after the rising
edge and samples the outputs at the edge, so no input races an edge in RTL
or in a netlist without delays.

Partner models
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Behaviour
   * - Demand source, one per channel
     - Drives ``sch_dmd_*`` with valid held until the transfer. It makes
       interleaved ascending or descending streams, runs of five demands
       whose read-aheads never meet a later demand, random mixes of reads,
       writes and addresses that share bits [23:0] with a pending line, or
       scripted lists. A timed demand is placed on a given edge after the
       last beat of a chosen line, and the source keeps the two cycles
       before it free so that ``sch_dmd_ready`` is high there.
   * - Scheduler, one per channel
     - Drives ``sch_ra_ready`` held high, toggled every cycle, random, low,
       or high while fewer than a set number of lines are owed. It returns
       eight beats for every accepted read-ahead, in order of acceptance,
       after a latency, with the read-ahead's tag and without interleaving.
       Idle cycles between beats are inserted where a run asks for them.
       Beat b of line a carries a mixing function of a, b and the number of
       writes to a that the scheduler has accepted on ``sch_dmd``, counted
       when the read-ahead is accepted, so a write accepted before the
       read-ahead is ordered ahead of it. At the rise of ``rst_n`` it drops
       every accepted read-ahead. It can also send beats for free entries.
   * - Mesh stop and slice, one per port
     - Returns one ``mesh_credit`` pulse per flit after a latency, or holds
       them back and releases a set number, and answers every line once on
       ``mesh_ack_*``. Each line address has a slice state. A write demand
       starts a write-back that stays outstanding for 24 cycles, which is
       longer than any push committed before it takes to arrive. The slice
       refuses a push for a line with a write-back outstanding, drops a
       push for a line that it holds and answers accept, and otherwise
       installs the line. A run can refuse chosen lines or hold back an
       answer. The model empties its queues when ``rst_n`` falls.
   * - APB master
     - APB3 on ``pclk``, with transfers in the order in which the runs
       queue them. A transfer that is queued before the one ahead of it
       ends follows that one back to back. Its setup phase is in the cycle
       after the one with ``apb_pready`` high, and ``apb_psel`` stays high.
       A transfer is abandoned when ``presetn`` falls.

The reference model keeps the stream table of every channel as the section
Stream detector states it, with tree pseudo-LRU over the four ways (the
pair bit and the bit of the pair both point away from the way last used).
It gives the slice fold and port of a line and the memory content of every
beat.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port or rule
     - Check
   * - ``sch_dmd_*``
     - After the table walk ``sch_dmd_ready`` is high exactly when no
       demand was accepted in the previous cycle. After a core reset it
       stays low for at least 64 cycles and is high by 80 cycles after
       ``rst_n`` rises.
   * - ``sch_ra_*``
     - Every read-ahead lies in the page of a read demand of its channel.
       The read-aheads of a channel are a subsequence of the predicted ones,
       in order, and no read-ahead is offered earlier than three cycles
       after its demand. Where resources are ample (ready held high, no
       cap, at most 56 entries possibly busy and no write to ``CTRL`` or
       ``STREAM`` within 12 cycles) every predicted read-ahead must be made.
       Address and tag hold while valid is high and ready low, and valid
       never falls before the transfer.
   * - Tracker entries
     - A tag is not offered again before all beats of its last line have
       returned and two cycles have passed, nor before that line's commit.
       After a demand at E0 to E4 of an uncontended line, whose request was
       sent at E1, the tag is not offered again before c+5.
   * - Reset
     - ``sch_dmd_ready``, ``sch_ra_valid`` and ``mesh_push_valid`` are low
       from the seventh edge after ``rst_n`` falls until five edges after it
       rises.
   * - ``mesh_push_*``
     - Flit 1 follows flit 0 in the next cycle with the same address,
       channel and slice. The port and ``mesh_push_slice`` follow the slice
       fold of the address. The channel has returned that line, and both
       flits equal the memory content at the time the read-ahead was
       accepted. No more than 16 flits are unanswered by credits.
   * - Kill
     - No line is pushed in cycle p when a demand of its channel matching
       bits [23:0] was accepted from its allocation up to cycle p-4 (the
       cycle before the commit).
   * - Latency
     - An uncontended line whose last beat is in cycle c gives flit 0 in
       cycle c+8, and is pushed unless a demand killed it by E4.
   * - LLC coherence
     - A push that a slice installs carries the current memory content.
   * - Counters
     - After each run drains, every ``EVENT_c_e`` is compared with the
       bench's own count (demands, read-aheads, pushes and stray beats
       exactly, kills and drops within the bounds that the demands allow),
       the drop counters of the ports sum to the drop events of the
       channels, ``REFUSALS_p`` equals the refusals sent, and
       ``PORT_STATUS_p`` shows 16 free credits and no throttle that has run
       out.
   * - ``apb_prdata``
     - Reads 0 at the end of every write and of every transfer answered
       with ``apb_pslverr``. Sampled at every ``pclk`` edge, it differs from
       the previous sample only where ``apb_pready`` is seen high, and it is
       0 at the first edge at which ``presetn`` is seen high again.
   * - Tracker capacity
     - After the traffic of a run has drained, a channel holds exactly 64
       read-aheads while no line returns, so no entry has leaked.

A line counts as uncontended when, seen from the pins, no other line for its
port completed from six cycles before to one cycle after it, no line that may
still wait for a grant is at its port or in its channel, the credits in
flight leave room, and its slice cannot be throttled. The wait of a
contended line is bounded by the time-out and the number of lines ahead of
it. The bound is the bench's own estimate, and a push that comes after it is
reported as a note.

The ``credits`` run places its kills at a request edge from the pins. It
measures the delay from the first released credit to flit 0, once for a
waiting line and once for the line that follows a grant without a flit.
For each later release it sends the write three cycles before the pushed
line's flit 0 is due. By Timing of one line that is the cycle before the
following request leaves, so the kill and the request meet at one edge.

The stray beats of most runs go to random tags, and over all runs they
leave many tags of a channel untried. Two runs therefore send one beat
on each of the 64 tags of every channel, at most one every second cycle
and never inside a line. The ``core_reset`` run sends them after the walk,
while every entry is free. The ``credits`` run sends them in its first
round, when every entry holds a returned line that waits for a grant or
for its turn at the port. By the section Return beats every one of these
beats is dropped and counted in ``EVENT_c_5``. A beat that a channel
takes instead would also join its next line, whose push data the
scoreboard then rejects.

The ``throttle`` run refuses two neighbouring slices at each port, whose
numbers differ only in bit 0. The first slices are 2, 3, 0 and 1 at ports 0
to 3, so every port sees a refusal from an even and an odd slice. The first
slice is released by its held answer about 80 cycles after its refusal,
long before ``THROTTLE_TIME`` would release it, and its time since the
refusal stops there. A throttle that also marked it at the neighbour's
refusal would keep it throttled for about the first 70 cycles of the
neighbour's throttle, where the status read sees it. A slice released by
the time has already counted past ``THROTTLE_TIME``, and the same fault
would throttle it for one cycle only. With refusals from slice 0 of port 3
taken for slice 1 as well, the run fails at that read, which ends 80 cycles
after the refusal. The check sees such a fault in one direction only at each
port, a refusal from the second slice that also marks the first, and only
while the wrong throttle outlasts the status read. That margin is about 25
to 35 cycles by estimate, is not measured, and a change to the run's timing
can lose it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 38 30 18

   * - Run
     - Drives
     - Checks in addition
     - Covers
   * - ``workload``
     - All channels, four staggered ascending streams each, a demand every
       4 cycles, distance 8, schedulers returning one beat per cycle back to
       back, caps of one token per 2 cycles that never bind, APB reads
       throughout. 1,200 cycles of warm-up, then a 3,000-cycle window.
     - Prints ``FIGURE push_lines_per_kcycle`` (lines leaving the four
       ports per 1,000 cycles, goal 950). Fails if the schedulers returned
       less than 98% of one beat per cycle per channel.
     - throughput, activity for power
   * - ``saturate``
     - Runs of demands whose lines all belong to port 0, ``sch_dmd_valid``
       held high in every channel.
     - Port 0 sends a flit in every cycle, the other ports stay idle, and
       each channel accepts one demand every two cycles.
     - R1, Mesh push ports, Demand tap
   * - ``latency``
     - Isolated lines, then bursts of eight back-to-back lines one channel
       at a time, then six channels into port 0 and two into port 1 with
       back-to-back lines.
     - Latency of every uncontended line. Lines with a back-to-back
       successor must be seen with grant delays of 1 to 8 cycles, so the
       delayed flit-1 read lands on the next line's half-line writes, with
       data compared line by line.
     - R1, R14
   * - ``kill``
     - Fills all 64 entries of every tracker, then returns one line at a
       time with a demand write or read at each edge E0 to E6 after its
       last beat. Then, with ``WAIT_TIMEOUT`` at 8 and the credits of all
       four ports used up, fills every tracker again, writes to the line of
       each of the 64 entries before any beat returns, and returns all
       lines.
     - Exactly 64 read-aheads with none returned. A demand at E0 to E4
       suppresses the push, at E5 or E6 the push goes ahead. At least four
       uncontended lines for every edge and kind. A late write's push is
       refused by its slice. Entries killed before their data make no push,
       no drop and no time-out, and all 64 are free again afterwards.
     - R2, M1, M2, M3, S1, the ordering rules for a demand against a busy
       entry
   * - ``ra_ready``
     - Ready held low, then held high with scripted stream-table cases
       (one stream, two streams in one set, five streams in one set,
       descending, reversing, random steps, aliased tags, interleaved
       writes), then four descending streams in the four ways of one set
       in every channel, then toggled every cycle, then random at 50% and
       20%.
     - The queue holds exactly four read-aheads. Every read-ahead predicted
       with ample resources is made. One read per accepted read-ahead.
     - R4, two demands to one set
   * - ``tokens``
     - Eight caps at once in two settings, among them one token per 64
       cycles with a burst of 1, every demand making a candidate.
     - At most burst + 2 + elapsed/period read-aheads after a load, and
       the long-run count within two of the window divided by the period.
     - R5
   * - ``credits``
     - Workload traffic, then port 0's credits withheld with
       ``WAIT_TIMEOUT`` at 8, then demand writes at E2 to E4 on lines for
       port 1. Then three rounds with ``WAIT_TIMEOUT`` at 2304, each on
       empty trackers, with channel ``c`` on port ``c`` mod 4 and every
       credit held except those released for chosen lines. First all 64
       entries return while the port is blocked, on pages with line
       address bits [23:12] inverted, and each channel then receives one
       beat on every tag. Then tag 63 waits while three lines
       are ready below it, from tag 7, 15, 23, 31, 39, 47, 55 or 61
       depending on the channel, with every line on ports 1 to 3 and no
       credit for port 0. Last, four channels at a time return a
       full tracker and release it one line at a time, while a demand
       write kills every second line at the edge of its request and the
       streams take every entry that comes free, once for the even tags
       and once for the odd ones. Last, a request waits at a port whose
       credits are held, once with ``WAIT_TIMEOUT`` 0 and 5 written after
       about 240 cycles, and once with 1000 and 0 written after 240.
     - Ports 1 to 3 keep at least 90% of their rate, port 0 pushes
       nothing, ``TIMEOUT_DROPS_0`` equals the port-0 lines that no demand
       could kill, and all credits are free after the kills. In the
       rounds, the beats sent to the full tracker are counted as stray,
       read-aheads into an empty tracker take tags 0, 1, 2 and so on, no
       request is dropped, each channel pushes its waiting line and
       then its ready lines in round-robin order of tracker index, a line
       killed at its request edge is not pushed, and the two credits of its
       grant carry the next line. The request under the written 5 is
       dropped before the returned credits can grant it, counted once in
       ``TIMEOUT_DROPS_p`` and ``EVENT_c_4`` and never pushed. The request
       under the written 0 is never dropped and is pushed once credits
       return.
     - R7, the ordering rules for a kill between request and grant and a
       request without credits, the round robin of a channel's ready
       lines, a beat for an entry that is not waiting for data
   * - ``throttle``
     - At every port a refusal from one slice, released by an accepting
       answer held back for the purpose, then a refusal from its neighbour,
       released by ``THROTTLE_TIME`` (150). Then two refusals
       with ``THROTTLE_TIME`` written 58 cycles later, from 3000 to 20 and
       from 100 to 2000, each followed by a line for the slice about 200
       cycles after the refusal.
     - No push to the slice from eight cycles after the refusal until the
       release, ``PORT_STATUS_p`` shows it throttled and the other slices
       of the port open, and pushes resume within 250 cycles of the
       release. After the write of 20 the slice
       shows open and the line is pushed. After the write of 2000 the line
       is dropped and counted in ``THROTTLE_DROPS_p`` and ``EVENT_c_4``,
       and the slice shows throttled.
     - R15, a request for a throttled slice
   * - ``core_reset``
     - ``rst_n`` alone at 36 ns in mid-traffic with credits owed and beats
       arriving during the reset, an APB read during it and a write at
       once after it, stray beats during and after the walk and one beat
       on every tag of every channel once it has ended, then three resets
       from random traffic. Then lines of channels 1 to 4 on ports
       0 to 3, so that a turn kept through a reset would not start at
       channel 0, a core reset, and at each port in turn one held line
       from every channel, all eight released in the same cycle. Last, a
       core reset of 400 ns with no traffic, longer than the 256 cycles of
       the reset value of ``WAIT_TIMEOUT``.
     - APB answers an error during the reset, registers take their reset
       values, 16 free credits, stray beats counted only after the reset
       and every beat on the empty tracker counted, and the trained
       streams are predicted exactly after the walk, so the table is
       clean. The eight lines of each port are pushed from
       channels 0 to 7 in that order. After the reset of 400 ns every
       ``TIMEOUT_DROPS_p`` and ``THROTTLE_DROPS_p`` reads 0 and every
       ``PORT_STATUS_p`` 16, so no request was left at a port.
     - R3, APB access against a core reset, the round robin after reset,
       a beat for a free entry
   * - ``apb_reset``
     - Power-on at the minimum lengths, ``presetn`` alone at 40 ns at each
       cycle of a write and a read with traffic running, ``rst_n`` at 36 ns
       at each ``pclk`` cycle from two before a transfer to ten after its
       start, both resets together from random traffic.
     - A transfer that starts in the core reset answers an error. A
       register written against a core reset reads its reset value
       afterwards. The access at once after each reset is executed exactly
       when it was answered without an error.
     - R6
   * - ``registers``
     - Every register and unmapped addresses, configuration writes during
       traffic, random traffic with time-outs, refusals and stray beats,
       and credits held at one port. Two chains of back-to-back transfers,
       one over the configuration registers before the traffic and one
       over the counters after it. Each chain reads registers of different
       values in turn, reads a register at once after its write, and reads
       after every error answer.
     - Reset values, read and write of all ones, all zeros and two
       complementary patterns with unused bits 0, errors for
       read-only writes and unmapped accesses without effect, predictions
       around configuration writes, all counters, free credits in
       ``PORT_STATUS``. In a chain every transfer after the first follows
       the one before back to back, and every answer carries the data and
       ``apb_pslverr`` that the register mirror or the bench's counts give.
     - configuration write during traffic, back-to-back APB transfers
   * - ``random`` with ``+seed=7``
     - Five epochs of random modes, configuration, caps, held credits,
       refusals, kills after the grant and stray beats.
     - All checks.
     - all rules together

The numbers that the checks use come from the Interface specification:
latency bound c+8, 16 credits, four queue entries, 64 tracker entries, a
64-set walk with ready by 80 cycles, the seventh-edge reset rule, and the
reset minimums of 36 ns and 40 ns.

Register block equivalence
--------------------------

The channel banks and port banks of ``pfe_regs`` are checked against
``pfe_regs`` of commit 40d32bd, which read the counters, the bucket rates
and its copies of the port figures through one multiplexer. Yosys proves
that ``read_data``, ``read_error``, the ``cfg_*`` outputs, ``wait_timeout``,
``throttle_time``, ``bucket_period``, ``bucket_burst`` and ``bucket_load``
of the two are equal in every cycle, given the same inputs (``make
regs-equiv``). Each clock gate is modelled by its latch and AND gate, and
every register is moved to a global clock with two steps per cycle, so a
register behind a closed gate holds its value. ``rst_n`` is held low for two
cycles, after which every input but ``scan_en``, held at 0, is free in every
cycle. The bounded proof covers ten cycles, which take 418 s, because twelve
took 612 s. Since the counters start from 0, it only reaches counts of up to
6. An induction step removes that limit. From any state in which the two
hold the same settings, bucket rates, event pipelines and counts, one cycle
with any inputs keeps them equal and gives equal outputs, and one cycle of
reset from any state makes them equal. The outputs are therefore equal in
every cycle after a reset, for counts of any value including the wrap at
2^32.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Check
     - Result
     - Time
   * - Bounded, ten cycles after a reset
     - no difference
     - 418 s
   * - Induction step and reset
     - holds
     - 163 s
   * - Reference with the burst read in bits [31:24]
     - ``read_data`` differs after edge 9
     - 32 s
   * - Reference that counts each event a cycle early
     - ``read_data`` differs after edge 10
     - 58 s

The check does not cover scan mode, the behaviour of registers without a
reset before their first load (they start from any 0 or 1 value, not from
X), the ICG cell beyond its latch model, timing, or the connections of
``pfe_regs`` inside ``pfe_top``.

Limits
------

The bench reads contention only at the pins, so the exact latency and the
exact outcome of a kill are checked only for lines it can show to be
uncontended. It checks the tree form of pseudo-LRU, which the Interface
specification names without defining. The round robin of a port is checked
only where all eight requests are latched in one cycle after a core reset,
because elsewhere the pins do not show which requests a port held together.
The round robin of a channel's ready lines is checked only where the port
has held them long enough for the bench to know the waiting line and every
ready one. The APB master counts the wait states of every transfer that it
completes and fails on a count outside the rule of the Interface
specification, section APB registers. It takes the edge from which the bridge
is free from the end of the transfer before and from the edges with
``presetn`` high. For an error answer against a core reset any count from
the rule's down to three fewer passes, because the pins do not show the edge
at which the bridge sees the reset.

The APB bridge's wait for the core's acknowledge to fall after a transfer
cannot be seen at the pins and is not checked. With ``clk`` at 1.111 ns the
acknowledge falls within three ``clk`` cycles (3.3 ns) after the request
falls, which is before the first ``pclk`` edge after ``apb_pready`` rises.
Even a back-to-back transfer raises its request no earlier than the fourth
edge. A bridge that ends its drain state without the wait answers every
transfer as the real one does, and the mutant of this kind survives the
mutation check. With that mutant in place the ``registers`` run fails with
``clk`` at 13 ns and passes at 12 ns. Both periods are slower than ``pclk``
and outside the clocks that the Interface specification defines.

The requested state of a tracker entry gates the entry's release by the
answer to its request, and this gate cannot be seen at the pins. A channel
has one outstanding request, and the answer comes only while it is
outstanding. The entry of that request is in the requested state from the
request to the answer, since nothing else moves an entry out of it, so the
gate is true whenever an answer names the entry. A tracker with the gate of
one entry held true (entry 33 in the mutation check) behaves as the real
one under every input sequence after a reset. The mutation check proves
that mutant equivalent when its proof ends within its time limit, and
otherwise reports it as a survivor.

The flit register takes the port and slice of a line at E2, with
``xbar_flit_valid`` low. A partition that takes the slice at E3 instead
still sends the right slice with every flit. Flit 1 of the line before has
left the register by E2, because the next request is sent no earlier than
two cycles after a grant reaches the partition, and flit 0 of the new line
comes no earlier than E5. The two differ only in the cycle after E2, in
which ``xbar_flit_valid`` is low and the crossbar masks the fields, so
``mesh_push_slice`` never shows it. The mutant of this kind, with the
condition of the slice load inverted, survives the mutation check. The
Interface specification defines no value for ``xbar_flit_slice`` while
``xbar_flit_valid`` is low, and the bench has no access to partition ports.

A core reset clears the request slots of every port. Slots left set
through a reset are answered in the first cycles after it, while no
partition has a request outstanding, so each partition ignores the answer.
After a reset shorter than the 256 cycles of the reset value of
``WAIT_TIMEOUT`` they are granted, one every two cycles, and the pins show
this only as credits taken from ``PORT_STATUS_p`` for about 20 cycles,
which the bench does not read that soon. This is reasoned from the RTL and
was not run. The ``core_reset`` run ends with a core reset of 400 ns, after
which a slot left set would have waited out ``WAIT_TIMEOUT`` and be
answered with drop and counted in ``TIMEOUT_DROPS_p``, which the run reads
as 0.

The configuration writes under a waiting request or a running throttle are
read back over APB, which samples a register no sooner than about 30 ``clk``
cycles after the transfer before it ends. So the ``PORT_STATUS_p`` and
counter reads show only that a write acted within about 40 cycles, and the
eight-cycle rule is checked tightly only where the returned credits would
grant the waiting request. Each of these checks uses one seed, one port and
one slice.

The partition ports are seen only through the crossbar, which passes
``xbar_flit_*`` only in cycles with ``xbar_flit_valid`` high. The bench does
not check scan, which the scan shift simulation covers, and it does not
simulate netlists by itself. The sign-off command's bench check of the
bench that ends ``core_reset`` with the reset of 400 ns counts 74 s for the
twelve runs on RTL together, over the 40 s that it advises, and about
32,000 cycles at most in one run.

The flat timing script judged setup at SS alone up to run T25, on the
view that the slow corner bounds it. On T25 that view was wrong in
``shift``: the script read -1.002 ns at FF and passed the session, while
sign-off failed setup at FF in ``shift`` by 0.341 ns on the scan enable's
tree. The script now judges setup at every corner; its FF ``shift``
session on T25's netlists and extraction, run again with the change,
fails on that figure (exit status 1). Flat timing of runs before T26 is
no evidence for setup at FF.
