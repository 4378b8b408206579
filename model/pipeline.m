-- SMR receive check and framer, cycle by cycle around the in-flight table

const
  SEQ_SPACE : 4;
  MAX_OUTSTANDING : 3;
  COMMAND_IDS : 8;
  QUEUE_ENTRIES : 4;

  -- Fewest cycles from a request frame's departure to its response leaving
  -- the lane buffers. The real figure is over 40, so 3 only widens the
  -- overlap of framer writes and lookups.
  ANSWER_DELAY : 3;

  -- Broken rule for the negative run: address the in-flight table with
  -- expected instead of the frame's own echo.
  LOOKUP_BY_EXPECTED : false;

  -- The outstanding test in cycle 2 uses next_seq as it stood when the
  -- frame left the lane buffers. With false it uses the live next_seq, and
  -- a request sent meanwhile turns a duplicate into an outstanding echo.
  WINDOW_AT_DEPARTURE : true;

type
  seq_t : 0..SEQ_SPACE-1;
  distance_t : 0..SEQ_SPACE-1;
  command_t : 0..COMMAND_IDS-1;
  kind_t : enum { RESPONSE, BAD, DEVICE_NAK };

  stage_t : record
    valid : boolean;
    kind : kind_t;
    echo : seq_t;
    limit : seq_t;
    duplicate : boolean;
    entry : command_t;
    accept : boolean;
  end;

  write_t : record
    valid : boolean;
    address : seq_t;
    data : command_t;
  end;

var
  -- receive pipeline, stages 1 to 3, and the second response write
  lookup : stage_t;
  check : stage_t;
  retire : stage_t;
  second_write : boolean;

  expected : seq_t;
  queue_count : 0..QUEUE_ENTRIES;
  lane_idle : boolean;

  -- framer
  next_seq : seq_t;
  next_command : command_t;
  replaying : boolean;
  replay_seq : seq_t;
  framer_idle : boolean;
  held_write : write_t;

  inflight : array [seq_t] of command_t;

  -- the command last sent under each sequence, its age, and whether it is
  -- still outstanding
  current : array [seq_t] of command_t;
  age : array [seq_t] of 0..ANSWER_DELAY;
  live : array [seq_t] of boolean;

function distance(low : seq_t; high : seq_t) : distance_t;
begin
  return (high + SEQ_SPACE - low) % SEQ_SPACE;
end;

function outstanding() : distance_t;
begin
  return distance(expected, next_seq);
end;

function is_outstanding(s : seq_t) : boolean;
begin
  return distance(expected, s) < outstanding();
end;

function successor(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

-- A good response can only echo a live sequence once the device has had
-- the request. Other echoes are duplicates and may come at any time.
function may_arrive(kind : kind_t; echo : seq_t) : boolean;
begin
  return kind != RESPONSE | !live[echo] | age[echo] = ANSWER_DELAY;
end;

startstate "link up"
begin
  undefine lookup;
  undefine check;
  undefine retire;
  lookup.valid := false;
  check.valid := false;
  retire.valid := false;
  second_write := false;

  expected := 0;
  queue_count := 0;
  lane_idle := true;

  next_seq := 0;
  next_command := 0;
  replaying := false;
  undefine replay_seq;
  framer_idle := true;
  undefine held_write;
  held_write.valid := false;

  undefine inflight;
  undefine current;
  undefine age;
  for s : seq_t do
    live[s] := false;
  end;
end;

-- One core clock. The inputs are the frame leaving the lane buffers (if
-- any), the framer's choice to send a new request, the response port's
-- ready and a response timeout. Every right-hand side reads the registers
-- as they were at the start of the cycle.
ruleset arrive : boolean; kind : kind_t; echo : seq_t;
        send : boolean; ready : boolean; timeout : boolean do
rule "clock"
  (arrive | (kind = RESPONSE & echo = 0))
  & (!arrive | (lane_idle & may_arrive(kind, echo)))
  & (!ready | queue_count > 0)
  & (!timeout | (outstanding() > 0 & !send))
==>
  var accepting : boolean;
  var forward : seq_t;
  var limit : seq_t;
  var address : seq_t;
  var new_lookup : stage_t;
  var new_check : stage_t;
  var new_retire : stage_t;
  var new_expected : seq_t;
  var writes : 0..2;
  var framer_sends : boolean;
  var new_write : write_t;
  var start_replay : boolean;
  var replay_from : seq_t;
begin
  -- stage 3: accept, retire, first response write
  accepting := retire.valid & retire.accept & QUEUE_ENTRIES - queue_count >= 2;
  new_expected := expected;
  writes := 0;
  start_replay := false;
  if accepting then
    assert retire.echo = expected "expected skipped";
    assert !isundefined(retire.entry) & retire.entry = current[retire.echo]
      "accepted frame used another frame's in-flight entry";
    new_expected := successor(expected);
    live[retire.echo] := false;
    undefine current[retire.echo];
    undefine age[retire.echo];
    writes := 1;
  end;
  if retire.valid & retire.kind = DEVICE_NAK & is_outstanding(retire.echo) then
    start_replay := true;
    replay_from := retire.echo;
  end;

  -- stage 4: second response write
  if second_write then
    writes := writes + 1;
  end;

  -- stage 2: sequence check against expected forwarded from stage 3
  undefine new_retire;
  new_retire.valid := false;
  if check.valid then
    forward := expected;
    if accepting then
      forward := successor(expected);
    end;
    limit := check.limit;
    if !WINDOW_AT_DEPARTURE then
      limit := next_seq;
    end;
    new_retire := check;
    new_retire.accept := check.kind = RESPONSE & check.echo = forward & forward != limit;
    assert !(check.duplicate
             & check.kind = RESPONSE
             & distance(forward, check.echo) < distance(forward, limit))
      "duplicate taken for an outstanding echo";
  end;

  -- stage 1: in-flight lookup
  undefine new_check;
  new_check.valid := false;
  if lookup.valid then
    if LOOKUP_BY_EXPECTED then
      address := expected;
    else
      address := lookup.echo;
    end;
    new_check := lookup;
    if isundefined(inflight[address]) then
      undefine new_check.entry;
    else
      new_check.entry := inflight[address];
    end;
  end;

  -- frame leaving the lane buffers
  undefine new_lookup;
  new_lookup.valid := false;
  if arrive then
    new_lookup.valid := true;
    new_lookup.kind := kind;
    new_lookup.echo := echo;
    new_lookup.limit := next_seq;
    new_lookup.duplicate := !is_outstanding(echo);
  end;

  -- framer: replay frames go first and leave the in-flight table alone
  framer_sends := false;
  undefine new_write;
  new_write.valid := false;
  if framer_idle then
    if replaying then
      framer_sends := true;
      replay_seq := successor(replay_seq);
      if replay_seq = next_seq then
        replaying := false;
        undefine replay_seq;
      end;
    elsif send & outstanding() < MAX_OUTSTANDING then
      assert !live[next_seq] "in-flight entry overwritten while outstanding";
      framer_sends := true;
      current[next_seq] := next_command;
      age[next_seq] := 0;
      live[next_seq] := true;
      new_write.valid := true;
      new_write.address := next_seq;
      new_write.data := next_command;
      next_seq := successor(next_seq);
      next_command := (next_command + 1) % COMMAND_IDS;
    end;
  end;

  -- in-flight table port: the lookup has priority and a write waits a cycle
  if held_write.valid then
    assert !new_write.valid "second framer write while one is held";
    new_write := held_write;
    undefine held_write;
    held_write.valid := false;
  end;
  if new_write.valid then
    if lookup.valid then
      held_write := new_write;
    else
      assert !live[new_write.address] | current[new_write.address] = new_write.data
        "in-flight entry overwritten while outstanding";
      inflight[new_write.address] := new_write.data;
    end;
  end;

  -- replay pointer: a device NAK or a timeout restarts the replay
  if timeout then
    start_replay := true;
    replay_from := expected;
  end;
  if start_replay then
    replaying := true;
    replay_seq := replay_from;
  end;

  -- response queue
  assert queue_count + writes <= QUEUE_ENTRIES "response queue overflow";
  queue_count := queue_count + writes - (ready ? 1 : 0);

  -- registers
  for s : seq_t do
    if live[s] & age[s] < ANSWER_DELAY then
      age[s] := age[s] + 1;
    end;
    if !live[s] & new_expected != expected & s = expected then
      undefine inflight[s];
    end;
  end;
  expected := new_expected;
  second_write := accepting;
  retire := new_retire;
  check := new_check;
  lookup := new_lookup;
  lane_idle := !arrive;
  framer_idle := !framer_sends;
end;
end;

invariant "window within the sequence space"
  outstanding() <= MAX_OUTSTANDING;

liveness "the window can drain"
  outstanding() = 0;
