const
  ENTRIES: 3;
  BEATS: 8;
  HALF_BEATS: 4;
  GRANT_LATENCY: 3;

  -- rule switches, each false in one counterexample run
  COMMIT_SEES_KILL_COMPARE: true;
  FREE_KILLED_AFTER_ANSWER: true;
  REQUEST_GAP_AFTER_GRANT: true;

type
  entry_t: 0..ENTRIES-1;
  entry_choice_t: 0..ENTRIES;
  mask_t: 0..7;
  beat_t: 0..BEATS-1;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_FULL, ENTRY_REQUESTED };
  answer_t: enum { ANSWER_NONE, ANSWER_GRANT, ANSWER_DROP };
  flit_state_t: enum { FLIT_EMPTY, FLIT_PRELOAD, FLIT_ZERO, FLIT_ONE };

  -- doomed: a demand matched the entry before its commit
  entry_rec: record
    state: entry_state_t;
    killed: boolean;
    doomed: boolean;
    requested_before_kill: boolean;
  end;

  -- current: the half belongs to the line that holds the slot now
  half_rec: record
    valid: boolean;
    slot: entry_t;
    current: boolean;
  end;

  assembly_rec: record
    data: half_rec;
    write_pending: boolean;
    write_lost: boolean;
  end;

  flit_rec: record
    state: flit_state_t;
    slot: entry_t;
  end;

var
  entry: array[entry_t] of entry_rec;
  sram_lower: array[entry_t] of boolean;
  sram_upper: array[entry_t] of boolean;
  lower: assembly_rec;
  upper: assembly_rec;
  returning: boolean;
  return_entry: entry_t;
  beat_count: beat_t;
  outstanding: boolean;
  request_entry: entry_t;
  request_age: 0..GRANT_LATENCY-1;
  answer: answer_t;
  answer_entry: entry_t;
  request_hold: boolean;
  demand_pending: boolean;
  lower_read: half_rec;
  upper_read: half_rec;
  flit: flit_rec;

function bit(mask: mask_t; e: entry_t): boolean;
var scaled: mask_t;
begin
  scaled := mask;
  for i: entry_t do
    if i < e then
      scaled := scaled / 2;
    end;
  end;
  return scaled % 2 = 1;
end;

function busy(e: entry_t): boolean;
begin
  return entry[e].state != ENTRY_FREE;
end;

-- a request is sent as soon as one is allowed, never sooner than two edges after a grant
function request_allowed(): boolean;
begin
  return !outstanding & (!request_hold | !REQUEST_GAP_AFTER_GRANT)
         & exists e: entry_t do entry[e].state = ENTRY_FULL & !entry[e].killed end;
end;

procedure clear_half(var half: half_rec);
begin
  undefine half;
  half.valid := false;
end;

procedure mark_stale(var half: half_rec; e: entry_t);
begin
  if half.valid then
    if half.slot = e then
      half.current := false;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  assert !(outstanding & request_entry = e) "entry freed while its answer is in flight";
  assert !(answer != ANSWER_NONE & answer_entry = e) "entry freed before its answer is taken";
  entry[e].state := ENTRY_FREE;
  undefine entry[e].killed;
  undefine entry[e].doomed;
  undefine entry[e].requested_before_kill;
end;

-- a new line in the slot makes every copy of the old line stale
procedure allocate(e: entry_t);
begin
  entry[e].state := ENTRY_WAIT;
  entry[e].killed := false;
  entry[e].doomed := false;
  entry[e].requested_before_kill := false;
  sram_lower[e] := false;
  sram_upper[e] := false;
  mark_stale(lower.data, e);
  mark_stale(upper.data, e);
  mark_stale(lower_read, e);
  mark_stale(upper_read, e);
end;

startstate
begin
  outstanding := false;
  answer := ANSWER_NONE;
  for e: entry_t do
    free_entry(e);
    sram_lower[e] := false;
    sram_upper[e] := false;
  end;
  clear_half(lower.data);
  lower.write_pending := false;
  lower.write_lost := false;
  clear_half(upper.data);
  upper.write_pending := false;
  upper.write_lost := false;
  returning := false;
  undefine return_entry;
  undefine beat_count;
  undefine request_entry;
  undefine request_age;
  undefine answer_entry;
  request_hold := false;
  demand_pending := false;
  clear_half(lower_read);
  clear_half(upper_read);
  flit.state := FLIT_EMPTY;
  undefine flit.slot;
end;

-- one rule is one clock edge, the parameters are the inputs of the cycle before it
ruleset beat: boolean; start: entry_t; demand: boolean; mask: mask_t;
        reply: answer_t; create: boolean; pick: entry_choice_t do
  rule "clock edge"
    (beat & !returning -> entry[start].state = ENTRY_WAIT)
    & (!(beat & !returning) -> start = 0)
    & (demand -> !demand_pending)
    & (demand_pending -> forall e: entry_t do bit(mask, e) -> busy(e) end)
    & (!demand_pending -> mask = 0)
    & (reply != ANSWER_NONE -> outstanding & answer = ANSWER_NONE
                               & request_age = GRANT_LATENCY - 1)
    & (create -> exists e: entry_t do entry[e].state = ENTRY_FREE end)
    & (pick < ENTRIES -> entry[pick].state = ENTRY_FULL & !entry[pick].killed)
    & ((pick < ENTRIES) = request_allowed())
  ==>
  var
    request_now: boolean;
    commit_now: boolean;
    commit_slot: entry_t;
    lower_read_now: boolean;
    upper_read_now: boolean;
    lower_data: half_rec;
    upper_data: half_rec;
    was_state: array[entry_t] of entry_state_t;
    was_killed: array[entry_t] of boolean;
    hit: array[entry_t] of boolean;
    free_slot: entry_choice_t;
    last_beat: boolean;
  begin
    request_now := pick < ENTRIES;

    -- kill compare of the demand accepted at the previous edge
    for e: entry_t do
      hit[e] := demand_pending & bit(mask, e);
      was_state[e] := entry[e].state;
      was_killed[e] := busy(e) & entry[e].killed;
    end;

    -- commit of a grant taken at the previous edge
    commit_now := false;
    undefine commit_slot;
    if answer = ANSWER_GRANT then
      commit_slot := answer_entry;
      commit_now := !entry[commit_slot].killed
                    & !(COMMIT_SEES_KILL_COMPARE & hit[commit_slot]);
    end;

    -- sram ports: reads win over assembly writes
    lower_read_now := request_now;
    upper_read_now := commit_now;
    clear_half(lower_data);
    clear_half(upper_data);
    if lower_read_now then
      lower_data.valid := true;
      lower_data.slot := pick;
      lower_data.current := sram_lower[pick];
    end;
    if upper_read_now then
      upper_data.valid := true;
      upper_data.slot := commit_slot;
      upper_data.current := sram_upper[commit_slot];
    end;
    if lower.write_pending then
      if lower_read_now then
        assert !lower.write_lost "lower half write lost twice";
        lower.write_lost := true;
      else
        sram_lower[lower.data.slot] := lower.data.current;
        lower.write_pending := false;
        lower.write_lost := false;
      end;
    end;
    if upper.write_pending then
      if upper_read_now then
        assert !upper.write_lost "upper half write lost twice";
        upper.write_lost := true;
      else
        sram_upper[upper.data.slot] := upper.data.current;
        upper.write_pending := false;
        upper.write_lost := false;
      end;
    end;

    -- flit register
    switch flit.state
    case FLIT_ZERO:
      assert upper_read.valid "flit 1 without its read";
      assert upper_read.slot = flit.slot & upper_read.current "flit 1 carries another line";
      flit.state := FLIT_ONE;
      clear_half(upper_read);
    case FLIT_ONE:
      flit.state := FLIT_EMPTY;
      undefine flit.slot;
    end;
    if lower_read.valid then
      assert flit.state = FLIT_EMPTY | flit.state = FLIT_PRELOAD
        "flit register overwritten by a preload";
      assert lower_read.current "flit 0 carries another line";
      flit.state := FLIT_PRELOAD;
      flit.slot := lower_read.slot;
      clear_half(lower_read);
    end;
    if commit_now then
      assert !entry[commit_slot].doomed & !hit[commit_slot] "push after a kill";
      assert flit.state = FLIT_PRELOAD & flit.slot = commit_slot "flit 0 not preloaded";
      flit.state := FLIT_ZERO;
    end;
    lower_read := lower_data;
    if upper_read_now then
      upper_read := upper_data;
    end;

    -- answer taken at the previous edge
    if answer = ANSWER_GRANT | answer = ANSWER_DROP then
      answer := ANSWER_NONE;
      free_entry(answer_entry);
      undefine answer_entry;
    end;

    -- answer registered at the partition input
    request_hold := false;
    if reply != ANSWER_NONE then
      assert entry[request_entry].state = ENTRY_REQUESTED "answer for a freed entry";
      answer := reply;
      answer_entry := request_entry;
      outstanding := false;
      undefine request_entry;
      undefine request_age;
      request_hold := reply = ANSWER_GRANT;
    elsif outstanding & request_age < GRANT_LATENCY - 1 then
      request_age := request_age + 1;
    end;

    -- request pulse
    if request_now then
      assert !outstanding "second request outstanding";
      entry[pick].state := ENTRY_REQUESTED;
      outstanding := true;
      request_entry := pick;
      request_age := 0;
    end;

    -- kill marks and the free of killed entries
    for e: entry_t do
      if hit[e] & entry[e].state != ENTRY_FREE then
        if !entry[e].killed then
          entry[e].requested_before_kill := was_state[e] = ENTRY_REQUESTED;
        end;
        entry[e].killed := true;
        entry[e].doomed := true;
      end;
    end;
    for e: entry_t do
      if entry[e].state != ENTRY_FREE & was_killed[e]
         & (was_state[e] = ENTRY_FULL | was_state[e] = ENTRY_REQUESTED)
         & !(answer != ANSWER_NONE & answer_entry = e) then
        if FREE_KILLED_AFTER_ANSWER then
          if !(outstanding & request_entry = e) then
            free_entry(e);
          end;
        elsif !entry[e].requested_before_kill then
          free_entry(e);
        end;
      end;
    end;

    -- return beat into its half's assembly register
    last_beat := false;
    if beat then
      if !returning then
        returning := true;
        return_entry := start;
        beat_count := 0;
      end;
      if beat_count < HALF_BEATS then
        if beat_count = 0 then
          assert !lower.write_pending "lower assembly register overwritten";
          lower.data.valid := true;
          lower.data.slot := return_entry;
          lower.data.current := true;
        end;
        if beat_count = HALF_BEATS - 1 then
          lower.write_pending := true;
        end;
      else
        if beat_count = HALF_BEATS then
          assert !upper.write_pending "upper assembly register overwritten";
          upper.data.valid := true;
          upper.data.slot := return_entry;
          upper.data.current := true;
        end;
        if beat_count = BEATS - 1 then
          upper.write_pending := true;
          last_beat := true;
        end;
      end;
      if last_beat then
        assert entry[return_entry].state = ENTRY_WAIT "last beat for an entry that is not waiting";
        entry[return_entry].state := ENTRY_FULL;
        returning := false;
        undefine return_entry;
        undefine beat_count;
      else
        beat_count := beat_count + 1;
      end;
    end;

    -- read-ahead into the lowest free entry
    if create then
      free_slot := ENTRIES;
      for e := ENTRIES - 1 to 0 by -1 do
        if was_state[e] = ENTRY_FREE & entry[e].state = ENTRY_FREE then
          free_slot := e;
        end;
      end;
      if free_slot < ENTRIES then
        allocate(free_slot);
      end;
    end;

    demand_pending := demand;
  end;
end;

-- checks
invariant "one return at a time"
  returning -> entry[return_entry].state = ENTRY_WAIT;

ruleset e: entry_t do
  liveness "entry freed" entry[e].state = ENTRY_FREE
end;

liveness "request answered" !outstanding;

cover "lower half write waits" lower.write_lost;
cover "upper half write waits" upper.write_lost;
cover "flit 1 leaves" flit.state = FLIT_ONE;
cover "kill at the request edge"
  exists e: entry_t do
    entry[e].state = ENTRY_REQUESTED & entry[e].killed & !entry[e].requested_before_kill
  end;
cover "kill at the grant edge"
  answer = ANSWER_GRANT & entry[answer_entry].killed;
cover "three lines held" forall e: entry_t do entry[e].state != ENTRY_FREE end;
