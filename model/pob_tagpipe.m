const
  DESTS: 2;
  TAGS: 3;
  COUNT_MOD: 4;
  SLOTS: 2;
  TOKEN_CREDITS: 2;
  CREDIT_MAX: 7;

type
  -- the token turn and the lowest free tag give an order to both indices,
  -- so neither is symmetric
  Dest: 0..DESTS - 1;
  Tag: 0..TAGS - 1;
  Epoch: 0..1;
  Count: 0..COUNT_MOD - 1;
  Length: 0..TAGS;
  Credit: 0..CREDIT_MAX;
  PopChoice: 0..2 * DESTS;
  DestChoice: 0..DESTS;
  TagChoice: 0..TAGS;

  FenceState: enum { Idle, Pending, Flight };
  LineStage: enum { M1, M2, D };
  TokenStage: enum { InRegister, InBuffer, Sent, Answered };

  Line: record
    stage: LineStage;
    dest: Dest;
    flag: boolean;
  end;

  Release: record
    tag: Tag;
    dest: Dest;
    epoch: Epoch;
  end;

  FlagOut: record
    dest: Dest;
    epoch: Epoch;
  end;

  Token: record
    stage: TokenStage;
    tag: Tag;
    epoch: Epoch;
  end;

  Order: record
    tags: array [0..TAGS - 1] of Tag;
    length: Length;
  end;

var
  -- order tracker
  epoch: array [Dest] of Epoch;
  count: array [Dest] of Count;
  written: array [Dest] of boolean;
  fence: array [Dest] of FenceState;
  head: array [Dest] of Tag;
  tail: array [Dest] of Tag;

  -- tag table
  free: array [Tag] of boolean;
  next: array [Tag] of Tag;
  store: array [Tag] of Dest;
  first_free: Tag;

  -- line assembly and decision
  line: Line;
  queued: 0..SLOTS;

  -- answer to flag
  answer_in: Tag;
  release: Release;
  flag_out: FlagOut;
  answer_gap: boolean;

  -- token lane
  token_out: Dest;
  turn: Dest;
  credit: Credit;
  credit_in: boolean;
  owed: 0..TOKEN_CREDITS;
  token: array [Dest] of Token;

  -- reference state
  order: array [Dest] of Order;
  waited: array [Dest] of 0..DESTS;

function lowest_free(): TagChoice;
begin
  for t: Tag do
    if free[t] then
      return t + 1;
    end;
  end;
  return 0;
end;

function next_pending(): DestChoice;
var d: Dest;
begin
  for i := 0 to DESTS - 1 do
    d := (turn + i) % DESTS;
    if fence[d] = Pending then
      return d + 1;
    end;
  end;
  return 0;
end;

function tokens_held(): 0..DESTS;
var n: 0..DESTS;
begin
  n := 0;
  for d: Dest do
    if !isundefined(token[d].stage) then
      if token[d].stage = InRegister | token[d].stage = InBuffer then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_list(t: Tag): boolean;
begin
  for d: Dest do
    for i := 0 to TAGS - 1 do
      if i < order[d].length then
        if order[d].tags[i] = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function list_matches(d: Dest): boolean;
var t: Tag;
begin
  if fence[d] = Idle then
    return order[d].length = 0 & isundefined(head[d]) & isundefined(tail[d]);
  end;
  if order[d].length = 0 then
    return false;
  end;

  -- walk the next pointers from head to tail
  t := head[d];
  for i := 0 to TAGS - 1 do
    if i < order[d].length then
      if t != order[d].tags[i] then
        return false;
      end;
      if i = order[d].length - 1 then
        return t = tail[d];
      end;
      if isundefined(next[t]) then
        return false;
      end;
      t := next[t];
    end;
  end;
  return false;
end;

procedure tag_line(d: Dest);
begin
  -- a line may never take the epoch of a token that is still out
  if !isundefined(token[d].stage) then
    assert token[d].epoch != epoch[d] "line counted in the epoch of a token still out";
  end;
  count[d] := (count[d] + 1) % COUNT_MOD;
  written[d] := true;
end;

startstate
begin
  for d: Dest do
    epoch[d] := 0;
    count[d] := 0;
    written[d] := false;
    fence[d] := Idle;
    undefine head[d];
    undefine tail[d];
    undefine token[d];
    undefine order[d].tags;
    order[d].length := 0;
    waited[d] := 0;
  end;

  for t: Tag do
    free[t] := true;
    undefine next[t];
    undefine store[t];
  end;
  undefine first_free;

  undefine line;
  queued := 0;
  undefine answer_in;
  undefine release;
  undefine flag_out;
  answer_gap := false;

  undefine token_out;
  turn := 0;
  credit := 0;
  credit_in := false;
  owed := TOKEN_CREDITS;
end;

-- one core cycle
ruleset pop: PopChoice; answer: DestChoice; grant: boolean; send: DestChoice; pulse: boolean do
  rule "cycle"
    (pop = 0 | (isundefined(line.stage) & queued < SLOTS))
    & (answer = 0 | (!answer_gap & !isundefined(token[answer - 1].stage)
                     & token[answer - 1].stage = Sent))
    & (!grant | queued > 0)
    & (send = 0 | (!isundefined(token[send - 1].stage)
                   & token[send - 1].stage = InBuffer))
    & (!pulse | owed > 0)
  ==>
  var free_choice: TagChoice;
  var pending_choice: DestChoice;
  var fire: boolean;
  var s: Dest;
  var d: Dest;
  var t: Tag;
  var n: Tag;
  var found: boolean;
  begin
    -- flag lane pins
    assert isundefined(flag_out.dest) | isundefined(token_out) "token and flag on the flag lane together";
    if !isundefined(token_out) then
      token[token_out].stage := InBuffer;
      undefine token_out;
    end;
    undefine flag_out;

    -- the body runs in the order K, A1, D on one copy of the state, so the
    -- values that registers take from the start of the cycle are read here
    free_choice := lowest_free();
    pending_choice := next_pending();

    -- K, token leaves
    fire := credit > 0 & pending_choice != 0 & isundefined(release.tag);
    if fire then
      s := pending_choice - 1;
      assert isundefined(token[s].stage) "second fence in flight";
      token_out := s;
      token[s].stage := InRegister;
      token[s].tag := head[s];
      token[s].epoch := epoch[s];
      epoch[s] := 1 - epoch[s];
      count[s] := 0;
      written[s] := false;
      fence[s] := Flight;
      turn := (s + 1) % DESTS;

      -- every other destination takes at most one slot ahead of a pending one
      for e: Dest do
        if e != s & fence[e] = Pending then
          waited[e] := waited[e] + 1;
          assert waited[e] < DESTS "pending destination passed over too often";
        end;
      end;
      waited[s] := 0;
    end;

    -- A2 reads the store before D writes it at the end of the cycle
    if !isundefined(release.tag) then
      assert !isundefined(store[release.tag]) "released entry lost before its read";
      assert store[release.tag] = release.dest "released entry overwritten before its read";
      flag_out.dest := release.dest;
      flag_out.epoch := release.epoch;
      undefine store[release.tag];
      undefine release;
    end;

    -- A1, answer compare and release
    if !isundefined(answer_in) then
      t := answer_in;
      found := false;
      for e: Dest do
        if fence[e] = Flight then
          if head[e] = t then
            assert !found "answer matches two destinations";
            found := true;
            d := e;
          end;
        end;
      end;
      assert found "answer matches no waiting flag";
      assert order[d].length > 0 & order[d].tags[0] = t "answer releases a flag out of order";
      assert !isundefined(token[d].stage) "answer without its token";
      assert token[d].stage = Answered & token[d].tag = t "answer without its token";

      tag_line(d);
      undefine token[d];
      free[t] := true;
      release.tag := t;
      release.dest := d;
      release.epoch := epoch[d];

      if head[d] = tail[d] then
        fence[d] := Idle;
        undefine head[d];
        undefine tail[d];
      else
        head[d] := next[t];
        fence[d] := Pending;
      end;
      undefine next[t];

      for i := 0 to TAGS - 2 do
        if i + 1 < order[d].length then
          order[d].tags[i] := order[d].tags[i + 1];
        end;
      end;
      order[d].length := order[d].length - 1;
      undefine order[d].tags[order[d].length];
      undefine answer_in;
    end;

    -- D, decision
    if !isundefined(line.stage) then
      if line.stage = D then
        d := line.dest;
        if !line.flag | (!written[d] & fence[d] = Idle) then
          if line.flag then
            assert isundefined(token[d].stage) & order[d].length = 0 "flag released at once past a fence";
          end;
          tag_line(d);
          assert queued < SLOTS "line slots overrun";
          queued := queued + 1;
          undefine line;
        elsif !isundefined(first_free) then
          n := first_free;
          assert free[n] & !in_list(n) "allocated entry is in use";
          assert isundefined(store[n]) "allocated entry is still to be read";
          free[n] := false;
          store[n] := d;
          if fence[d] = Idle then
            head[d] := n;
            tail[d] := n;
            fence[d] := Pending;
          else
            next[tail[d]] := n;
            tail[d] := n;
          end;
          order[d].tags[order[d].length] := n;
          order[d].length := order[d].length + 1;
          undefine line;
        end;
      elsif line.stage = M2 then
        line.stage := D;
      else
        line.stage := M2;
      end;
    end;

    -- P, last beat popped
    if pop != 0 then
      line.stage := M1;
      line.dest := (pop - 1) % DESTS;
      line.flag := pop > DESTS;
    end;

    -- registered lowest free tag
    if free_choice = 0 then
      undefine first_free;
    else
      first_free := free_choice - 1;
    end;

    -- token credits
    if fire then
      credit := credit - 1;
    end;
    if credit_in then
      assert credit < CREDIT_MAX "token credit overflow";
      credit := credit + 1;
    end;
    credit_in := pulse;
    if pulse then
      owed := owed - 1;
    end;

    -- top side
    if send != 0 then
      token[send - 1].stage := Sent;
      owed := owed + 1;
    end;
    if answer != 0 then
      answer_in := token[answer - 1].tag;
      token[answer - 1].stage := Answered;
    end;
    answer_gap := answer != 0;
    if grant then
      queued := queued - 1;
    end;
  end;
end;

invariant "lists follow their next pointers"
  forall d: Dest do
    list_matches(d)
  end;

invariant "free vector matches the lists"
  forall t: Tag do
    free[t] = !in_list(t)
  end;

invariant "a fence in flight has its token out"
  forall d: Dest do
    (fence[d] = Flight) = !isundefined(token[d].stage)
  end;

invariant "token credits are conserved"
  credit + (credit_in ? 1 : 0) + owed + tokens_held() = TOKEN_CREDITS;
