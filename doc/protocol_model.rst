Protocol models
===============

The push path is checked by two Murphi models in ``model/``, written from
the Interface specification before the RTL of the tracker, the push
scheduler and the port arbiter. ``pfe_messages.m`` models the messages
between the channel partitions, one port arbiter, the channel schedulers,
the mesh stop and one LLC slice, with each transfer as one atomic step.
``pfe_pipeline.m`` models one partition clock edge by clock edge. Both are
checked by Rumur. ``make model`` (or ``make -C model``) generates the
verifiers under ``build/model/``, runs them with two threads and fails when
a model finds an error, runs past five minutes, or when Rumur or the C
compiler is missing. ``make -C model counterexamples`` turns each rule
switch off in turn and fails unless every run finds its counterexample.

Message model
-------------

The model holds two partitions of two tracker entries each, one port with
two flit credits and one slice. Partition 0 owns two line addresses of its
page and partition 1 one line of its own page, because all lines of a page
belong to one channel. The messages are the read-ahead, the first and last
return beat (standing for the eight beats), the demand read and write-back,
the request, grant and drop, flit 0 and flit 1, the credit pulse and the
slice acknowledge. A message that arrives in a state that does not expect it
fails an assertion.

The slice keeps the LLC state of line 0 of partition 0 (invalid, clean,
dirty, write-back outstanding). A miss sends a demand read, a core write
makes the line dirty, and an eviction of a dirty line sends a write-back on
``sch_dmd`` and holds the line as write-back outstanding until the
write-back completes. Following the section Mesh push ports, the slice
refuses a push for a line with a write-back outstanding, and the completion
is held back while a push that it must follow is still between the
partition and the slice.

.. list-table::
   :header-rows: 1

   * - Check
     - Property
   * - Ownership
     - A grant or drop reaches a partition only for its outstanding
       request, whose entry still holds the requested line (design review
       R2). A partition never has two requests outstanding.
   * - Data
     - No killed line is pushed. The LLC never installs a pushed line older
       than memory, and never holds a copy older than memory.
   * - Order
     - Flits reach the port only under a grant, flit 1 follows flit 0 of the
       same line, and the flits held by the mesh stop and the credits owed
       never exceed the port's credits. Credits are conserved.
   * - Deadlock
     - From every state, every partition's request can still be answered,
       its tracker can still drain and every write-back can still complete.
       The mesh stop may stop returning credits at any point and for good,
       and the wait time-out is then the only answer (design review R7).

Pipeline model
--------------

The model is one partition, cycle by cycle, following the sections Timing
of one line, Return beats, Push tracker and Ordering rules. One rule is one
clock edge, and its parameters are the inputs of the cycle before it: a
return beat, a demand and the entries that it matches, the answer of the
port, and the creation of a read-ahead. The model holds:

* three tracker entries and their two SRAM slots per half line;
* the beat counter, and one assembly register per half with its pending
  write, which waits one cycle when a read of the same SRAM half takes the
  port;
* the flit-0 preload into the flit register one edge after the request, the
  upper-half read at the commit and flit 1 one edge later;
* one request outstanding, an answer no earlier than three edges after the
  request, the next request no earlier than two edges after a grant or one
  edge after a drop;
* a demand at most every second edge, which may match any subset of the
  busy entries, marks them killed one edge later and is seen by the commit
  at that edge;
* read-aheads into the lowest free entry, returns for any waiting entry, one
  line at a time with idle cycles allowed.

Data is followed by slot and by whether it belongs to the line that holds
the slot now. The checks are that no assembly register is written before
its half reaches the SRAM, that a waiting write never loses a second time,
that flit 0 and flit 1 carry their own line's halves and that flit 0 is
still in the flit register at the commit, that no line is pushed after a
demand matched it before its commit, that no entry is freed while its
request or answer is in flight, and that every entry can still be freed and
every request answered. Cover points confirm that both SRAM halves see a
write wait, that kills land at the request edge and at the grant edge, and
that all three entries are busy at once.

Decisions
---------

The specification leaves the following open, and the models fix them as
below. Each must be stated in the Interface specification.

* A write-back accepted at the commit edge (E5) does not kill the push, and
  the completion of that write-back must not overtake the push. The section
  Mesh push ports protects only a push committed before the write-back was
  accepted, so it must read "committed at or before the edge at which the
  write-back was accepted on ``sch_dmd``".
* A killed entry is freed once it has all eight beats and no request of it
  is outstanding. The rule "if its request was sent before the kill" fails
  when the request pulse and the kill land at the same edge (E1, from a
  demand accepted at E0), because a request is not gated by the compare of
  the same cycle.
* The commit at E5 is suppressed by the compare of a demand accepted at E4,
  so the compare result of the cycle before E5 gates ``xbar_flit_valid``
  directly. Only the killed register would miss that demand, although the
  ordering table suppresses the push for it.
* A push for a line that the slice already holds is dropped by the slice
  and answered with accept. A refusal for a write-back outstanding throttles
  the slice like any other refusal.
* A ready line is requested at the first edge at which a request is
  allowed. The model lets the partition pick any ready entry, which
  includes the round-robin order of tracker index.

The pipeline model needs three entries. With two, the only line that can be
requested while another line fills its lower half has already been
requested, so no preload read can meet a lower-half write.

Abstractions and omissions
--------------------------

The first message model, with LLC state for four lines, return beats and
acknowledges as separate messages and lowest-index allocation, passed
60 million states in ten minutes without ending. It was cut down to the
model above. The cut model leaves out the following.

* Memory takes a write-back when ``sch_dmd`` accepts it. A read-ahead made
  before that is killed by it, so a committed line always carries the data
  of memory at its commit and only a later write-back can make it old.
* Only line 0 of partition 0 has LLC state and write-backs. Line 1 sees
  demand reads only, partition 1 sees no demand, and the slice refuses
  partition 1's lines at will to throttle the port.
* The acknowledge acts on the throttle as the slice takes the push, the
  credit release after a killed grant acts when the partition takes the
  grant, and the throttle timer may expire at any time.
* A read-ahead takes any free entry (entries form a scalarset). Round robin
  at the port is replaced by a free choice, and the time-out may fire at
  any time.
* With two credits only one line is in flight at the port, so two lines
  never meet in the mesh stop, and only one slice and one port are
  modelled. The throttle of one slice holding back another slice, and a
  second port with credits, are not checked.

The pipeline model leaves out the stream detector, the read-ahead queue,
the token bucket and the beat data itself. A beat can arrive one cycle
after its read-ahead is made, earlier than any scheduler returns it. Line
addresses are not modelled, so a demand matches an arbitrary subset of
the busy entries, which covers partial-address matches.

Results
-------

Both models pass. The figures are the verifiers' own summary lines from
``make -C model`` with two threads, which took 1 min 41 s in all, including
generation and compilation. Run times vary by a few seconds between runs.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``pfe_messages``
     - 2,156,136
     - 15,148,818
     - 40 s
   * - ``pfe_pipeline``
     - 48,817
     - 634,770
     - 56 s

Each switch below, set to false, replaces one rule of a model with a weaker
reading, and the run then gives the counterexample named. Every trace is
kept in ``tests/cases/`` as a testbench case.

.. list-table::
   :header-rows: 1

   * - Model and switch
     - Failure
     - Trace
   * - ``pfe_messages``, ``ORDER_AT_COMMIT_EDGE``
     - LLC holds data older than memory
     - ``model_writeback_at_commit_edge.txt``
   * - ``pfe_messages``, ``FREE_KILLED_AFTER_ANSWER``
     - answer for an entry that was freed or reused
     - ``model_freed_entry_answer.txt``
   * - ``pfe_messages``, ``WAIT_TIMEOUT_ENABLED``
     - request answered (liveness)
     - ``model_port_without_credits.txt``
   * - ``pfe_pipeline``, ``FREE_KILLED_AFTER_ANSWER``
     - entry freed while its answer is in flight
     - ``model_kill_at_request_edge.txt``
   * - ``pfe_pipeline``, ``COMMIT_SEES_KILL_COMPARE``
     - push after a kill
     - ``model_kill_at_commit_edge.txt``
   * - ``pfe_pipeline``, ``REQUEST_GAP_AFTER_GRANT``
     - flit register overwritten by a preload
     - ``model_request_after_grant.txt``

Three of the counterexamples follow the specification as it is worded now:
the write-back at the commit edge, the kill at the request edge, and the
commit that looks only at the killed register. The rules under Decisions
remove them. The other three confirm rules that the specification already
states: the free of a killed entry only after its answer (design review R2),
the wait time-out (R7) and the gap of two cycles between a grant and the
next request. A half-line write never
waited more than one cycle in any reachable state, so the single-cycle wait
of the section Ordering rules is enough.
