-- Replay pipeline model

const
  VC_COUNT : 2;
  TABLE_SIZE : 4;
  SEQ_MOD : 8;
  SLOTS_PER_VC : 2;
  MAX_FRAME : 2;
  FIFO_DEPTH : 8;
  SKID_DEPTH : 4;
  LOOP_BOUND : 10;
  LANE_MIN : 9;
  LANE_MAX : 10;

  -- CREDIT_RULE 1 issues a read only when the skid queue can take every word in
  -- flight, 0 checks only the FIFO room at issue and has no skid queue (the
  -- rule as first written)
  CREDIT_RULE : 1;

  -- RELEASE_RULE 1 keeps an acknowledged frame's region until its last read has
  -- been sampled, 0 frees it at once
  RELEASE_RULE : 1;

type
  vc_t : 0..VC_COUNT-1;
  entry_t : 0..TABLE_SIZE-1;
  seq_t : 0..SEQ_MOD-1;
  entry_count_t : 0..TABLE_SIZE;
  slot_t : 0..SLOTS_PER_VC-1;
  length_t : 1..MAX_FRAME;
  word_t : 0..MAX_FRAME+1;
  data_index_t : 1..MAX_FRAME;
  fifo_t : 0..FIFO_DEPTH;
  skid_count_t : 0..SKID_DEPTH;
  age_t : 0..LOOP_BOUND;
  lane_t : 0..LANE_MAX;

  slot_state_t : enum { QUEUED, LIVE };
  token_kind_t : enum { SDF, DATA, EDF };
  control_kind_t : enum { ACK, NACK, TIMEOUT };
  selected_t : enum { NONE, FRAME_WORD, CONTROL_WORD };

  -- a token carries what its word needs, so a frame released after the issue of
  -- its words does not change them
  token_t : record
    valid : boolean;
    kind : token_kind_t;
    seq : seq_t;
    index : data_index_t;
    last : boolean;
    first : boolean;
  end;

  control_t : record
    valid : boolean;
    kind : control_kind_t;
    seq : seq_t;
  end;

  frame_entry_t : record
    valid : boolean;
    vc : vc_t;
    slot : slot_t;
    length : length_t;
    edf_written : boolean;
    acked : boolean;
  end;

  region_slot_t : record
    state : slot_state_t;
    length : length_t;
  end;

var
  -- receive crossing output and decode
  received : control_t;
  decoded : control_t;

  -- frame table in link order, stored rotated so that entry 0 is the oldest frame
  table : array[entry_t] of frame_entry_t;
  live_count : entry_count_t;

  -- per-VC pointers into the retry regions
  region : array[vc_t] of array[slot_t] of region_slot_t;
  fill_slot : array[vc_t] of slot_t;
  send_slot : array[vc_t] of slot_t;
  last_vc : vc_t;

  -- read pointer
  reading : boolean;
  -- read word 0 is the SDF, 1 to length the data words, length + 1 the EDF
  read_entry : seq_t;
  read_word : word_t;
  read_replay : boolean;
  read_first : boolean;
  replaying : boolean;

  -- read pipeline: address, SRAM sample, A_DOUT, SEC-DED, then skid queue and selection
  address_stage : token_t;
  sample_stage : token_t;
  dout_stage : token_t;
  secded_stage : token_t;
  skid : array[0..SKID_DEPTH-1] of token_t;
  skid_count : skid_count_t;
  selected : selected_t;
  selected_token : token_t;

  -- control words waiting and the transmit crossing FIFO
  control_waiting : boolean;
  fifo_count : fifo_t;
  lane_wait : lane_t;

  -- checks
  nack_age : age_t;
  nack_pending : boolean;
  first_in_fifo : boolean;
  first_position : fifo_t;
  order_entry : seq_t;
  order_kind : token_kind_t;
  order_index : data_index_t;
  order_known : boolean;
  far_expected : seq_t;

-- sequence and queue functions

function next_seq(seq : seq_t) : seq_t;
begin
  return (seq + 1) % SEQ_MOD;
end;

function live(seq : seq_t) : boolean;
begin
  return seq < TABLE_SIZE & seq < live_count;
end;

function vc_live(v : vc_t) : entry_count_t;
var
  count : entry_count_t;
begin
  count := 0;
  for e : entry_t do
    if table[e].valid & table[e].vc = v then
      count := count + 1;
    end;
  end;
  return count;
end;

function tokens_in_flight() : 0..SKID_DEPTH+5;
var
  count : 0..SKID_DEPTH+5;
begin
  count := skid_count;
  if address_stage.valid then count := count + 1; end;
  if sample_stage.valid then count := count + 1; end;
  if dout_stage.valid then count := count + 1; end;
  if secded_stage.valid then count := count + 1; end;
  return count;
end;

-- an entry is in use while the read pointer or a read not yet sampled refers to it
function entry_busy(entry : entry_t) : boolean;
begin
  return (reading & read_entry = entry) |
         (address_stage.valid & address_stage.seq = entry & address_stage.kind = DATA);
end;

function empty_token() : token_t;
var
  token : token_t;
begin
  undefine token;
  token.valid := false;
  return token;
end;

-- frame table release

-- the router keeps every region full, so the write FIFO refills a slot as soon as
-- its frame is released. The slot must then be neither read nor still in a read.
procedure free_entry(entry : entry_t);
var
  v : vc_t;
  s : slot_t;
begin
  v := table[entry].vc;
  s := table[entry].slot;
  assert region[v][s].state = LIVE "released entry does not own a live slot";
  assert !entry_busy(entry) "region slot rewritten while it is read";
  region[v][s].state := QUEUED;
  region[v][s].length := MAX_FRAME;
  assert fill_slot[v] = s "write FIFO fills the slots of a VC out of order";
  fill_slot[v] := (fill_slot[v] + 1) % SLOTS_PER_VC;
  undefine table[entry];
  table[entry].valid := false;
end;

-- every stored sequence number counts from the oldest frame, so a release turns
-- the whole state by one. A frame released with words still in flight keeps a
-- number behind the window that no live frame has.
procedure rotate_window();
begin
  for i := 0 to TABLE_SIZE-2 do
    table[i] := table[i+1];
  end;
  undefine table[TABLE_SIZE-1];
  table[TABLE_SIZE-1].valid := false;
  live_count := live_count - 1;
  if address_stage.valid then address_stage.seq := (address_stage.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  if sample_stage.valid then sample_stage.seq := (sample_stage.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  if dout_stage.valid then dout_stage.seq := (dout_stage.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  if secded_stage.valid then secded_stage.seq := (secded_stage.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  for i := 0 to SKID_DEPTH-1 do
    if skid[i].valid then skid[i].seq := (skid[i].seq + SEQ_MOD - 1) % SEQ_MOD; end;
  end;
  if selected_token.valid then selected_token.seq := (selected_token.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  if reading then read_entry := (read_entry + SEQ_MOD - 1) % SEQ_MOD; end;
  if order_known then order_entry := (order_entry + SEQ_MOD - 1) % SEQ_MOD; end;
  if received.valid then received.seq := (received.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  if decoded.valid then decoded.seq := (decoded.seq + SEQ_MOD - 1) % SEQ_MOD; end;
  far_expected := (far_expected + SEQ_MOD - 1) % SEQ_MOD;
end;

procedure release_acked();
begin
  -- release from the oldest entry in link order while it is acknowledged and idle
  for n := 1 to TABLE_SIZE do
    if live_count > 0 then
      if table[0].acked & (RELEASE_RULE = 0 | !entry_busy(0)) then
        free_entry(0);
        rotate_window();
      end;
    end;
  end;
end;

procedure acknowledge(count : entry_count_t);
begin
  for n := 0 to TABLE_SIZE-1 do
    if n < count then
      assert table[n].valid & table[n].edf_written "acknowledged frame was never sent";
      table[n].acked := true;
    end;
  end;
  release_acked();
end;

procedure flush_pipeline();
begin
  address_stage := empty_token();
  sample_stage := empty_token();
  dout_stage := empty_token();
  secded_stage := empty_token();
  for i := 0 to SKID_DEPTH-1 do
    skid[i] := empty_token();
  end;
  skid_count := 0;
  if selected = FRAME_WORD then
    selected := NONE;
    selected_token := empty_token();
  end;
end;

-- abandon the frame being read, and give a first-time frame its queue back

procedure abandon_frame();
var
  entry : entry_t;
  v : vc_t;
begin
  if reading & !read_replay then
    assert live(read_entry) "read pointer on a released frame";
    entry := read_entry;
    v := table[entry].vc;
    region[v][table[entry].slot].state := QUEUED;
    send_slot[v] := table[entry].slot;
    undefine table[entry];
    table[entry].valid := false;
    live_count := live_count - 1;
  end;
  reading := false;
  undefine read_entry;
  undefine read_word;
  undefine read_replay;
  undefine read_first;
end;

procedure start_replay(target : seq_t);
begin
  replaying := false;
  if live(target) & !table[target].acked then
    reading := true;
    read_entry := target;
    read_word := 0;
    read_replay := true;
    read_first := true;
    replaying := true;
    order_known := true;
    order_entry := target;
    order_kind := SDF;
    undefine order_index;
  else
    order_known := false;
    undefine order_entry;
    undefine order_kind;
    undefine order_index;
    nack_pending := false;
    nack_age := 0;
  end;
end;

-- one core clock cycle

ruleset rx_kind : 0..3; rx_distance : entry_count_t; control_request : boolean; drain : boolean do
rule "clock"
  -- inputs the far end and the router can give in this cycle
  (rx_kind = 0 | rx_kind = 3 -> rx_distance = 0) &
  -- the ACK time-out enters where a received NACK of the oldest frame would; with
  -- every region full, 4,096 cycles without a release leave the window full, every
  -- frame sent and the FIFO and pipeline empty
  (rx_kind = 3 -> live_count = TABLE_SIZE & !nack_pending & !reading & fifo_count = 0 &
                  tokens_in_flight() = 0 & selected = NONE &
                  forall e : entry_t do table[e].edf_written endforall) &
  -- the lane gives at most one word per lane word time, so two received control
  -- words are never closer than this
  (rx_kind != 0 -> !received.valid & !decoded.valid) &
  (rx_kind = 1 -> rx_distance < live_count) &
  (rx_kind = 2 -> rx_distance <= live_count & !nack_pending & !first_in_fifo &
                  !(received.valid & received.kind = NACK) & !(decoded.valid & decoded.kind = NACK)) &
  (drain -> fifo_count > 0 & lane_wait >= LANE_MIN - 1) &
  (!drain & fifo_count > 0 -> lane_wait < LANE_MAX - 1) &
  -- the far end acknowledges only frames that it has received whole
  (rx_kind = 1 | rx_kind = 2 -> forall n : 0..TABLE_SIZE-1 do
                     n < rx_distance -> table[n].edf_written endforall) &
  (rx_kind = 1 -> table[rx_distance].edf_written) &
  -- the far end's expected sequence number never goes back
  (rx_kind = 1 | rx_kind = 2 -> rx_distance + (rx_kind = 1 ? 1 : 0) >= far_expected)
==>
var
  free : fifo_t;
  candidate : token_t;
  from_skid : boolean;
  secded_taken : boolean;
  write_first : boolean;
  v : vc_t;
  entry : entry_t;
  distance : 0..SEQ_MOD-1;
  lookup : control_t;
begin
  -- receive crossing output, decode, and the word for this cycle's lookup
  lookup := decoded;
  decoded := received;
  undefine received;
  received.valid := rx_kind != 0;
  if rx_kind != 0 then
    received.seq := rx_distance;
    if rx_kind = 3 then
      received.kind := TIMEOUT;
    else
      received.kind := rx_kind = 1 ? ACK : NACK;
      far_expected := (rx_distance + (rx_kind = 1 ? 1 : 0)) % SEQ_MOD;
    end;
  end;

  -- FIFO write of the word selected last cycle
  write_first := false;
  if selected != NONE then
    assert fifo_count < FIFO_DEPTH "transmit crossing FIFO overflow";
    fifo_count := fifo_count + 1;
    if selected = FRAME_WORD then
      if order_known then
        assert selected_token.seq = order_entry & selected_token.kind = order_kind &
               (selected_token.kind != DATA | selected_token.index = order_index)
          "frame words leave out of link order";
      end;
      order_known := true;
      order_entry := selected_token.seq;
      if selected_token.kind = SDF then
        order_kind := DATA;
        order_index := 1;
      elsif selected_token.kind = DATA & !selected_token.last then
        order_index := selected_token.index + 1;
      elsif selected_token.kind = DATA then
        order_kind := EDF;
        undefine order_index;
      else
        if live(selected_token.seq) then
          table[selected_token.seq].edf_written := true;
        end;
        order_entry := next_seq(selected_token.seq);
        order_kind := SDF;
      end;
      if selected_token.first then
        write_first := true;
        first_in_fifo := true;
        first_position := fifo_count;
      end;
    end;
  end;
  selected := NONE;
  selected_token := empty_token();

  -- lane drain
  if drain then
    fifo_count := fifo_count - 1;
    lane_wait := 0;
    if first_in_fifo then
      if first_position = 1 then
        first_in_fifo := false;
        undefine first_position;
      else
        first_position := first_position - 1;
      end;
    end;
  elsif lane_wait < LANE_MAX then
    lane_wait := lane_wait + 1;
  end;

  -- retry loop bound
  if nack_pending then
    if write_first then
      nack_pending := false;
      nack_age := 0;
    else
      assert nack_age < LOOP_BOUND "first replayed word later than the loop bound";
      nack_age := nack_age + 1;
    end;
  end;

  -- word selection by priority, each kind while the FIFO has the room it needs
  free := FIFO_DEPTH - fifo_count;
  from_skid := skid_count > 0;
  candidate := from_skid ? skid[0] : secded_stage;
  if candidate.valid & candidate.first & free >= 1 then
    selected := FRAME_WORD;
  elsif control_waiting & free >= 2 then
    selected := CONTROL_WORD;
    control_waiting := false;
  elsif candidate.valid & !candidate.first & free >= 3 then
    selected := FRAME_WORD;
  end;
  secded_taken := false;
  if selected = FRAME_WORD then
    selected_token := candidate;
    if from_skid then
      for i := 0 to SKID_DEPTH-2 do
        skid[i] := skid[i+1];
      end;
      skid_count := skid_count - 1;
      skid[skid_count] := empty_token();
    else
      secded_taken := true;
    end;
  end;

  -- a word that selection did not take waits in the skid queue; without it the
  -- next word overwrites the SEC-DED register
  if secded_stage.valid & !secded_taken then
    assert CREDIT_RULE = 1 "frame word lost at word selection";
    assert skid_count < SKID_DEPTH "skid queue overflow";
    skid[skid_count] := secded_stage;
    skid_count := skid_count + 1;
  end;

  -- SRAM read pipeline
  secded_stage := dout_stage;
  dout_stage := sample_stage;
  sample_stage := address_stage;
  address_stage := empty_token();
  if sample_stage.valid & sample_stage.kind = DATA then
    assert live(sample_stage.seq) "SRAM read of a released frame";
  end;

  -- read issue from the read pointer loaded in an earlier cycle
  if reading & (read_first | (CREDIT_RULE = 0 & free >= 3) | (CREDIT_RULE = 1 & tokens_in_flight() < SKID_DEPTH)) then
    assert live(read_entry) "read pointer on a released frame";
    address_stage.valid := true;
    address_stage.seq := read_entry;
    address_stage.first := read_first;
    address_stage.last := false;
    if read_word = 0 then
      address_stage.kind := SDF;
    elsif read_word <= table[read_entry].length then
      address_stage.kind := DATA;
      address_stage.index := read_word;
      address_stage.last := read_word = table[read_entry].length;
    else
      address_stage.kind := EDF;
    end;
    read_first := false;
    if read_word <= table[read_entry].length then
      read_word := read_word + 1;
    elsif read_replay & next_seq(read_entry) < live_count then
      -- the EDF ends the frame, and a replay goes on with the next live frame
      read_entry := next_seq(read_entry);
      read_word := 0;
    else
      replaying := false;
      reading := false;
      undefine read_entry;
      undefine read_word;
      undefine read_replay;
      undefine read_first;
    end;
  end;

  -- start of a new frame when no replay is in progress
  if !reading & !replaying & live_count < TABLE_SIZE then
    for n := 1 to VC_COUNT do
      v := (last_vc + n) % VC_COUNT;
      if !reading & region[v][send_slot[v]].state = QUEUED & vc_live(v) < SLOTS_PER_VC then
        entry := live_count;
        assert !table[entry].valid "new frame takes a live frame-table entry";
        table[entry].valid := true;
        table[entry].vc := v;
        table[entry].slot := send_slot[v];
        table[entry].length := region[v][send_slot[v]].length;
        table[entry].edf_written := false;
        table[entry].acked := false;
        region[v][send_slot[v]].state := LIVE;
        send_slot[v] := (send_slot[v] + 1) % SLOTS_PER_VC;
        live_count := live_count + 1;
        last_vc := v;
        reading := true;
        read_entry := entry;
        read_word := 0;
        read_replay := false;
        read_first := false;
      end;
    end;
  end;

  -- look up the word decoded last cycle
  if lookup.valid then
    distance := lookup.seq;
    if lookup.kind = ACK then
      if distance < live_count then
        acknowledge(distance + 1);
      end;
    elsif lookup.kind = TIMEOUT then
      abandon_frame();
      flush_pipeline();
      start_replay(0);
    elsif distance <= live_count then
      abandon_frame();
      flush_pipeline();
      acknowledge(distance);
      -- the far end dropped every frame from the one named, so none of them can
      -- be acknowledged before it is sent again
      for e : entry_t do
        if e < live_count & !table[e].acked then
          table[e].edf_written := false;
        end;
      end;
      start_replay(0);
    else
      assert false "NACK outside the window of live frames";
    end;
  end;
  release_acked();

  if rx_kind = 2 then
    nack_pending := true;
    nack_age := 1;
  end;
  if control_request then
    control_waiting := true;
  end;

end;
end;

startstate
begin
  undefine received;
  received.valid := false;
  undefine decoded;
  decoded.valid := false;
  for e : entry_t do
    undefine table[e];
    table[e].valid := false;
  end;
  live_count := 0;
  for v : vc_t do
    for s : slot_t do
      region[v][s].state := QUEUED;
      region[v][s].length := MAX_FRAME;
    end;
    fill_slot[v] := 0;
    send_slot[v] := 0;
  end;
  last_vc := VC_COUNT - 1;
  reading := false;
  undefine read_entry;
  undefine read_word;
  undefine read_replay;
  undefine read_first;
  replaying := false;
  address_stage := empty_token();
  sample_stage := empty_token();
  dout_stage := empty_token();
  secded_stage := empty_token();
  for i := 0 to SKID_DEPTH-1 do
    skid[i] := empty_token();
  end;
  skid_count := 0;
  selected := NONE;
  selected_token := empty_token();
  control_waiting := false;
  fifo_count := 0;
  lane_wait := LANE_MAX;
  nack_age := 0;
  nack_pending := false;
  first_in_fifo := false;
  undefine first_position;
  order_known := false;
  undefine order_entry;
  undefine order_kind;
  undefine order_index;
  far_expected := 0;
end;

-- properties

invariant "live frames fill the table from its oldest entry"
  forall e : entry_t do table[e].valid = (e < live_count) endforall;

ruleset v : vc_t do
  invariant "each VC owns at most its two slots"
    vc_live(v) <= SLOTS_PER_VC;

  invariant "each live slot has exactly one frame-table entry"
    forall s : slot_t do
      (region[v][s].state = LIVE) =
      (exists e : entry_t do table[e].valid & table[e].vc = v & table[e].slot = s endexists)
    endforall;
end;
