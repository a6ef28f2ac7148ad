const
  PARTITIONS: 2;
  ENTRIES: 2;
  LINES: 2;
  CREDITS: 2;

  -- rule switches, each false in one counterexample run
  WAIT_TIMEOUT_ENABLED: true;
  FREE_KILLED_AFTER_ANSWER: true;
  ORDER_AT_COMMIT_EDGE: true;

type
  partition_t: 0..PARTITIONS-1;
  entry_t: scalarset(ENTRIES);
  line_t: 0..LINES-1;
  credit_t: 0..CREDITS;
  flit_t: 0..1;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_FILL, ENTRY_READY, ENTRY_REQUESTED };

  entry_rec: record
    state: entry_state_t;
    line: line_t;
    killed: boolean;
  end;

  -- old: data older than memory
  -- guarded: a write-back accepted later waits for this push
  push_rec: record
    valid: boolean;
    partition: partition_t;
    line: line_t;
    old: boolean;
    guarded: boolean;
  end;

  partition_rec: record
    entry: array[entry_t] of entry_rec;
    outstanding: boolean;
    request_entry: entry_t;
    flit_number: flit_t;
    flit: push_rec;
  end;

  demand_msg: record
    valid: boolean;
    line: line_t;
    write: boolean;
  end;

  request_msg: record
    valid: boolean;
    line: line_t;
  end;

  answer_msg: record
    valid: boolean;
    drop: boolean;
    line: line_t;
  end;

  port_rec: record
    credits: credit_t;
    reserved: credit_t;
    granted: boolean;
    grant_partition: partition_t;
    throttled: boolean;
    credits_withheld: boolean;
  end;

  mesh_rec: record
    count: 0..1;
    owed: credit_t;
    line: push_rec;
  end;

  slice_state_t: enum { SLICE_INVALID, SLICE_CLEAN, SLICE_DIRTY, SLICE_WRITEBACK };

  slice_line_rec: record
    state: slice_state_t;
    writeback_accepted: boolean;
  end;

var
  partition: array[partition_t] of partition_rec;
  demand: array[partition_t] of demand_msg;
  request: array[partition_t] of request_msg;
  answer: array[partition_t] of answer_msg;
  port: port_rec;
  mesh: mesh_rec;
  push: push_rec;
  llc: slice_line_rec;

-- partition 0 owns lines 0 and 1, partition 1 owns line 0 of its own page
-- and sees no demand, and the slice keeps LLC state for line 0 of partition 0
function owns(p: partition_t; l: line_t): boolean;
begin
  return p = 0 | l = 0;
end;

function tracked(p: partition_t; l: line_t): boolean;
begin
  return p = 0 & l = 0;
end;

procedure free_entry(p: partition_t; e: entry_t);
begin
  partition[p].entry[e].state := ENTRY_FREE;
  undefine partition[p].entry[e].line;
  undefine partition[p].entry[e].killed;
end;

procedure clear_push(var copy: push_rec);
begin
  undefine copy;
  copy.valid := false;
end;

function holds(copy: push_rec; p: partition_t; l: line_t): boolean;
begin
  return copy.valid & copy.partition = p & copy.line = l;
end;

-- memory takes the write-back at acceptance, so every committed copy turns old
procedure write_memory();
begin
  if holds(partition[0].flit, 0, 0) then
    partition[0].flit.old := true;
    partition[0].flit.guarded := true;
  end;
  if holds(mesh.line, 0, 0) then
    mesh.line.old := true;
    mesh.line.guarded := true;
  end;
  if holds(push, 0, 0) then
    push.old := true;
    push.guarded := true;
  end;
end;

function push_guarded(): boolean;
begin
  return (holds(partition[0].flit, 0, 0) & partition[0].flit.guarded)
       | (holds(mesh.line, 0, 0) & mesh.line.guarded)
       | (holds(push, 0, 0) & push.guarded);
end;

procedure kill_matches(p: partition_t; l: line_t);
begin
  for e: entry_t do
    alias entry: partition[p].entry[e] do
      if entry.state != ENTRY_FREE & entry.line = l then
        entry.killed := true;
        if !FREE_KILLED_AFTER_ANSWER & entry.state = ENTRY_REQUESTED then
          free_entry(p, e);
        end;
      end;
    end;
  end;
end;

procedure accept_writeback();
begin
  assert llc.state = SLICE_WRITEBACK & !llc.writeback_accepted
    "write-back that the slice did not send";
  llc.writeback_accepted := true;
  write_memory();
end;

-- a committed entry holds fresh data, because any write-back accepted after
-- its allocation killed it
procedure commit(p: partition_t; e: entry_t);
begin
  alias entry: partition[p].entry[e] do
    assert !entry.killed "push of a killed line";
    assert !partition[p].flit.valid "flit register busy at commit";
    partition[p].flit_number := 0;
    partition[p].flit.valid := true;
    partition[p].flit.partition := p;
    partition[p].flit.line := entry.line;
    partition[p].flit.old := false;
    partition[p].flit.guarded := false;
  end;
  free_entry(p, e);
end;

-- no flit 0 four cycles after the grant, so the port frees its two credits
procedure release_credits(p: partition_t);
begin
  assert port.granted & port.grant_partition = p & port.reserved = 2 & mesh.count = 0
    "credit release without a grant";
  port.reserved := 0;
  port.credits := port.credits + 2;
  port.granted := false;
  undefine port.grant_partition;
end;

-- flits held by the mesh stop, a whole line waits for the slice
function buffered(): 0..4;
begin
  return mesh.count + (push.valid ? 2 : 0);
end;

procedure end_request(p: partition_t);
begin
  partition[p].outstanding := false;
  undefine partition[p].request_entry;
  undefine answer[p];
  answer[p].valid := false;
end;

startstate
begin
  for p: partition_t do
    for e: entry_t do
      free_entry(p, e);
    end;
    partition[p].outstanding := false;
    undefine partition[p].request_entry;
    undefine partition[p].flit_number;
    clear_push(partition[p].flit);
    undefine demand[p];
    demand[p].valid := false;
    undefine request[p];
    request[p].valid := false;
    undefine answer[p];
    answer[p].valid := false;
  end;
  llc.state := SLICE_INVALID;
  llc.writeback_accepted := false;
  port.credits := CREDITS;
  port.reserved := 0;
  port.granted := false;
  undefine port.grant_partition;
  port.throttled := false;
  port.credits_withheld := false;
  mesh.count := 0;
  mesh.owed := 0;
  clear_push(mesh.line);
  clear_push(push);
end;

-- partition and its scheduler
-- any free entry, because entries are symmetric in the model
ruleset p: partition_t; l: line_t; e: entry_t do
  rule "read-ahead made"
    owns(p, l) & partition[p].entry[e].state = ENTRY_FREE
  ==>
  begin
    partition[p].entry[e].state := ENTRY_WAIT;
    partition[p].entry[e].line := l;
    partition[p].entry[e].killed := false;
  end;
end;

ruleset p: partition_t; l: line_t do
  -- a demand read of a line that the LLC does not track
  rule "demand read"
    p = 0 & !tracked(p, l) & !demand[p].valid
  ==>
  begin
    demand[p].valid := true;
    demand[p].line := l;
    demand[p].write := false;
  end;
end;

-- beats of two lines never interleave, so the filling entry is the one returning
function returning(p: partition_t): boolean;
begin
  return exists e: entry_t do partition[p].entry[e].state = ENTRY_FILL end;
end;

ruleset p: partition_t; e: entry_t do
  rule "first beat"
    partition[p].entry[e].state = ENTRY_WAIT & !returning(p)
  ==>
  begin
    partition[p].entry[e].state := ENTRY_FILL;
  end;

  rule "last beat"
    partition[p].entry[e].state = ENTRY_FILL
  ==>
  begin
    if partition[p].entry[e].killed then
      free_entry(p, e);
    else
      partition[p].entry[e].state := ENTRY_READY;
    end;
  end;

  rule "request sent"
    partition[p].entry[e].state = ENTRY_READY & !partition[p].outstanding
  ==>
  begin
    assert !request[p].valid "second request outstanding";
    partition[p].entry[e].state := ENTRY_REQUESTED;
    partition[p].outstanding := true;
    partition[p].request_entry := e;
    request[p].valid := true;
    request[p].line := partition[p].entry[e].line;
  end;
end;

ruleset p: partition_t do
  rule "demand accepted"
    demand[p].valid
  ==>
  begin
    kill_matches(p, demand[p].line);
    if demand[p].write then
      accept_writeback();
    end;
    undefine demand[p];
    demand[p].valid := false;
  end;

  rule "answer"
    answer[p].valid
  ==>
  var e: entry_t;
  begin
    assert partition[p].outstanding "answer without a request";
    e := partition[p].request_entry;
    alias entry: partition[p].entry[e] do
      assert entry.state = ENTRY_REQUESTED & entry.line = answer[p].line
        "answer for an entry that was freed or reused";
      if answer[p].drop then
        free_entry(p, e);
      elsif entry.killed then
        free_entry(p, e);
        release_credits(p);
      else
        commit(p, e);
      end;
    end;
    end_request(p);
  end;

  -- the grant and a write-back of the same line land at the commit edge
  rule "commit and write-back at one edge"
    answer[p].valid & !answer[p].drop
    & demand[p].valid & demand[p].write & demand[p].line = answer[p].line
    & partition[p].entry[partition[p].request_entry].state = ENTRY_REQUESTED
    & !partition[p].entry[partition[p].request_entry].killed
  ==>
  var l: line_t;
  begin
    l := demand[p].line;
    commit(p, partition[p].request_entry);
    kill_matches(p, l);
    accept_writeback();
    if !ORDER_AT_COMMIT_EDGE then
      partition[p].flit.guarded := false;
    end;
    end_request(p);
    undefine demand[p];
    demand[p].valid := false;
  end;

  rule "flit sent"
    partition[p].flit.valid
  ==>
  begin
    assert port.granted & port.grant_partition = p & port.reserved > 0
      "flit without a grant";
    assert mesh.count = partition[p].flit_number "flit out of order";
    if partition[p].flit_number = 0 then
      mesh.line := partition[p].flit;
      mesh.count := 1;
      partition[p].flit_number := 1;
    else
      assert holds(mesh.line, p, partition[p].flit.line) "flit 1 of another line";
      push := mesh.line;
      clear_push(mesh.line);
      mesh.count := 0;
      undefine partition[p].flit_number;
      clear_push(partition[p].flit);
      port.granted := false;
      undefine port.grant_partition;
    end;
    port.reserved := port.reserved - 1;
    assert buffered() + mesh.owed <= CREDITS "more flits in flight than credits";
  end;
end;

-- port arbiter
ruleset p: partition_t do
  rule "grant"
    request[p].valid & port.credits >= 2 & !port.throttled & !port.granted
  ==>
  begin
    assert !answer[p].valid "answer slot busy";
    answer[p].valid := true;
    answer[p].drop := false;
    answer[p].line := request[p].line;
    undefine request[p];
    request[p].valid := false;
    port.credits := port.credits - 2;
    port.reserved := port.reserved + 2;
    port.granted := true;
    port.grant_partition := p;
  end;

  rule "drop"
    request[p].valid & (port.throttled | WAIT_TIMEOUT_ENABLED)
  ==>
  begin
    assert !answer[p].valid "answer slot busy";
    answer[p].valid := true;
    answer[p].drop := true;
    answer[p].line := request[p].line;
    undefine request[p];
    request[p].valid := false;
  end;

end;

-- mesh stop
rule "credit returned"
  mesh.owed > 0 & !port.credits_withheld
==>
begin
  assert port.credits < CREDITS "credit beyond the port's count";
  mesh.owed := mesh.owed - 1;
  port.credits := port.credits + 1;
end;

rule "mesh stops returning credits"
  !port.credits_withheld
==>
begin
  port.credits_withheld := true;
end;

rule "throttle timer"
  port.throttled
==>
begin
  port.throttled := false;
end;

-- slice
-- the acknowledge is taken by the port as the slice takes the push
ruleset accept: boolean do
  rule "slice takes a push"
    push.valid & (tracked(push.partition, push.line) -> accept)
  ==>
  begin
    port.throttled := !accept;
    if tracked(push.partition, push.line) then
      if llc.state = SLICE_WRITEBACK then
        port.throttled := true;
      elsif llc.state = SLICE_INVALID then
        assert !push.old "LLC holds data older than memory";
        llc.state := SLICE_CLEAN;
      end;
    end;
    clear_push(push);
    mesh.owed := mesh.owed + 2;
  end;
end;

rule "slice miss"
  llc.state = SLICE_INVALID & !demand[0].valid
==>
begin
  demand[0].valid := true;
  demand[0].line := 0;
  demand[0].write := false;
  llc.state := SLICE_CLEAN;
end;

rule "core writes the line"
  llc.state = SLICE_CLEAN
==>
begin
  llc.state := SLICE_DIRTY;
end;

rule "slice evicts a clean line"
  llc.state = SLICE_CLEAN
==>
begin
  llc.state := SLICE_INVALID;
end;

rule "slice evicts a dirty line"
  llc.state = SLICE_DIRTY & !demand[0].valid
==>
begin
  demand[0].valid := true;
  demand[0].line := 0;
  demand[0].write := true;
  llc.state := SLICE_WRITEBACK;
end;

-- the completion never overtakes a push that it must follow
rule "write-back completes"
  llc.state = SLICE_WRITEBACK & llc.writeback_accepted & !push_guarded()
==>
begin
  llc.state := SLICE_INVALID;
  llc.writeback_accepted := false;
end;

-- checks
invariant "credits conserved"
  port.credits + port.reserved + buffered() + mesh.owed = CREDITS;

ruleset p: partition_t do
  liveness "request answered" !partition[p].outstanding
end;

ruleset p: partition_t do
  liveness "tracker drains"
    forall e: entry_t do partition[p].entry[e].state = ENTRY_FREE end
end;

liveness "write-back completes" llc.state != SLICE_WRITEBACK
