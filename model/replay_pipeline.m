-- SIZES
const
  SLOTS: 2;             -- codeword slots, two rows each
  VERSIONS: 3;          -- codewords told apart within one slot

  -- Rule added to the specification after a counterexample. Setting it to
  -- false brings its counterexample back.
  FIX_WINDOW_FROM_CHOICE: true;

type
  slot_t: 0..SLOTS-1;
  half_t: 0..1;
  version_t: 0..VERSIONS-1;
  fault_t: enum { CLEAN, CORRECTABLE, UNCORRECTABLE };

  row_t: record
    version: version_t;
    fault: fault_t;
  end;

  transmit_state_t: enum { TX_IDLE, TX_ROW0, TX_ENCODE, TX_ROW1 };
  scrub_state_t: enum { SCRUB_PICK, SCRUB_READ0, SCRUB_READ1, SCRUB_DECODE,
                        SCRUB_REWRITE0, SCRUB_REWRITE1 };
  grant_t: enum { NONE, SERIALIZER_READ, TRANSMIT_WRITE, SCRUB_REWRITE, SCRUB_READ };

var
  row: array [slot_t] of array [half_t] of row_t;
  written: array [slot_t] of boolean;    -- written since reset
  unacked: array [slot_t] of boolean;

  transmit: record
    state: transmit_state_t;
    slot: slot_t;
    version: version_t;
  end;
  next_build: slot_t;

  scrub: record
    state: scrub_state_t;
    slot: slot_t;                        -- walk index
    window: boolean;                     -- a transmit write now cancels
    cancelled: boolean;
    data: array [half_t] of row_t;       -- rows as read
  end;

-- SCRUBBER STEPS
procedure scrub_next();
begin
  scrub.state := SCRUB_PICK;
  scrub.slot := (scrub.slot + 1) % SLOTS;
  scrub.window := false;
  scrub.cancelled := false;
  undefine scrub.data;
end;

procedure verdict();
var split: boolean; uncorrectable: boolean; corrected: boolean;
begin
  split := scrub.data[0].version != scrub.data[1].version;
  uncorrectable := split
                 | scrub.data[0].fault = UNCORRECTABLE
                 | scrub.data[1].fault = UNCORRECTABLE;
  corrected := scrub.data[0].fault = CORRECTABLE | scrub.data[1].fault = CORRECTABLE;

  if scrub.cancelled then
    scrub_next();
  elsif uncorrectable then
    assert !split "log names a slot read as halves of two codewords";
    -- an unacknowledged slot is marked lost here
    alias s: scrub.slot do
      if unacked[s] then
        assert row[s][0].version = scrub.data[0].version
               & row[s][1].version = scrub.data[0].version
               "lost mark on a newer codeword";
      end;
    end;
    scrub_next();
  elsif corrected then
    scrub.state := SCRUB_REWRITE0;
  else
    scrub_next();
  end;
end;

startstate
begin
  for s: slot_t do
    for h: half_t do
      row[s][h].version := 0;
      row[s][h].fault := CLEAN;
    end;
    written[s] := false;
    unacked[s] := false;
  end;
  transmit.state := TX_IDLE;
  undefine transmit.slot;
  undefine transmit.version;
  next_build := 0;
  scrub.state := SCRUB_PICK;
  scrub.slot := 0;
  scrub.window := false;
  scrub.cancelled := false;
  undefine scrub.data;
end;

-- ONE CORE CYCLE
-- serializer: the serializer reads a row this cycle
-- payload: a host payload is staged for the transmitter
-- encoded: the encoder has the second row ready
-- decoded: the decoder gives the scrub flit's verdict
ruleset serializer: boolean; payload: boolean; encoded: boolean; decoded: boolean do
  rule "cycle"
    (!payload | transmit.state = TX_IDLE)
    & (!encoded | transmit.state = TX_ROW0 | transmit.state = TX_ENCODE)
    & (!decoded | scrub.state = SCRUB_DECODE)
  ==>
  var grant: grant_t; half: half_t; picking: boolean; busy: boolean;
  begin
    -- decisions below see the registered state of the cycle start
    picking := scrub.state = SCRUB_PICK;
    busy := transmit.state != TX_IDLE & transmit.slot = scrub.slot;

    -- arbitration
    if serializer then
      grant := SERIALIZER_READ;
    elsif transmit.state = TX_ROW0 | transmit.state = TX_ROW1 then
      grant := TRANSMIT_WRITE;
    elsif !scrub.cancelled
          & (scrub.state = SCRUB_REWRITE0 | scrub.state = SCRUB_REWRITE1) then
      grant := SCRUB_REWRITE;
    elsif scrub.state = SCRUB_READ0 | scrub.state = SCRUB_READ1 then
      grant := SCRUB_READ;
    else
      grant := NONE;
    end;

    -- bank access
    switch grant
    case TRANSMIT_WRITE:
      half := transmit.state = TX_ROW1 ? 1 : 0;
      row[transmit.slot][half].version := transmit.version;
      row[transmit.slot][half].fault := CLEAN;
      if scrub.window & scrub.slot = transmit.slot then
        scrub.cancelled := true;
      end;
      if half = 0 then
        transmit.state := TX_ENCODE;
      else
        written[transmit.slot] := true;
        unacked[transmit.slot] := true;
        next_build := (next_build + 1) % SLOTS;
        transmit.state := TX_IDLE;
        undefine transmit.slot;
        undefine transmit.version;
      end;

    case SCRUB_REWRITE:
      half := scrub.state = SCRUB_REWRITE1 ? 1 : 0;
      assert row[scrub.slot][half].version = scrub.data[half].version
             "rewrite over a newer codeword";
      row[scrub.slot][half].version := scrub.data[half].version;
      row[scrub.slot][half].fault := CLEAN;
      if half = 0 then
        scrub.state := SCRUB_REWRITE1;
      else
        scrub_next();
      end;

    case SCRUB_READ:
      half := scrub.state = SCRUB_READ1 ? 1 : 0;
      scrub.data[half] := row[scrub.slot][half];
      scrub.window := true;
      if half = 0 then
        scrub.state := SCRUB_READ1;
      else
        scrub.state := SCRUB_DECODE;
      end;
    else
    end;

    -- remaining rewrites dropped
    if scrub.cancelled & (scrub.state = SCRUB_REWRITE0 | scrub.state = SCRUB_REWRITE1) then
      scrub_next();
    end;

    -- transmitter
    if encoded & transmit.state = TX_ENCODE then
      transmit.state := TX_ROW1;
    end;
    if payload & !unacked[next_build] then
      transmit.state := TX_ROW0;
      transmit.slot := next_build;
      transmit.version := (row[next_build][1].version + 1) % VERSIONS;
    end;

    -- scrubber
    if decoded then
      verdict();
    elsif picking then
      if written[scrub.slot] & !busy then
        scrub.state := SCRUB_READ0;
        scrub.window := FIX_WINDOW_FROM_CHOICE;
      else
        scrub.slot := (scrub.slot + 1) % SLOTS;
      end;
    end;

  end;
end;

-- EVENTS BETWEEN CYCLES
ruleset s: slot_t do
  rule "peer acknowledges"
    unacked[s]
  ==>
  begin
    unacked[s] := false;
  end;

  ruleset h: half_t do
    rule "upset"
      row[s][h].fault != UNCORRECTABLE & written[s]
    ==>
    begin
      if row[s][h].fault = CLEAN then
        row[s][h].fault := CORRECTABLE;
      else
        row[s][h].fault := UNCORRECTABLE;
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "slot holds one codeword"
  forall s: slot_t do
    (transmit.state = TX_IDLE | transmit.slot != s)
    -> row[s][0].version = row[s][1].version
  end;

liveness "pipeline settles"
  transmit.state = TX_IDLE & scrub.state = SCRUB_PICK;
