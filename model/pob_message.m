const
  PORTS: 2;
  DESTS: 2;
  LINES: 3;
  TAGS: 2;
  COUNT_MOD: 4;
  SENDER: 0;
  PEER: 1;

type
  Port: scalarset(PORTS);
  Dest: scalarset(DESTS);
  Slot: scalarset(LINES);
  Tag: scalarset(TAGS);
  Side: 0..1;
  Epoch: 0..1;
  Count: 0..COUNT_MOD - 1;
  Length: 0..TAGS;

  -- a line that has left the partition is on the transmit path or the
  -- flag lane until the peer writes it into its receive queue
  LineStage: enum { Waiting, Queued, FlagLane };
  TokenStage: enum { OnLink, Held };
  FenceState: enum { Idle, Pending, Flight };

  Bridge: record
    sent_start: boolean;
    got_start: boolean;
    got_ack: boolean;
  end;

  Tracker: record
    epoch: Epoch;
    count: Count;
    written: boolean;
    fence: FenceState;
    waiting: array [0..TAGS - 1] of Tag;
    length: Length;
  end;

  Entry: record
    dest: Dest;
    slot: Slot;
  end;

  Line: record
    port: Port;
    dest: Dest;
    stage: LineStage;
    flag: boolean;
    epoch: Epoch;
    before: array [Slot] of boolean;
  end;

  Token: record
    stage: TokenStage;
    tag: Tag;
    epoch: Epoch;
    count: Count;
  end;

var
  bridge: array [Side] of Bridge;
  start_on_link: array [Side] of boolean;
  ack_on_link: array [Side] of boolean;

  order: array [Port] of array [Dest] of Tracker;
  entry: array [Port] of array [Tag] of Entry;
  line: array [Slot] of Line;

  token: array [Port] of array [Dest] of Token;
  answer: array [Port] of array [Tag] of boolean;
  counter: array [Port] of array [Dest] of array [Epoch] of Count;

function link_up(s: Side): boolean;
begin
  return bridge[s].got_start & bridge[s].got_ack;
end;

function idle(s: Slot): boolean;
begin
  return isundefined(line[s].stage);
end;

function same_pair(s: Slot; p: Port; d: Dest): boolean;
begin
  if idle(s) then
    return false;
  end;
  return line[s].port = p & line[s].dest = d;
end;

function in_flight(s: Slot; p: Port; d: Dest): boolean;
begin
  if !same_pair(s, p, d) then
    return false;
  end;
  return line[s].stage != Waiting;
end;

function fence_completes(p: Port; d: Dest): boolean;
var e: Epoch;
var n: Count;
begin
  if order[p][d].fence != Flight then
    return isundefined(token[p][d].stage);
  end;
  if isundefined(token[p][d].stage) then
    return answer[p][order[p][d].waiting[0]];
  end;

  -- arrivals still to come bring the count to the token exactly
  e := token[p][d].epoch;
  n := counter[p][d][e];
  for s: Slot do
    if in_flight(s, p, d) then
      if line[s].epoch = e then
        n := (n + 1) % COUNT_MOD;
      end;
    end;
  end;
  return n = token[p][d].count;
end;

procedure count_write(p: Port; d: Dest);
begin
  order[p][d].count := (order[p][d].count + 1) % COUNT_MOD;
  order[p][d].written := true;
end;

procedure take_line(p: Port; d: Dest; s: Slot; stage: LineStage; flag: boolean);
begin
  line[s].port := p;
  line[s].dest := d;
  line[s].stage := stage;
  line[s].flag := flag;
  if flag then
    for j: Slot do
      line[s].before[j] := j != s & same_pair(j, p, d);
    end;
  end;
  if stage != Waiting then
    line[s].epoch := order[p][d].epoch;
    count_write(p, d);
  end;
end;

procedure send_token(p: Port; d: Dest);
begin
  assert order[p][d].length > 0 "token without a waiting flag";
  assert isundefined(token[p][d].stage) "second fence in flight";
  token[p][d].stage := OnLink;
  token[p][d].tag := order[p][d].waiting[0];
  token[p][d].epoch := order[p][d].epoch;
  token[p][d].count := order[p][d].count;
  order[p][d].epoch := 1 - order[p][d].epoch;
  order[p][d].count := 0;
  order[p][d].written := false;
  order[p][d].fence := Flight;
end;

procedure answer_token(p: Port; d: Dest);
var t: Tag;
var e: Epoch;
begin
  t := token[p][d].tag;
  e := token[p][d].epoch;

  -- a write still in flight with this epoch bit means either an aliased
  -- count or a later epoch reusing the bit
  for s: Slot do
    if in_flight(s, p, d) then
      assert line[s].epoch != e "answer while a write of its epoch is in flight";
    end;
  end;

  assert !answer[p][t] "second answer for one tag";
  answer[p][t] := true;
  counter[p][d][e] := 0;
  undefine token[p][d];
end;

procedure release(p: Port; t: Tag);
var d: Dest;
var s: Slot;
begin
  assert !isundefined(entry[p][t].dest) "answer for a free tag";
  d := entry[p][t].dest;
  s := entry[p][t].slot;
  assert order[p][d].fence = Flight "answer without a fence in flight";
  assert order[p][d].waiting[0] = t "answer for a flag that is not the oldest";

  -- flag joins the current epoch
  for j: Slot do
    if in_flight(j, p, d) then
      assert line[j].stage != FlagLane "second released flag in flight";
    end;
  end;
  line[s].stage := FlagLane;
  line[s].epoch := order[p][d].epoch;
  count_write(p, d);

  -- pop the list and clear the entry
  for i := 0 to TAGS - 2 do
    if i + 1 < order[p][d].length then
      order[p][d].waiting[i] := order[p][d].waiting[i + 1];
    end;
  end;
  order[p][d].length := order[p][d].length - 1;
  undefine order[p][d].waiting[order[p][d].length];
  undefine entry[p][t];

  -- next flag waits for its token to leave
  if order[p][d].length > 0 then
    order[p][d].fence := Pending;
  else
    order[p][d].fence := Idle;
  end;
end;

startstate
begin
  for s: Side do
    bridge[s].sent_start := false;
    bridge[s].got_start := false;
    bridge[s].got_ack := false;
    start_on_link[s] := false;
    ack_on_link[s] := false;
  end;

  undefine line;
  for p: Port do
    for d: Dest do
      order[p][d].epoch := 0;
      order[p][d].count := 0;
      order[p][d].written := false;
      order[p][d].fence := Idle;
      undefine order[p][d].waiting;
      order[p][d].length := 0;
      undefine token[p][d];
      counter[p][d][0] := 0;
      counter[p][d][1] := 0;
    end;
    undefine entry[p];
    for t: Tag do
      answer[p][t] := false;
    end;
  end;
end;

-- start exchange
ruleset s: Side do
  rule "send start"
    !bridge[s].sent_start
  ==>
  begin
    bridge[s].sent_start := true;
    start_on_link[s] := true;
  end;

  rule "start arrives"
    start_on_link[s]
  ==>
  var o: Side;
  begin
    o := 1 - s;
    start_on_link[s] := false;
    assert !bridge[o].got_start "second start";
    bridge[o].got_start := true;
    assert !ack_on_link[o] "second acknowledge";
    ack_on_link[o] := true;
  end;

  rule "acknowledge arrives"
    ack_on_link[s]
  ==>
  var o: Side;
  begin
    o := 1 - s;
    ack_on_link[s] := false;
    assert bridge[o].sent_start "acknowledge without a start";
    assert !bridge[o].got_ack "second acknowledge";
    bridge[o].got_ack := true;
  end;
end;

-- partition takes a write
ruleset p: Port; d: Dest; s: Slot do
  rule "take data write"
    idle(s)
  ==>
  begin
    take_line(p, d, s, Queued, false);
  end;

  rule "release flag at once"
    idle(s)
    & !order[p][d].written
    & order[p][d].fence = Idle
  ==>
  begin
    take_line(p, d, s, Queued, true);
  end;
end;

ruleset p: Port; d: Dest; s: Slot; t: Tag do
  rule "hold flag"
    idle(s)
    & (order[p][d].written | order[p][d].fence != Idle)
    & isundefined(entry[p][t].dest)
  ==>
  begin
    take_line(p, d, s, Waiting, true);
    entry[p][t].dest := d;
    entry[p][t].slot := s;
    order[p][d].waiting[order[p][d].length] := t;
    order[p][d].length := order[p][d].length + 1;
    if order[p][d].fence = Idle then
      order[p][d].fence := Pending;
    end;
  end;
end;

ruleset p: Port; d: Dest do
  rule "token leaves"
    order[p][d].fence = Pending
  ==>
  begin
    send_token(p, d);
  end;
end;

-- peer writes a line into its receive queue
ruleset s: Slot do
  rule "line arrives at peer"
    !idle(s)
    & line[s].stage != Waiting
    & link_up(SENDER)
  ==>
  var p: Port;
  var d: Dest;
  var e: Epoch;
  begin
    assert bridge[PEER].got_start "write before start";

    -- ordering rule
    if line[s].flag then
      for j: Slot do
        assert !line[s].before[j] "flag overtakes an earlier write";
      end;
    end;

    p := line[s].port;
    d := line[s].dest;
    e := line[s].epoch;
    undefine line[s];
    for j: Slot do
      if !idle(j) then
        if line[j].flag then
          line[j].before[s] := false;
        end;
      end;
    end;

    -- fence unit
    counter[p][d][e] := (counter[p][d][e] + 1) % COUNT_MOD;
    if !isundefined(token[p][d].stage) then
      if token[p][d].stage = Held
         & token[p][d].epoch = e
         & token[p][d].count = counter[p][d][e] then
        answer_token(p, d);
      end;
    end;
  end;
end;

ruleset p: Port; d: Dest do
  rule "token arrives at peer"
    !isundefined(token[p][d].stage)
    & token[p][d].stage = OnLink
    & link_up(SENDER)
  ==>
  begin
    assert bridge[PEER].got_start "token before start";
    if counter[p][d][token[p][d].epoch] = token[p][d].count then
      answer_token(p, d);
    else
      token[p][d].stage := Held;
    end;
  end;
end;

ruleset p: Port; t: Tag do
  rule "answer arrives"
    answer[p][t]
    & link_up(PEER)
  ==>
  begin
    assert bridge[SENDER].got_start "answer before start";
    answer[p][t] := false;
    release(p, t);
  end;
end;

invariant "every fence in flight will be answered"
  forall p: Port do forall d: Dest do
    fence_completes(p, d)
  end end;
