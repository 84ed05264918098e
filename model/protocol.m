-- SIZES
const
  SEQ_MOD: 16;          -- sequence numbers mod 16, "ahead" when 1 to 7 in front
  HALF: 8;
  SLOTS: 4;             -- replay buffer slots
  BUILD_AHEAD: 2;       -- build places ahead of next_new
  RX_ENTRIES: 2;        -- receive buffer entries
  LINK_DEPTH: 1;        -- flits in flight per direction
  RESETS: 0;            -- rst_n events per run
  PROGRESS: false;      -- check the liveness property

  -- Adapter A (node 0) sends host payloads and adapter B (node 1) receives
  -- them. Both run the whole protocol, so a reset of either end is covered.
  SENDER: 0;
  RECEIVER: 1;

  -- Rules added to the specification after a counterexample. Setting one to
  -- false brings its counterexample back.
  FIX_SEND_FOLLOWS_ACK: true;
  FIX_NO_DATA_WHILE_SEEN: true;
  FIX_ACK_BLACKOUT: true;
  FIX_CREDIT_FROM_PEER: true;
  FIX_DOWN_IGNORES_FIELDS: true;

type
  side_t: 0..1;
  seq_t: 0..SEQ_MOD-1;
  value_t: 0..2;        -- 1 and 2 mark two payloads, every other payload is 0
  kind_t: enum { DATA, HANDSHAKE, LOST };

  flit_t: record
    kind: kind_t;
    nak: boolean;
    restart_req: boolean;
    restart_ack: boolean;
    seq: seq_t;
    ack: seq_t;
    credit: seq_t;
    value: value_t;
    early: boolean;          -- sent before its sender could see the peer's reset
    before_reset: boolean;   -- sent before its sender's reset
    old_state: boolean;      -- either end has restarted since it was sent
  end;

  slot_t: record
    lost: boolean;
    seq: seq_t;
    value: value_t;
  end;

  adapter_t: record
    up: boolean;
    peer_restart_seen: boolean;
    next_build: seq_t;
    next_send: seq_t;
    next_new: seq_t;
    acked: seq_t;
    credit_limit: seq_t;
    expected: seq_t;
    nak_pending: boolean;
    nak_due: boolean;            -- NAK handshake owed at the next boundary
    slot: array [0..SLOTS-1] of slot_t;
    staged: 0..BUILD_AHEAD;      -- host payloads waiting to be built
    stage: array [0..BUILD_AHEAD-1] of value_t;
    credits: 0..BUILD_AHEAD;     -- granted to the host, not yet used
    occupancy: 0..RX_ENTRIES;
    rx: array [0..RX_ENTRIES-1] of value_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    flit: array [0..LINK_DEPTH-1] of flit_t;
  end;

var
  node: array [side_t] of adapter_t;
  link: array [side_t] of link_t;      -- link[s] carries flits from node[s]
  resets_left: 0..RESETS;

  -- The sender's sequence space is kept rotated so that its acked is 0.
  -- zero is where sequence 0 lies in that frame. It matters only while a
  -- restart is under way, so it is forgotten once both ends are up with
  -- no restart flag left, and a later reset picks it freely, as after a
  -- long run of traffic.
  zero: seq_t;

  -- payloads 1 and 2 as the two hosts see them
  marked: 0..2;
  seen1: boolean;
  seen2: boolean;
  excused1: boolean;
  excused2: boolean;
  clean: boolean;       -- no flit damaged and no reset so far

-- SEQUENCE ARITHMETIC
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function plus(a: seq_t; n: 0..SEQ_MOD): seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function ahead(a: seq_t; b: seq_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF;
end;

function between(x: seq_t; low: seq_t; high: seq_t): boolean;
begin
  return distance(x, low) <= distance(high, low);
end;

function unacked(n: adapter_t; x: seq_t): boolean;
begin
  return distance(x, n.acked) < distance(n.next_build, n.acked);
end;

function free_places(n: adapter_t): 0..BUILD_AHEAD;
var building: seq_t; window: seq_t;
begin
  building := distance(n.next_build, n.next_new);
  window := distance(n.next_build, n.acked);
  if building >= BUILD_AHEAD | window >= SLOTS then
    return 0;
  elsif SLOTS - window < BUILD_AHEAD - building then
    return SLOTS - window;
  end;
  return BUILD_AHEAD - building;
end;

function credit_field(n: adapter_t): seq_t;
begin
  return (n.expected + RX_ENTRIES + SEQ_MOD - n.occupancy) % SEQ_MOD;
end;

-- GHOST ACCOUNTING
procedure excuse();
begin
  if marked >= 1 & !seen1 then
    excused1 := true;
  end;
  if marked = 2 & !seen2 then
    excused2 := true;
  end;
end;

procedure deliver(value: value_t);
begin
  if value = 1 then
    assert !seen1 "payload delivered twice";
    assert !seen2 "payloads delivered out of order";
    seen1 := true;
  elsif value = 2 then
    assert !seen2 "payload delivered twice";
    assert seen1 | excused1 "payload lost without a notice";
    seen2 := true;
  end;
end;

-- FRAME OF THE SENDER'S SEQUENCE SPACE
function shift(x: seq_t; offset: seq_t): seq_t;
begin
  return distance(x, offset);
end;

procedure rotate(offset: seq_t);
var old: array [0..SLOTS-1] of slot_t;
begin
  alias a: node[SENDER]; b: node[RECEIVER] do
    a.next_build := shift(a.next_build, offset);
    a.next_send := shift(a.next_send, offset);
    a.next_new := shift(a.next_new, offset);
    a.acked := shift(a.acked, offset);
    a.credit_limit := shift(a.credit_limit, offset);
    old := a.slot;
    for i: 0..SLOTS-1 do
      a.slot[i] := old[(i + offset) % SLOTS];
      if !isundefined(a.slot[i].seq) then
        a.slot[i].seq := shift(a.slot[i].seq, offset);
      end;
    end;
    b.expected := shift(b.expected, offset);
    for i: 0..LINK_DEPTH-1 do
      if i < link[SENDER].count then
        link[SENDER].flit[i].seq := shift(link[SENDER].flit[i].seq, offset);
      end;
      if i < link[RECEIVER].count then
        link[RECEIVER].flit[i].ack := shift(link[RECEIVER].flit[i].ack, offset);
        link[RECEIVER].flit[i].credit := shift(link[RECEIVER].flit[i].credit, offset);
      end;
    end;
    if !isundefined(zero) then
      zero := shift(zero, offset);
    end;
  end;
end;

function restart_in_flight(): boolean;
begin
  return exists s: side_t do
           exists i: 0..LINK_DEPTH-1 do
             i < link[s].count
             & (link[s].flit[i].restart_req | link[s].flit[i].restart_ack)
           end
         end;
end;

procedure normalize();
begin
  if node[SENDER].acked != 0 then
    rotate(node[SENDER].acked);
  end;
  if forall s: side_t do node[s].up & !node[s].peer_restart_seen end
     & !restart_in_flight() then
    undefine zero;
  end;
end;

-- LINK
procedure push(s: side_t; f: flit_t);
begin
  assert link[s].count < LINK_DEPTH "link overflow";
  link[s].flit[link[s].count] := f;
  alias g: link[s].flit[link[s].count] do
    g.before_reset := false;
    g.old_state := false;
    g.early := f.restart_ack
               & exists i: 0..LINK_DEPTH-1 do
                   i < link[1 - s].count & link[1 - s].flit[i].before_reset
                 end;
  end;
  link[s].count := link[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < link[s].count then
      link[s].flit[i] := link[s].flit[i + 1];
    end;
  end;
  link[s].count := link[s].count - 1;
  undefine link[s].flit[link[s].count];
end;

-- ADAPTER STATE
procedure restart_state(s: side_t);
begin
  for t: side_t do
    for i: 0..LINK_DEPTH-1 do
      if i < link[t].count then
        link[t].flit[i].old_state := true;
      end;
    end;
  end;
  alias n: node[s] do
    if s = SENDER then
      n.next_build := zero;
      n.next_send := zero;
      n.next_new := zero;
      n.acked := zero;
      if FIX_CREDIT_FROM_PEER then
        n.credit_limit := zero;
      else
        n.credit_limit := plus(zero, RX_ENTRIES);
      end;
      n.expected := 0;
    else
      n.next_build := 0;
      n.next_send := 0;
      n.next_new := 0;
      n.acked := 0;
      if FIX_CREDIT_FROM_PEER then
        n.credit_limit := 0;
      else
        n.credit_limit := RX_ENTRIES;
      end;
      n.expected := zero;
    end;
    n.nak_pending := false;
    n.nak_due := false;
    undefine n.slot;
  end;
end;

procedure power_on(s: side_t);
begin
  restart_state(s);
  alias n: node[s] do
    n.up := false;
    n.peer_restart_seen := false;
    n.staged := 0;
    undefine n.stage;
    n.credits := 0;
    n.occupancy := 0;
    undefine n.rx;
  end;
end;

-- The sender's own NAKs are left out. Its peer sends no data, so they
-- could only reach a replay state that is always empty.
procedure request_nak(s: side_t);
begin
  if s = RECEIVER & !node[s].nak_pending then
    node[s].nak_pending := true;
    node[s].nak_due := true;
  end;
end;

procedure receive(s: side_t; f: flit_t);
begin
  alias n: node[s] do

    -- restart flags
    if f.restart_req then
      if !n.peer_restart_seen then
        restart_state(s);
        if s = SENDER then
          excuse();
        end;
        n.peer_restart_seen := true;
      end;
    else
      n.peer_restart_seen := false;
    end;
    if f.restart_ack & !n.up & !(FIX_ACK_BLACKOUT & f.early) then
      n.up := true;
    end;

    -- unexpected messages
    if n.up & !f.old_state then
      if s = SENDER then
        assert !ahead(f.ack, n.next_new) "acknowledgment of a flit never sent";
      elsif f.kind != HANDSHAKE | ahead(f.seq, n.expected) then
        assert !ahead(f.seq, n.expected) | distance(f.seq, n.expected) < SLOTS
               "sequence beyond the replay window";
      end;
    end;

    -- transmit state
    if n.up | !FIX_DOWN_IGNORES_FIELDS then
      if between(f.ack, n.acked, n.next_new) then
        if f.nak
           | (FIX_SEND_FOLLOWS_ACK & !between(n.next_send, f.ack, n.next_new)) then
          n.next_send := f.ack;
        end;
        while n.acked != f.ack do
          undefine n.slot[n.acked % SLOTS];
          n.acked := plus(n.acked, 1);
        end;
      end;
      if !ahead(n.credit_limit, f.credit) then
        n.credit_limit := f.credit;
      end;
    end;

    -- receive state
    if f.kind = HANDSHAKE then
      if n.up & ahead(f.seq, n.expected) then
        request_nak(s);
      end;
    elsif !n.up then
      clean := false;
    elsif f.seq = n.expected then
      assert n.occupancy < RX_ENTRIES "receive buffer overflow";
      n.rx[n.occupancy] := f.value;
      n.occupancy := n.occupancy + 1;
      n.expected := plus(n.expected, 1);
      n.nak_pending := false;
    elsif ahead(f.seq, n.expected) then
      request_nak(s);
    end;

  end;
end;

startstate
begin
  zero := 0;
  for s: side_t do
    link[s].count := 0;
    undefine link[s].flit;
  end;
  for s: side_t do
    power_on(s);
  end;
  resets_left := RESETS;
  marked := 0;
  seen1 := false;
  seen2 := false;
  excused1 := false;
  excused2 := false;
  clean := true;
end;

-- SENDER HOST
rule "grant credit"
  node[SENDER].staged + node[SENDER].credits < free_places(node[SENDER])
==>
begin
  node[SENDER].credits := node[SENDER].credits + 1;
end;

ruleset v: value_t do
  rule "host sends payload"
    node[SENDER].credits > 0 & (v = 0 | v = marked + 1)
  ==>
  begin
    alias n: node[SENDER] do
      assert n.staged < BUILD_AHEAD "staging overflow";
      n.credits := n.credits - 1;
      n.stage[n.staged] := v;
      n.staged := n.staged + 1;
      if v > 0 then
        marked := v;
      end;
    end;
  end;
end;

rule "host receive reset"
  node[SENDER].credits > 0
==>
begin
  node[SENDER].credits := 0;
end;

-- RECEIVER HOST
rule "host takes entry"
  node[RECEIVER].occupancy > 0
==>
begin
  alias n: node[RECEIVER] do
    deliver(n.rx[0]);
    for i: 0..RX_ENTRIES-1 do
      if i + 1 < n.occupancy then
        n.rx[i] := n.rx[i + 1];
      end;
    end;
    n.occupancy := n.occupancy - 1;
    undefine n.rx[n.occupancy];
  end;
end;

-- SENDER TRANSMIT
rule "build"
  node[SENDER].staged > 0
  & distance(node[SENDER].next_build, node[SENDER].next_new) < BUILD_AHEAD
  & distance(node[SENDER].next_build, node[SENDER].acked) < SLOTS
==>
begin
  alias n: node[SENDER]; target: node[SENDER].slot[node[SENDER].next_build % SLOTS] do
    assert isundefined(target.seq) "unacknowledged slot overwritten";
    target.lost := false;
    target.seq := n.next_build;
    target.value := n.stage[0];
    for i: 0..BUILD_AHEAD-1 do
      if i + 1 < n.staged then
        n.stage[i] := n.stage[i + 1];
      end;
    end;
    n.staged := n.staged - 1;
    undefine n.stage[n.staged];
    n.next_build := plus(n.next_build, 1);
  end;
end;

rule "send data"
  link[SENDER].count < LINK_DEPTH
  & node[SENDER].up
  & !(FIX_NO_DATA_WHILE_SEEN & node[SENDER].peer_restart_seen)
  & !node[SENDER].nak_due
  & node[SENDER].next_send != node[SENDER].next_build
  & (ahead(node[SENDER].next_new, node[SENDER].next_send)
     | ahead(node[SENDER].credit_limit, node[SENDER].next_send))
==>
var f: flit_t;
begin
  alias n: node[SENDER]; source: node[SENDER].slot[node[SENDER].next_send % SLOTS] do
    assert !isundefined(source.seq) & source.seq = n.next_send "slot does not hold next_send";
    f.nak := false;
    f.restart_req := false;
    f.restart_ack := false;
    f.seq := n.next_send;
    f.ack := n.expected;
    f.credit := credit_field(n);
    f.value := source.value;
    if source.lost then
      f.kind := LOST;
    else
      f.kind := DATA;
    end;
    push(SENDER, f);
    if n.next_send = n.next_new then
      n.next_new := plus(n.next_new, 1);
    end;
    n.next_send := plus(n.next_send, 1);
  end;
  normalize();
end;

rule "replay time-out"
  node[SENDER].acked != node[SENDER].next_new
  & node[SENDER].next_send != node[SENDER].acked
==>
begin
  node[SENDER].next_send := node[SENDER].acked;
end;

ruleset i: 0..SLOTS-1 do
  rule "scrub finds slot uncorrectable"
    !isundefined(node[SENDER].slot[i].seq)
    & !node[SENDER].slot[i].lost
    & unacked(node[SENDER], node[SENDER].slot[i].seq)
  ==>
  begin
    node[SENDER].slot[i].lost := true;
  end;
end;

ruleset s: side_t do

  -- HANDSHAKES
  rule "send handshake"
    link[s].count < LINK_DEPTH
  ==>
  var f: flit_t;
  begin
    alias n: node[s] do
      f.kind := HANDSHAKE;
      f.nak := n.nak_due;
      f.restart_req := !n.up;
      f.restart_ack := n.peer_restart_seen;
      f.seq := n.next_send;
      f.ack := n.expected;
      f.credit := credit_field(n);
      undefine f.value;
      push(s, f);
      n.nak_due := false;
    end;
  end;

  -- RECEIVE
  rule "flit arrives good"
    link[1 - s].count > 0
  ==>
  var f: flit_t;
  begin
    f := link[1 - s].flit[0];
    pop(1 - s);
    receive(s, f);
    normalize();
  end;

  rule "flit arrives uncorrectable"
    link[1 - s].count > 0
  ==>
  begin
    pop(1 - s);
    clean := false;
    if node[s].up then
      request_nak(s);
    end;
    normalize();
  end;

  rule "flit lost"
    link[1 - s].count > 0
  ==>
  begin
    pop(1 - s);
    clean := false;
    normalize();
  end;

  rule "link receive reset"
    s = RECEIVER & node[s].up & !node[s].nak_due
  ==>
  begin
    node[s].nak_due := true;
    clean := false;
  end;

  -- RESET
  ruleset k: seq_t do
    rule "rst_n"
      resets_left > 0 & (isundefined(zero) | k = 0)
    ==>
    begin
      if isundefined(zero) then
        zero := k;
      end;
      power_on(s);
      for i: 0..LINK_DEPTH-1 do
        if i < link[1 - s].count then
          link[1 - s].flit[i].early := link[1 - s].flit[i].restart_ack;
        end;
        if i < link[s].count then
          link[s].flit[i].before_reset := true;
        end;
      end;
      excuse();
      clean := false;
      resets_left := resets_left - 1;
      normalize();
    end;
  end;

end;

-- PROPERTIES
function drained(): boolean;
begin
  return node[SENDER].staged = 0
       & node[SENDER].acked = node[SENDER].next_build
       & link[SENDER].count = 0
       & node[RECEIVER].occupancy = 0;
end;

invariant "host credits within build places"
  node[SENDER].staged + node[SENDER].credits <= free_places(node[SENDER]);

invariant "counters ordered"
  between(node[SENDER].next_new, node[SENDER].acked, node[SENDER].next_build)
  & between(node[SENDER].next_send, node[SENDER].acked, node[SENDER].next_new);

invariant "marked payload lost without a notice"
  (drained() & node[SENDER].up & node[RECEIVER].up)
  -> ((marked < 1 | seen1 | excused1) & (marked < 2 | seen2 | excused2));

invariant "no NAK on a clean link"
  clean -> !node[RECEIVER].nak_pending;

liveness "link drains"
  !PROGRESS | (node[SENDER].up & node[RECEIVER].up & drained());
