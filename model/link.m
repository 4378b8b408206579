-- SMR link protocol: request and response frames over lossy in-order channels

const
  SEQ_SPACE : 4;
  MAX_OUTSTANDING : 3;
  COMMANDS : 5;
  CAPACITY : 2;
  CREDITS : 2;

  -- Broken rule for the negative run: hold the response timer while our NAK
  -- is outstanding, as the first plan did.
  HOLD_TIMER_IN_DROP : false;

  -- With true, a RESTART is sent again only after a restart timeout longer
  -- than the round trip, so at most one is outstanding. False is the broken
  -- rule of the negative run: RESTART frames repeat until one is answered,
  -- and any RESTART_ACK ends the exchange.
  ONE_RESTART_OUTSTANDING : true;

type
  seq_t : 0..SEQ_SPACE-1;
  distance_t : 0..SEQ_SPACE-1;
  command_t : 0..COMMANDS-1;
  count_t : 0..COMMANDS;

  kind_t : enum { REQUEST, RESPONSE, NAK, RESTART, RESTART_ACK };

  -- The old flag marks a frame sent, or caused by a frame sent, before the
  -- last restart of the response timer. The timer can only expire once no
  -- old frame is left anywhere, because its limit exceeds the round trip.
  frame_t : record
    kind : kind_t;
    seq : seq_t;
    command : command_t;
    old : boolean;
  end;

  channel_t : record
    count : 0..CAPACITY;
    slot : array [0..CAPACITY-1] of frame_t;
  end;

var
  to_device : channel_t;
  to_host : channel_t;

  -- requester
  link_up : boolean;
  next_seq : seq_t;
  expected : seq_t;
  credit : 0..CREDITS;
  dropping : boolean;
  replaying : boolean;
  replay_seq : seq_t;
  shadow : boolean;
  shadow_seq : seq_t;
  sent : array [seq_t] of command_t;
  taken : count_t;
  delivered : count_t;
  resets_left : 0..1;
  restart_waiting : boolean;

  -- device
  device_expected : seq_t;
  device_sent : seq_t;
  device_due_old : distance_t;
  device_nak_out : boolean;
  device_replaying : boolean;
  device_replay_seq : seq_t;
  device_replay_old : boolean;
  device_ack_pending : boolean;
  history : array [seq_t] of command_t;
  executed : array [command_t] of boolean;

-- sequence arithmetic

function distance(low : seq_t; high : seq_t) : distance_t;
begin
  return (high + SEQ_SPACE - low) % SEQ_SPACE;
end;

function outstanding() : distance_t;
begin
  return distance(expected, next_seq);
end;

function is_outstanding(echo : seq_t) : boolean;
begin
  return distance(expected, echo) < outstanding();
end;

function successor(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_SPACE;
end;

-- channels

procedure push(var channel : channel_t; kind : kind_t; seq : seq_t; command : command_t; old : boolean);
begin
  if channel.count < CAPACITY then
    channel.slot[channel.count].kind := kind;
    channel.slot[channel.count].seq := seq;
    channel.slot[channel.count].command := command;
    channel.slot[channel.count].old := old;
    channel.count := channel.count + 1;
  end;
end;

procedure push_control(var channel : channel_t; kind : kind_t; old : boolean);
begin
  if channel.count < CAPACITY then
    channel.slot[channel.count].kind := kind;
    channel.slot[channel.count].old := old;
    channel.count := channel.count + 1;
  end;
end;

procedure push_nak(var channel : channel_t; seq : seq_t; old : boolean);
begin
  if channel.count < CAPACITY then
    channel.slot[channel.count].kind := NAK;
    channel.slot[channel.count].seq := seq;
    channel.slot[channel.count].old := old;
    channel.count := channel.count + 1;
  end;
end;

procedure pop(var channel : channel_t);
begin
  for i : 0..CAPACITY-2 do
    channel.slot[i] := channel.slot[i+1];
  end;
  undefine channel.slot[CAPACITY-1];
  channel.count := channel.count - 1;
end;

function holds_old(channel : channel_t) : boolean;
begin
  return exists i : 0..CAPACITY-1 do i < channel.count & channel.slot[i].old end;
end;

procedure age(var channel : channel_t);
begin
  for i : 0..CAPACITY-1 do
    if i < channel.count then
      channel.slot[i].old := true;
    end;
  end;
end;

-- response timer

procedure restart_timer();
begin
  age(to_device);
  age(to_host);
  device_due_old := distance(device_sent, device_expected);
  if device_replaying then
    device_replay_old := true;
  end;
end;

function timer_may_expire() : boolean;
begin
  return link_up
       & outstanding() > 0
       & !replaying
       & !holds_old(to_device)
       & !holds_old(to_host)
       & device_due_old = 0
       & !(device_replaying & device_replay_old)
       & !(HOLD_TIMER_IN_DROP & dropping);
end;

-- requester state

-- Entries below both expected and the replay pointer are never read again,
-- so they are cleared to keep the state space small.
procedure tidy();
var low : seq_t;
begin
  low := expected;
  if replaying & distance(replay_seq, next_seq) > outstanding() then
    low := replay_seq;
  end;
  for s : seq_t do
    if distance(low, s) >= distance(low, next_seq) then
      undefine sent[s];
    end;
  end;
end;

-- The device NAKs the first copy that it already holds once, naming the
-- frame sent after the copies, which follows them in order. That NAK is
-- ignored while the replay's shadow lasts. The shadow ends at any time
-- here, which covers every length the RTL can give it.
procedure start_replay(first : seq_t);
begin
  replaying := true;
  replay_seq := first;
  shadow := true;
  shadow_seq := next_seq;
  restart_timer();
end;

procedure send_nak();
begin
  restart_timer();
  push_nak(to_device, expected, true);
end;

procedure reject();
begin
  if !dropping then
    dropping := true;
    send_nak();
  end;
end;

procedure accept(response : frame_t);
begin
  assert !isundefined(sent[expected]) "accepted frame has no in-flight entry";
  assert response.command = sent[expected] "response carries another command's data";
  assert sent[expected] = delivered "response out of order";
  delivered := delivered + 1;
  expected := successor(expected);
  dropping := false;
  restart_timer();
  tidy();
end;

procedure host_receive(f : frame_t; corrupt : boolean; room : boolean);
begin
  if !link_up then
    if !corrupt & f.kind = RESTART_ACK then
      link_up := true;
      restart_waiting := false;
      next_seq := 0;
      expected := 0;
      credit := CREDITS;
      dropping := false;
      replaying := false;
      undefine replay_seq;
      shadow := false;
      undefine shadow_seq;
    end;
    return;
  end;

  if credit < CREDITS then
    credit := credit + 1;
  end;

  if corrupt then
    reject();
    return;
  end;

  switch f.kind
  case NAK:
    if is_outstanding(f.seq) & !(shadow & f.seq = shadow_seq) then
      start_replay(f.seq);
    end;
  case RESTART_ACK:
  case RESPONSE:
    if !is_outstanding(f.seq) then
      assert !(f.seq = expected & outstanding() = 0)
        "duplicate echoes expected while nothing is outstanding";
    elsif f.seq = expected then
      if room then
        accept(f);
      else
        reject();
      end;
    else
      reject();
    end;
  else
    error "unexpected frame at the requester";
  end;
end;

-- device

procedure device_bad(old : boolean);
begin
  if !device_nak_out then
    device_nak_out := true;
    push_nak(to_host, device_expected, old);
  end;
end;

function device_answered(s : seq_t) : boolean;
begin
  return !isundefined(history[s])
       & distance(device_sent, s) > distance(device_sent, device_expected);
end;

procedure device_receive(f : frame_t; corrupt : boolean);
begin
  if corrupt then
    device_bad(f.old);
    return;
  end;

  switch f.kind
  case RESTART:
    device_expected := 0;
    device_sent := 0;
    device_due_old := 0;
    device_nak_out := false;
    device_replaying := false;
    undefine device_replay_seq;
    device_replay_old := false;
    device_ack_pending := true;
    undefine history;
  case REQUEST:
    if f.seq = device_expected then
      assert !executed[f.command] "command executed twice";
      executed[f.command] := true;
      history[f.seq] := f.command;
      if f.old then
        assert device_due_old = distance(device_sent, device_expected) "old request behind a new one";
        device_due_old := device_due_old + 1;
      end;
      device_expected := successor(device_expected);
      device_nak_out := false;
    else
      device_bad(f.old);
    end;
  case NAK:
    if device_answered(f.seq) then
      device_replaying := true;
      device_replay_seq := f.seq;
      device_replay_old := f.old;
    end;
  else
    error "unexpected frame at the device";
  end;
end;

-- rules

startstate "core reset released"
begin
  undefine to_device;
  undefine to_host;
  to_device.count := 0;
  to_host.count := 0;

  link_up := false;
  undefine next_seq;
  undefine expected;
  undefine credit;
  dropping := false;
  replaying := false;
  undefine replay_seq;
  shadow := false;
  undefine shadow_seq;
  undefine sent;
  taken := 0;
  delivered := 0;
  resets_left := 0;
  restart_waiting := false;

  device_expected := 0;
  device_sent := 0;
  device_due_old := 0;
  device_nak_out := false;
  device_replaying := false;
  undefine device_replay_seq;
  device_replay_old := false;
  device_ack_pending := false;
  undefine history;
  for c : command_t do
    executed[c] := false;
  end;
end;

-- The same start with one core reset in hand. States reached before that
-- reset mirror the no-reset start, so liveness is checked there without
-- the reset as an escape.
startstate "core reset released, one more reset to come"
begin
  undefine to_device;
  undefine to_host;
  to_device.count := 0;
  to_host.count := 0;

  link_up := false;
  undefine next_seq;
  undefine expected;
  undefine credit;
  dropping := false;
  replaying := false;
  undefine replay_seq;
  shadow := false;
  undefine shadow_seq;
  undefine sent;
  taken := 0;
  delivered := 0;
  resets_left := 1;
  restart_waiting := false;

  device_expected := 0;
  device_sent := 0;
  device_due_old := 0;
  device_nak_out := false;
  device_replaying := false;
  undefine device_replay_seq;
  device_replay_old := false;
  device_ack_pending := false;
  undefine history;
  for c : command_t do
    executed[c] := false;
  end;
end;

-- requester transmit

-- The restart timeout can only expire once the last RESTART and its answer
-- have arrived or been lost.
function restart_may_expire() : boolean;
begin
  return !(exists i : 0..CAPACITY-1 do i < to_device.count & to_device.slot[i].kind = RESTART end)
       & !(exists i : 0..CAPACITY-1 do i < to_host.count & to_host.slot[i].kind = RESTART_ACK end)
       & !device_ack_pending;
end;

rule "send restart"
  !link_up
  & to_device.count < CAPACITY
  & (!ONE_RESTART_OUTSTANDING | !restart_waiting | restart_may_expire())
==>
  push_control(to_device, RESTART, false);
  restart_waiting := true;
end;

rule "send replay frame"
  link_up & replaying & to_device.count < CAPACITY
==>
  push(to_device, REQUEST, replay_seq, sent[replay_seq], true);
  replay_seq := successor(replay_seq);
  if replay_seq = next_seq then
    replaying := false;
    undefine replay_seq;
  end;
  tidy();
end;

rule "send new request"
  link_up & !replaying & taken < COMMANDS & outstanding() < MAX_OUTSTANDING
  & credit > 0 & to_device.count < CAPACITY
==>
  var first : boolean;
begin
  first := outstanding() = 0;
  if first then
    restart_timer();
  end;
  sent[next_seq] := taken;
  push(to_device, REQUEST, next_seq, taken, first);
  next_seq := successor(next_seq);
  taken := taken + 1;
  credit := credit - 1;
end;

rule "device idle frame"
  link_up & credit < CREDITS
==>
  credit := credit + 1;
end;

rule "replay shadow ends"
  shadow
==>
  shadow := false;
  undefine shadow_seq;
end;

rule "response timeout"
  timer_may_expire()
==>
  dropping := true;
  send_nak();
  start_replay(expected);
end;

rule "core reset"
  resets_left > 0
==>
  resets_left := resets_left - 1;
  link_up := false;
  restart_waiting := false;
  undefine next_seq;
  undefine expected;
  undefine credit;
  dropping := false;
  replaying := false;
  undefine replay_seq;
  shadow := false;
  undefine shadow_seq;
  undefine sent;
  delivered := taken;
end;

-- requester receive

ruleset corrupt : boolean; room : boolean do
  rule "requester receives"
    to_host.count > 0 & (room | !corrupt)
  ==>
    var f : frame_t;
  begin
    f := to_host.slot[0];
    pop(to_host);
    host_receive(f, corrupt, room);
  end;
end;

rule "frame lost toward requester"
  to_host.count > 0
==>
  pop(to_host);
end;

-- device transmit and receive

rule "device sends"
  to_host.count < CAPACITY
  & (device_ack_pending | device_replaying | device_sent != device_expected)
==>
  if device_ack_pending then
    push_control(to_host, RESTART_ACK, false);
    device_ack_pending := false;
  elsif device_replaying then
    push(to_host, RESPONSE, device_replay_seq, history[device_replay_seq], device_replay_old);
    device_replay_seq := successor(device_replay_seq);
    if device_replay_seq = device_sent then
      device_replaying := false;
      undefine device_replay_seq;
      device_replay_old := false;
    end;
  else
    push(to_host, RESPONSE, device_sent, history[device_sent], device_due_old > 0);
    if device_due_old > 0 then
      device_due_old := device_due_old - 1;
    end;
    device_sent := successor(device_sent);
  end;
end;

ruleset corrupt : boolean do
  rule "device receives"
    to_device.count > 0
  ==>
    var f : frame_t;
  begin
    f := to_device.slot[0];
    pop(to_device);
    device_receive(f, corrupt);
  end;
end;

rule "frame lost toward device"
  to_device.count > 0
==>
  pop(to_device);
end;

-- properties

invariant "delivery never passes the commands taken"
  delivered <= taken;

liveness "every command completes"
  link_up & taken = COMMANDS & delivered = COMMANDS & outstanding() = 0;
