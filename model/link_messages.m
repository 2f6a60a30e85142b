-- Link message model

const
  VC_COUNT : 2;
  VC_WINDOW : 2;
  TABLE_SIZE : 4;
  MAX_FRAME : 2;
  REGION_WORDS : 2;
  SEQ_MOD : 10;
  CREDIT_MOD : 8;
  TAG_MOD : 3;
  FORWARD_DEPTH : 2;
  REVERSE_DEPTH : 2;
  FAULT_LIMIT : 1;
  REPLAYS_PER_FAULT : 2;

  -- NACK_RULE 1 is the rule in force (one NACK per error, then silent drops),
  -- 0 is the naive rule (a NACK for every frame error)
  NACK_RULE : 1;

  -- SDF_RULE 1 drops a frame that a new SDF interrupts without a NACK, 0 treats it
  -- as a frame error that draws a NACK (the rule as first written)
  SDF_RULE : 1;

type
  vc_t : 0..VC_COUNT-1;
  seq_t : 0..SEQ_MOD-1;
  credit_t : 0..CREDIT_MOD-1;
  tag_t : 0..TAG_MOD-1;
  slot_t : 0..TABLE_SIZE-1;
  slot_count_t : 0..TABLE_SIZE;
  length_t : 0..MAX_FRAME;
  region_t : 0..REGION_WORDS;
  fault_t : 0..FAULT_LIMIT;
  allowance_t : 0..REPLAYS_PER_FAULT*FAULT_LIMIT;

  word_kind_t : enum { SDF, DATA, EDF };
  control_kind_t : enum { ACK, NACK, FCT };

  -- the VC and tag of a data word and every field of an EDF stand for the frame
  -- CRC, which the receiver checks against the words it took since the SDF
  link_word_t : record
    kind : word_kind_t;
    vc : vc_t;
    seq : seq_t;
    tag : tag_t;
    length : length_t;
    bad : boolean;
  end;

  control_word_t : record
    kind : control_kind_t;
    vc : vc_t;
    seq : seq_t;
    count : credit_t;
  end;

  frame_entry_t : record
    vc : vc_t;
    seq : seq_t;
    first_tag : tag_t;
    length : length_t;
  end;

var
  -- transmitter
  table : array[slot_t] of frame_entry_t;
  table_count : slot_count_t;
  next_seq : seq_t;
  next_tag : array[vc_t] of tag_t;
  words_sent : array[vc_t] of credit_t;
  credit_seen : array[vc_t] of credit_t;
  replaying : boolean;
  replay_next : slot_count_t;
  tx_in_frame : boolean;
  tx_replay_frame : boolean;
  tx_vc : vc_t;
  tx_seq : seq_t;
  tx_first_tag : tag_t;
  tx_length : length_t;
  tx_words : length_t;

  -- links
  forward : array[0..FORWARD_DEPTH-1] of link_word_t;
  forward_count : 0..FORWARD_DEPTH;
  reverse : array[0..REVERSE_DEPTH-1] of control_word_t;
  reverse_count : 0..REVERSE_DEPTH;

  -- receiver
  expected : seq_t;
  nack_outstanding : boolean;
  nack_pending : boolean;
  ack_pending : boolean;
  rx_open : boolean;
  rx_vc : vc_t;
  rx_seq : seq_t;
  rx_bad : boolean;
  rx_overflow : boolean;
  rx_count : length_t;
  rx_first_tag : tag_t;
  committed : array[vc_t] of region_t;
  granted : array[vc_t] of credit_t;
  fct_changed : array[vc_t] of boolean;

  -- checks
  expect_tag : array[vc_t] of tag_t;
  delivery_parity : array[vc_t] of boolean;
  faults : fault_t;
  -- every link fault pays for a fixed number of replays, and a replay that finds
  -- nothing paid for is a replay that no fault caused
  replay_allowance : allowance_t;

-- modular distances

function seq_distance(older : seq_t; newer : seq_t) : seq_t;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

function credit_distance(older : credit_t; newer : credit_t) : credit_t;
begin
  return (newer + CREDIT_MOD - older) % CREDIT_MOD;
end;

function vc_unacked(v : vc_t) : slot_count_t;
var
  count : slot_count_t;
begin
  count := 0;
  for i : slot_t do
    if i < table_count then
      if table[i].vc = v then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function oldest_seq() : seq_t;
begin
  if table_count > 0 then
    return table[0].seq;
  end;
  return next_seq;
end;

-- link queues

procedure forward_push(kind : word_kind_t; v : vc_t; seq : seq_t; tag : tag_t; length : length_t);
begin
  assert forward_count < FORWARD_DEPTH "forward link overflow";
  undefine forward[forward_count];
  forward[forward_count].kind := kind;
  forward[forward_count].vc := v;
  forward[forward_count].bad := false;
  if kind != DATA then
    forward[forward_count].seq := seq;
  end;
  if kind != SDF then
    forward[forward_count].tag := tag;
  end;
  if kind = EDF then
    forward[forward_count].length := length;
  end;
  forward_count := forward_count + 1;
end;

procedure forward_pop();
begin
  for i := 0 to FORWARD_DEPTH-2 do
    forward[i] := forward[i+1];
  end;
  forward_count := forward_count - 1;
  undefine forward[forward_count];
end;

procedure reverse_push(kind : control_kind_t; v : vc_t; seq : seq_t; count : credit_t);
begin
  assert reverse_count < REVERSE_DEPTH "reverse link overflow";
  undefine reverse[reverse_count];
  reverse[reverse_count].kind := kind;
  if kind = FCT then
    reverse[reverse_count].vc := v;
    reverse[reverse_count].count := count;
  else
    reverse[reverse_count].seq := seq;
  end;
  reverse_count := reverse_count + 1;
end;

procedure reverse_pop();
begin
  for i := 0 to REVERSE_DEPTH-2 do
    reverse[i] := reverse[i+1];
  end;
  reverse_count := reverse_count - 1;
  undefine reverse[reverse_count];
end;

-- rotation to the receiver's view

-- every comparison in the model is a modular distance, so each state is stored
-- rotated to expected 0, expect_tag 0 and granted REGION_WORDS. States that differ
-- only by a rotation are then one state, and the link still wraps.
procedure rotate_sequences();
var
  shift : seq_t;
begin
  shift := expected;
  expected := 0;
  next_seq := (next_seq + SEQ_MOD - shift) % SEQ_MOD;
  for i : slot_t do
    if i < table_count then
      table[i].seq := (table[i].seq + SEQ_MOD - shift) % SEQ_MOD;
    end;
  end;
  if tx_in_frame then
    tx_seq := (tx_seq + SEQ_MOD - shift) % SEQ_MOD;
  end;
  if rx_open then
    rx_seq := (rx_seq + SEQ_MOD - shift) % SEQ_MOD;
  end;
  for i := 0 to FORWARD_DEPTH-1 do
    if i < forward_count & forward[i].kind != DATA then
      forward[i].seq := (forward[i].seq + SEQ_MOD - shift) % SEQ_MOD;
    end;
  end;
  for i := 0 to REVERSE_DEPTH-1 do
    if i < reverse_count & reverse[i].kind != FCT then
      reverse[i].seq := (reverse[i].seq + SEQ_MOD - shift) % SEQ_MOD;
    end;
  end;
end;

procedure rotate_tags(v : vc_t);
var
  shift : tag_t;
begin
  shift := expect_tag[v];
  expect_tag[v] := 0;
  next_tag[v] := (next_tag[v] + TAG_MOD - shift) % TAG_MOD;
  for i : slot_t do
    if i < table_count & table[i].vc = v then
      table[i].first_tag := (table[i].first_tag + TAG_MOD - shift) % TAG_MOD;
    end;
  end;
  if tx_in_frame & tx_vc = v then
    tx_first_tag := (tx_first_tag + TAG_MOD - shift) % TAG_MOD;
  end;
  if rx_open & rx_vc = v & rx_count > 0 then
    rx_first_tag := (rx_first_tag + TAG_MOD - shift) % TAG_MOD;
  end;
  for i := 0 to FORWARD_DEPTH-1 do
    if i < forward_count & forward[i].kind != SDF & forward[i].vc = v then
      forward[i].tag := (forward[i].tag + TAG_MOD - shift) % TAG_MOD;
    end;
  end;
end;

procedure rotate_credit(v : vc_t);
var
  shift : credit_t;
begin
  shift := (granted[v] + CREDIT_MOD - REGION_WORDS) % CREDIT_MOD;
  granted[v] := REGION_WORDS;
  words_sent[v] := (words_sent[v] + CREDIT_MOD - shift) % CREDIT_MOD;
  credit_seen[v] := (credit_seen[v] + CREDIT_MOD - shift) % CREDIT_MOD;
  for i := 0 to REVERSE_DEPTH-1 do
    if i < reverse_count & reverse[i].kind = FCT & reverse[i].vc = v then
      reverse[i].count := (reverse[i].count + CREDIT_MOD - shift) % CREDIT_MOD;
    end;
  end;
end;

-- transmitter frame table

procedure release_front(count : slot_count_t);
begin
  for n := 1 to TABLE_SIZE do
    if n <= count then
      -- the receiver must already hold every frame that leaves the retry store
      assert seq_distance(table[0].seq, expected) >= 1 & seq_distance(table[0].seq, expected) <= TABLE_SIZE
        "frame released before the receiver committed it";
      for i := 0 to TABLE_SIZE-2 do
        table[i] := table[i+1];
      end;
      table_count := table_count - 1;
      undefine table[table_count];
    end;
  end;
  if replay_next > count then
    replay_next := replay_next - count;
  else
    replay_next := 0;
  end;
end;

procedure abandon_frame();
var
  v : vc_t;
begin
  if tx_in_frame & !tx_replay_frame then
    v := tx_vc;
    assert table_count > 0 & table[table_count-1].seq = tx_seq "abandoned frame is not the newest entry";
    words_sent[v] := (words_sent[v] + CREDIT_MOD - tx_length) % CREDIT_MOD;
    next_tag[v] := tx_first_tag;
    next_seq := tx_seq;
    table_count := table_count - 1;
    undefine table[table_count];
  end;
  tx_in_frame := false;
  undefine tx_replay_frame;
  undefine tx_vc;
  undefine tx_seq;
  undefine tx_first_tag;
  undefine tx_length;
  undefine tx_words;
end;

procedure start_replay();
begin
  if table_count > 0 then
    assert replay_allowance > 0 "replay without a link fault to cause it";
    replaying := true;
    replay_next := 0;
    replay_allowance := replay_allowance - 1;
  else
    replaying := false;
    replay_next := 0;
  end;
end;

-- receiver frame handling

procedure close_rx_frame();
begin
  rx_open := false;
  undefine rx_vc;
  undefine rx_seq;
  undefine rx_bad;
  undefine rx_overflow;
  undefine rx_count;
  undefine rx_first_tag;
end;

procedure frame_error();
begin
  if NACK_RULE = 0 | !nack_outstanding then
    nack_pending := true;
    nack_outstanding := true;
  end;
end;

procedure commit_frame();
begin
  assert rx_first_tag = expect_tag[rx_vc] "frame delivered out of order or twice";
  assert committed[rx_vc] + rx_count <= REGION_WORDS "receive region overflow";
  committed[rx_vc] := committed[rx_vc] + rx_count;
  expect_tag[rx_vc] := (expect_tag[rx_vc] + rx_count) % TAG_MOD;
  expected := (expected + 1) % SEQ_MOD;
  delivery_parity[rx_vc] := !delivery_parity[rx_vc];
  rotate_tags(rx_vc);
  rotate_sequences();
  nack_outstanding := false;
  ack_pending := true;
  faults := 0;
end;

procedure count_fault();
begin
  faults := faults + 1;
  if replay_allowance + REPLAYS_PER_FAULT <= REPLAYS_PER_FAULT * FAULT_LIMIT then
    replay_allowance := replay_allowance + REPLAYS_PER_FAULT;
  else
    replay_allowance := REPLAYS_PER_FAULT * FAULT_LIMIT;
  end;
end;

-- transmitter rules

ruleset v : vc_t do
  rule "start new frame"
    !replaying & !tx_in_frame & forward_count < FORWARD_DEPTH &
    credit_distance(words_sent[v], credit_seen[v]) >= 1 &
    credit_distance(words_sent[v], credit_seen[v]) <= REGION_WORDS &
    vc_unacked(v) < VC_WINDOW & table_count < TABLE_SIZE
  ==>
  begin
    table[table_count].vc := v;
    table[table_count].seq := next_seq;
    table[table_count].first_tag := next_tag[v];
    table[table_count].length := 0;
    table_count := table_count + 1;
    tx_in_frame := true;
    tx_replay_frame := false;
    tx_vc := v;
    tx_seq := next_seq;
    tx_first_tag := next_tag[v];
    tx_length := 0;
    tx_words := 0;
    next_seq := (next_seq + 1) % SEQ_MOD;
    forward_push(SDF, v, tx_seq, 0, 0);
  end;
end;

rule "send new data word"
  tx_in_frame & !tx_replay_frame & forward_count < FORWARD_DEPTH & tx_words < MAX_FRAME &
  credit_distance(words_sent[tx_vc], credit_seen[tx_vc]) >= 1 &
  credit_distance(words_sent[tx_vc], credit_seen[tx_vc]) <= REGION_WORDS
==>
begin
  forward_push(DATA, tx_vc, 0, next_tag[tx_vc], 0);
  next_tag[tx_vc] := (next_tag[tx_vc] + 1) % TAG_MOD;
  words_sent[tx_vc] := (words_sent[tx_vc] + 1) % CREDIT_MOD;
  tx_words := tx_words + 1;
  tx_length := tx_length + 1;
  table[table_count-1].length := tx_length;
end;

-- the frame may close at any word count from one, which covers an empty queue,
-- credit running out and the maximum frame
rule "close new frame"
  tx_in_frame & !tx_replay_frame & forward_count < FORWARD_DEPTH & tx_words >= 1
==>
begin
  forward_push(EDF, tx_vc, tx_seq, tx_first_tag, tx_length);
  tx_in_frame := false;
  undefine tx_replay_frame;
  undefine tx_vc;
  undefine tx_seq;
  undefine tx_first_tag;
  undefine tx_length;
  undefine tx_words;
end;

rule "start replayed frame"
  replaying & !tx_in_frame & replay_next < table_count & forward_count < FORWARD_DEPTH
==>
begin
  tx_in_frame := true;
  tx_replay_frame := true;
  tx_vc := table[replay_next].vc;
  tx_seq := table[replay_next].seq;
  tx_first_tag := table[replay_next].first_tag;
  tx_length := table[replay_next].length;
  tx_words := 0;
  replay_next := replay_next + 1;
  forward_push(SDF, tx_vc, tx_seq, 0, 0);
end;

rule "send replayed data word"
  tx_in_frame & tx_replay_frame & tx_words < tx_length & forward_count < FORWARD_DEPTH
==>
begin
  forward_push(DATA, tx_vc, 0, (tx_first_tag + tx_words) % TAG_MOD, 0);
  tx_words := tx_words + 1;
end;

rule "close replayed frame"
  tx_in_frame & tx_replay_frame & tx_words = tx_length & forward_count < FORWARD_DEPTH
==>
begin
  forward_push(EDF, tx_vc, tx_seq, tx_first_tag, tx_length);
  tx_in_frame := false;
  undefine tx_replay_frame;
  undefine tx_vc;
  undefine tx_seq;
  undefine tx_first_tag;
  undefine tx_length;
  undefine tx_words;
end;

rule "end replay"
  replaying & !tx_in_frame & replay_next >= table_count
==>
begin
  replaying := false;
  replay_next := 0;
end;

-- the time-out stands for 4,096 cycles without a release, so it fires only when no
-- acknowledgement of a sent frame can still come. That is when no replay is in
-- progress, a frame has been sent whole, no EDF is on the link and no ACK or NACK
-- is pending or on the link. A new frame may be half sent.
rule "ACK time-out"
  !replaying & table_count > (tx_in_frame ? 1 : 0) &
  !ack_pending & !nack_pending &
  !exists i : 0..FORWARD_DEPTH-1 do i < forward_count & forward[i].kind = EDF endexists &
  !exists i : 0..REVERSE_DEPTH-1 do i < reverse_count & reverse[i].kind != FCT endexists
==>
begin
  abandon_frame();
  start_replay();
end;

rule "receive control word"
  reverse_count > 0
==>
var
  word : control_word_t;
  distance : seq_t;
begin
  word := reverse[0];
  reverse_pop();
  if word.kind = FCT then
    if credit_distance(credit_seen[word.vc], word.count) <= CREDIT_MOD / 2 then
      credit_seen[word.vc] := word.count;
    end;
  elsif word.kind = ACK then
    distance := seq_distance(oldest_seq(), word.seq);
    if distance < table_count then
      assert !(tx_in_frame & !tx_replay_frame & distance = table_count - 1)
        "ACK for a frame still being sent";
      release_front(distance + 1);
    end;
  else
    distance := seq_distance(oldest_seq(), word.seq);
    if distance <= table_count then
      abandon_frame();
      assert distance <= table_count "NACK acknowledges a frame still being sent";
      release_front(distance);
      start_replay();
    end;
  end;
end;

-- receiver rules

rule "receive link word"
  forward_count > 0
==>
var
  word : link_word_t;
  behind : seq_t;
  crc_good : boolean;
begin
  word := forward[0];
  forward_pop();
  switch word.kind
  case SDF:
    -- A new SDF inside a frame drops the open frame and opens its own without a
    -- NACK, which would answer every abandoned frame. A lost frame still shows at
    -- the next EDF by its sequence number or by the time-out.
    if rx_open then
      close_rx_frame();
      if SDF_RULE = 0 then
        frame_error();
      end;
    end;
    rx_open := true;
    rx_vc := word.vc;
    rx_seq := word.seq;
    rx_bad := false;
    rx_overflow := false;
    rx_count := 0;
    undefine rx_first_tag;
  case DATA:
    if !rx_open then
      frame_error();
    elsif rx_count = MAX_FRAME then
      rx_bad := true;
    else
      if committed[rx_vc] + rx_count >= REGION_WORDS then
        rx_overflow := true;
      end;
      if word.vc != rx_vc then
        rx_bad := true;
      elsif rx_count = 0 then
        rx_first_tag := word.tag;
      elsif word.tag != (rx_first_tag + rx_count) % TAG_MOD then
        rx_bad := true;
      end;
      rx_count := rx_count + 1;
      if word.bad then
        rx_bad := true;
      end;
    end;
  case EDF:
    if !rx_open then
      frame_error();
    else
      crc_good := !rx_bad & rx_count > 0 & word.vc = rx_vc & word.seq = rx_seq & word.length = rx_count;
      if crc_good then
        crc_good := word.tag = rx_first_tag;
      end;
      behind := seq_distance(rx_seq, expected);
      if !crc_good then
        frame_error();
      elsif behind >= 1 & behind < SEQ_MOD / 2 then
        if NACK_RULE = 0 then
          frame_error();
        else
          ack_pending := true;
        end;
      elsif behind != 0 then
        frame_error();
      else
        assert !rx_overflow "credit let a new frame overflow its region";
        commit_frame();
      end;
      close_rx_frame();
    end;
  endswitch;
end;

rule "send NACK"
  nack_pending & reverse_count < REVERSE_DEPTH
==>
begin
  reverse_push(NACK, 0, expected, 0);
  nack_pending := false;
end;

rule "send ACK"
  ack_pending & !nack_pending & reverse_count < REVERSE_DEPTH
==>
begin
  reverse_push(ACK, 0, (expected + SEQ_MOD - 1) % SEQ_MOD, 0);
  ack_pending := false;
end;

ruleset v : vc_t do
  rule "send changed FCT"
    fct_changed[v] & !nack_pending & !ack_pending & reverse_count < REVERSE_DEPTH
  ==>
  begin
    reverse_push(FCT, v, 0, granted[v]);
    fct_changed[v] := false;
  end;

  -- a repeat that carries the count the transmitter already holds has no effect,
  -- so the model sends repeats only when they can restore lost credit
  rule "repeat FCT"
    !fct_changed[v] & !nack_pending & !ack_pending & reverse_count = 0 &
    credit_seen[v] != granted[v]
  ==>
  begin
    reverse_push(FCT, v, 0, granted[v]);
  end;

  rule "router reads word"
    committed[v] > 0
  ==>
  begin
    committed[v] := committed[v] - 1;
    granted[v] := (granted[v] + 1) % CREDIT_MOD;
    rotate_credit(v);
    fct_changed[v] := true;
  end;
end;

-- faults on the link

rule "corrupt data word"
  forward_count > 0 & forward[0].kind = DATA & !forward[0].bad & faults < FAULT_LIMIT
==>
begin
  forward[0].bad := true;
  count_fault();
end;

-- a corrupted SDF or EDF fails its check byte and is discarded, so it is a loss
rule "lose frame control word"
  forward_count > 0 & forward[0].kind != DATA & faults < FAULT_LIMIT
==>
begin
  forward_pop();
  count_fault();
end;

rule "lose reverse control word"
  reverse_count > 0 & faults < FAULT_LIMIT
==>
begin
  reverse_pop();
  count_fault();
end;

startstate
begin
  undefine table;
  table_count := 0;
  next_seq := 0;
  replaying := false;
  replay_next := 0;
  tx_in_frame := false;
  undefine tx_replay_frame;
  undefine tx_vc;
  undefine tx_seq;
  undefine tx_first_tag;
  undefine tx_length;
  undefine tx_words;
  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;
  expected := 0;
  nack_outstanding := false;
  nack_pending := false;
  ack_pending := false;
  rx_open := false;
  undefine rx_vc;
  undefine rx_seq;
  undefine rx_bad;
  undefine rx_overflow;
  undefine rx_count;
  undefine rx_first_tag;
  for v : vc_t do
    next_tag[v] := 0;
    words_sent[v] := 0;
    credit_seen[v] := REGION_WORDS;
    committed[v] := 0;
    granted[v] := REGION_WORDS;
    fct_changed[v] := false;
    expect_tag[v] := 0;
    delivery_parity[v] := false;
  end;
  faults := 0;
  replay_allowance := 0;
end;

-- properties

ruleset v : vc_t do
  invariant "frames per VC within the window"
    vc_unacked(v) <= VC_WINDOW;

  invariant "credit within the region"
    credit_distance(words_sent[v], granted[v]) <= REGION_WORDS;

  liveness "VC delivers an even frame"
    !delivery_parity[v];

  liveness "VC delivers an odd frame"
    delivery_parity[v];
end;
