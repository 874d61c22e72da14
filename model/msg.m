-- Slot ownership and pairing between the decoders, dls_top and the composer

const
  -- sizes
  SLOTS : 3;
  POCS : 4;
  REORDER_DEPTH : 1;
  PICTURES : 3;
  JOBS : 2;

  -- Sequences in play at once, counted from the oldest. Descriptors
  -- number them from FIRST_SEQ modulo 16.
  SPREAD : 3;
  FIRST_SEQ : 15;

  -- Reset configuration: core resets per run, metadata packets, restart
  -- beats in normal operation, and beats and fetch steps taken apart.
  MAX_RESETS : 0;
  METADATA : false;
  RESTARTS_IN_OPERATION : false;
  DETAILED : false;

  -- Broken variant: each decoder counts its own sequences in a toggled
  -- epoch bit instead of sending the programme's sequence number.
  EPOCH_BIT : false;

  BASE : 0;
  ENH : 1;
  OLD_PICTURE : 0;

type
  layer_t : 0..1;
  slot_t : scalarset(SLOTS);
  seq_t : 0..15;
  poc_t : 0..POCS-1;
  index_t : 0..SPREAD-1;
  picture_t : 0..SPREAD*POCS;
  job_t : 0..JOBS-1;
  job_count_t : 0..JOBS;

  beat_t : enum { HEADER, PLANES };
  ingest_mode_t : enum { DISCARD, EXPECT_HEADER, EXPECT_PLANES };
  slot_state_t : enum { FREE, WAITING, RELEASED };
  phase_t : enum { QUEUED, BASE_DONE, RES_DONE, SHOWING, REPLAYING };

  header_t : record
    slot : slot_t;
    seq : seq_t;
    poc : poc_t;
    eos : boolean;
    meta : boolean;
  end;

  decoder_t : record
    live : boolean;
    restart : boolean;
    owns : array [slot_t] of boolean;
    index : index_t;
    used : array [poc_t] of boolean;
    after_eos : boolean;
    left : 0..PICTURES;
    epoch : 0..1;
    posting : boolean;
    next_beat : beat_t;
    header : header_t;
  end;

  meta_sender_t : record
    restart : boolean;
    active : boolean;
    slot : slot_t;
    owed : array [slot_t] of boolean;
  end;

  entry_t : record
    state : slot_state_t;
    seq : seq_t;
    poc : poc_t;
    ended : boolean;
    meta : boolean;
  end;

  ingest_t : record
    mode : ingest_mode_t;
    header : header_t;
  end;

  meta_ingest_t : record
    mode : ingest_mode_t;
    slot : slot_t;
  end;

  job_rec_t : record
    base_slot : slot_t;
    has_res : boolean;
    enh_slot : slot_t;
    meta : boolean;
    base_picture : picture_t;
    enh_picture : picture_t;
    phase : phase_t;
  end;

  composer_t : record
    frame_open : boolean;
    packet_open : boolean;
    frame_cut : boolean;
    packet_cut : boolean;
  end;

var
  resets : 0..MAX_RESETS;

  -- decoders and picture memory
  decoder : array [layer_t] of decoder_t;
  meta_sender : meta_sender_t;
  mem : array [layer_t] of array [slot_t] of picture_t;

  -- block
  live : array [layer_t] of boolean;
  return_all : array [layer_t] of boolean;
  return_pending : array [layer_t] of array [slot_t] of boolean;
  ingest : array [layer_t] of ingest_t;
  table : array [layer_t] of array [slot_t] of entry_t;
  users : array [slot_t] of job_count_t;
  held_valid : boolean;
  held_slot : slot_t;
  last_valid : boolean;
  last_seq : seq_t;
  last_poc : poc_t;
  last_final : boolean;
  meta_ingest : meta_ingest_t;
  meta_complete : array [slot_t] of boolean;
  meta_store : array [slot_t] of picture_t;
  jobs : array [job_t] of job_rec_t;
  job_count : job_count_t;

  -- composer
  composer : composer_t;

  -- checker state
  held_picture : picture_t;
  last_picture : picture_t;

  -- epoch variant only
  newest_epoch : seq_t;

-- Sequence arithmetic

function same_seq(a : seq_t; b : seq_t) : boolean;
begin
  if EPOCH_BIT then
    return a % 2 = b % 2;
  end;
  return a = b;
end;

-- a is older than b when (b - a) mod 16 is 1 to 7. With epoch bits the
-- newer of two epochs is the one of the last base descriptor.
function older(a : seq_t; b : seq_t) : boolean;
var
  distance : 0..15;
begin
  if EPOCH_BIT then
    return a != b & b = newest_epoch;
  end;
  distance := (b + 16 - a) % 16;
  return distance >= 1 & distance <= 7;
end;

-- Base picture in slot a comes before the one in slot b
function before(a : slot_t; b : slot_t) : boolean;
begin
  if same_seq(table[BASE][a].seq, table[BASE][b].seq) then
    return table[BASE][a].poc < table[BASE][b].poc;
  end;
  return older(table[BASE][a].seq, table[BASE][b].seq);
end;

function seq_field(l : layer_t; k : 0..1) : seq_t;
begin
  if EPOCH_BIT then
    return (decoder[l].epoch + k) % 2;
  end;
  return (FIRST_SEQ + decoder[l].index + k) % 16;
end;

-- Decoder stream rules

-- A base stream never decodes a picture after more than REORDER_DEPTH
-- pictures that follow it in presentation order.
function used_above(l : layer_t; p : poc_t) : 0..POCS;
var
  n : 0..POCS;
begin
  n := 0;
  for q : poc_t do
    if q > p & decoder[l].used[q] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Both streams end in the same sequence: the enhancement decoder runs at
-- most one sequence ahead, never past the base stream's last one, and the
-- base stream's last picture carries eos.
function can_pick(l : layer_t; k : 0..1; p : poc_t; eos : boolean) : boolean;
begin
  if l = ENH then
    if k = 1 then
      return decoder[ENH].index < SPREAD - 1
        & (decoder[ENH].index < decoder[BASE].index
           | (decoder[ENH].index = decoder[BASE].index & decoder[BASE].left > 0));
    end;
    return !decoder[ENH].used[p];
  end;

  if decoder[BASE].left = 1 & (!eos | decoder[BASE].index + k < decoder[ENH].index) then
    return false;
  end;
  if k = 1 then
    return decoder[BASE].index < SPREAD - 1
      & exists q : poc_t do decoder[BASE].used[q] end;
  end;
  if decoder[BASE].after_eos | decoder[BASE].used[p] then
    return false;
  end;
  return used_above(BASE, p) <= REORDER_DEPTH;
end;

-- Block queries

function waiting_count(l : layer_t) : 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if table[l][s].state = WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_seq(l : layer_t; q : seq_t) : boolean;
begin
  return exists s : slot_t do
    table[l][s].state = WAITING & same_seq(table[l][s].seq, q)
  end;
end;

-- Distinct sequences among the layer's waiting pictures, 3 meaning more
-- than two
function seq_count(l : layer_t) : 0..3;
var
  n : 0..3;
  first : seq_t;
  second : seq_t;
begin
  n := 0;
  for s : slot_t do
    if table[l][s].state = WAITING then
      alias q : table[l][s].seq do
        if n = 0 then
          n := 1;
          first := q;
        elsif n = 1 & !same_seq(q, first) then
          n := 2;
          second := q;
        elsif n = 2 & !same_seq(q, first) & !same_seq(q, second) then
          n := 3;
        end;
      end;
    end;
  end;
  return n;
end;

function is_next(s : slot_t) : boolean;
begin
  if table[BASE][s].state != WAITING then
    return false;
  end;
  return forall t : slot_t do
    t = s | table[BASE][t].state != WAITING | !before(t, s)
  end;
end;

function may_release(s : slot_t) : boolean;
begin
  if job_count = JOBS then
    return false;
  end;
  if table[BASE][s].meta & !meta_complete[s] then
    return false;
  end;
  if waiting_count(BASE) > REORDER_DEPTH then
    return true;
  end;
  if table[BASE][s].ended then
    return true;
  end;
  return exists t : slot_t do
    table[BASE][t].state = WAITING & older(table[BASE][s].seq, table[BASE][t].seq)
  end;
end;

function partner(s : slot_t; e : slot_t) : boolean;
begin
  return table[ENH][e].state = WAITING
    & table[BASE][s].state = WAITING
    & same_seq(table[ENH][e].seq, table[BASE][s].seq)
    & table[ENH][e].poc = table[BASE][s].poc;
end;

function droppable(e : slot_t) : boolean;
begin
  if table[ENH][e].state != WAITING | !last_valid then
    return false;
  end;
  if same_seq(table[ENH][e].seq, last_seq) then
    return table[ENH][e].poc <= last_poc | last_final;
  end;
  return !EPOCH_BIT & older(table[ENH][e].seq, last_seq);
end;

-- Block actions

procedure clear_entry(l : layer_t; s : slot_t);
begin
  table[l][s].state := FREE;
  undefine table[l][s].seq;
  undefine table[l][s].poc;
  undefine table[l][s].ended;
  undefine table[l][s].meta;
end;

procedure hand_over(l : layer_t; s : slot_t);
begin
  assert decoder[l].live "return word before the return-all word";
  assert !decoder[l].owns[s] "slot returned to a decoder that owns it";
  decoder[l].owns[s] := true;
  undefine mem[l][s];
end;

-- A return word reaches the decoder in the step that decides it, since a
-- delay on the return link only postpones the decoder's next write. Only
-- returns decided before both return-all words have gone wait.
procedure give_back(l : layer_t; s : slot_t);
begin
  assert table[l][s].state != FREE "return of a free slot";
  clear_entry(l, s);
  if l = BASE then
    meta_complete[s] := false;
    undefine meta_store[s];
  end;
  if return_all[BASE] | return_all[ENH] then
    return_pending[l][s] := true;
  else
    hand_over(l, s);
  end;
end;

-- Standing drop rule, applied wherever the release registers or the
-- enhancement table change
procedure drop_stale();
begin
  for e : slot_t do
    if droppable(e) then
      give_back(ENH, e);
    end;
  end;
end;

procedure release_enh_if_done(e : slot_t);
begin
  if table[ENH][e].state = RELEASED & users[e] = 0 & !(held_valid & held_slot = e) then
    give_back(ENH, e);
  end;
end;

procedure retire_job();
begin
  if job_count = 2 then
    jobs[0] := jobs[1];
  end;
  job_count := job_count - 1;
  undefine jobs[job_count];
end;

procedure release(s : slot_t; has_res : boolean; e : slot_t; pair : boolean);
var
  picture : picture_t;
begin
  -- strict order also catches a picture released twice
  picture := mem[BASE][s];
  if !isundefined(last_picture) then
    assert last_picture < picture "base pictures out of order";
  end;
  last_picture := picture;

  table[BASE][s].state := RELEASED;
  last_valid := true;
  last_seq := table[BASE][s].seq;
  last_poc := table[BASE][s].poc;
  last_final := table[BASE][s].ended & !holds_seq(BASE, last_seq);

  jobs[job_count].base_slot := s;
  jobs[job_count].has_res := has_res;
  jobs[job_count].meta := table[BASE][s].meta;
  jobs[job_count].base_picture := picture;
  jobs[job_count].phase := QUEUED;

  if pair then
    assert mem[ENH][e] = picture "base picture paired with another picture";
    table[ENH][e].state := RELEASED;
    users[e] := users[e] + 1;
    jobs[job_count].enh_slot := e;
    jobs[job_count].enh_picture := mem[ENH][e];
    if held_valid then
      held_valid := false;
      release_enh_if_done(held_slot);
    end;
    held_valid := true;
    held_slot := e;
    held_picture := mem[ENH][e];
  elsif has_res then
    users[held_slot] := users[held_slot] + 1;
    jobs[job_count].enh_slot := held_slot;
    jobs[job_count].enh_picture := held_picture;
  end;

  job_count := job_count + 1;
  drop_stale();
end;

-- Everything a core reset clears; the decoders and memories keep their state.
procedure reset_block();
begin
  for l : layer_t do
    live[l] := false;
    return_all[l] := true;
    ingest[l].mode := DISCARD;
    undefine ingest[l].header;
    for s : slot_t do
      clear_entry(l, s);
      return_pending[l][s] := false;
    end;
  end;
  for s : slot_t do
    users[s] := 0;
    meta_complete[s] := false;
    undefine meta_store[s];
  end;
  held_valid := false;
  undefine held_slot;
  undefine held_picture;
  last_valid := false;
  undefine last_seq;
  undefine last_poc;
  undefine last_final;
  meta_ingest.mode := DISCARD;
  undefine meta_ingest.slot;
  undefine newest_epoch;
  undefine jobs;
  job_count := 0;
end;

function index_of(p : picture_t) : index_t;
begin
  return (p - 1) / POCS;
end;

function moved(p : picture_t; shift : index_t) : picture_t;
begin
  if p = OLD_PICTURE | index_of(p) < shift then
    return OLD_PICTURE;
  end;
  return p - shift * POCS;
end;

-- Sequences are numbered from the oldest one still in play, so the state
-- does not grow with the length of the run. Every rule that can retire
-- the oldest sequence ends with this renumbering. Sequence numbers in
-- descriptors move with it, which the block cannot observe because it
-- only compares them modulo 16. A paired enhancement picture keeps no
-- sequence in play. Once its sequence is gone it is OLD_PICTURE, which is
-- enough to check that its slot is not written while it can be repeated.
procedure renumber();
var
  low : index_t;
begin
  low := SPREAD - 1;
  for l : layer_t do
    if decoder[l].left > 0 & decoder[l].index < low then
      low := decoder[l].index;
    end;
  end;
  for l : layer_t do
    for s : slot_t do
      if !isundefined(mem[l][s])
        & mem[l][s] != OLD_PICTURE
        & !(l = ENH & table[ENH][s].state = RELEASED)
        & index_of(mem[l][s]) < low then
        low := index_of(mem[l][s]);
      end;
    end;
  end;
  if !isundefined(last_picture) & index_of(last_picture) < low then
    low := index_of(last_picture);
  end;
  for j : job_t do
    if j < job_count & index_of(jobs[j].base_picture) < low then
      low := index_of(jobs[j].base_picture);
    end;
  end;
  if low = 0 then
    return;
  end;

  -- a finished decoder's sequence only bounds the other one from below
  for l : layer_t do
    if decoder[l].index < low then
      decoder[l].index := 0;
    else
      decoder[l].index := decoder[l].index - low;
    end;
    for s : slot_t do
      if !isundefined(mem[l][s]) then
        mem[l][s] := moved(mem[l][s], low);
      end;
    end;
  end;
  if !isundefined(last_picture) then
    last_picture := moved(last_picture, low);
  end;
  if !isundefined(held_picture) then
    held_picture := moved(held_picture, low);
  end;
  for s : slot_t do
    if !isundefined(meta_store[s]) then
      meta_store[s] := moved(meta_store[s], low);
    end;
  end;
  for j : job_t do
    if j < job_count then
      jobs[j].base_picture := moved(jobs[j].base_picture, low);
      if jobs[j].has_res then
        jobs[j].enh_picture := moved(jobs[j].enh_picture, low);
      end;
    end;
  end;

  -- epoch bits do not move
  if EPOCH_BIT then
    return;
  end;
  for l : layer_t do
    for s : slot_t do
      if table[l][s].state != FREE then
        table[l][s].seq := (table[l][s].seq + 16 - low) % 16;
      end;
    end;
    if decoder[l].posting then
      decoder[l].header.seq := (decoder[l].header.seq + 16 - low) % 16;
    end;
    if ingest[l].mode = EXPECT_PLANES then
      ingest[l].header.seq := (ingest[l].header.seq + 16 - low) % 16;
    end;
  end;
  if last_valid then
    last_seq := (last_seq + 16 - low) % 16;
  end;
end;

-- Start: the block has just left reset and owes both return-all words

startstate "reset released"
begin
  resets := 0;
  for l : layer_t do
    decoder[l].live := false;
    decoder[l].restart := false;
    for s : slot_t do
      decoder[l].owns[s] := false;
      undefine mem[l][s];
    end;
    decoder[l].index := 0;
    for p : poc_t do
      decoder[l].used[p] := false;
    end;
    decoder[l].after_eos := false;
    decoder[l].left := PICTURES;
    decoder[l].epoch := 0;
    decoder[l].posting := false;
    undefine decoder[l].next_beat;
    undefine decoder[l].header;
  end;
  meta_sender.restart := false;
  meta_sender.active := false;
  undefine meta_sender.slot;
  for s : slot_t do
    meta_sender.owed[s] := false;
  end;
  reset_block();
  composer.frame_open := false;
  composer.packet_open := false;
  composer.frame_cut := false;
  composer.packet_cut := false;
  undefine last_picture;
end;

-- Descriptor transfers. A beat left offered across a core reset is
-- discarded by the ingest like every beat before the restart beat, so it
-- is not modelled.

-- The ingest holds a header that would make its layer wait on a third
-- sequence.
function header_ready(l : layer_t; seq : seq_t) : boolean;
begin
  return live[l] & !decoder[l].restart & (seq_count(l) < 2 | holds_seq(l, seq));
end;

procedure take_header(l : layer_t);
begin
  assert ingest[l].mode = EXPECT_HEADER "header beat out of place";
  assert table[l][decoder[l].header.slot].state = FREE "descriptor for a slot held by the block";
  decoder[l].owns[decoder[l].header.slot] := false;
  decoder[l].next_beat := PLANES;
  ingest[l].header := decoder[l].header;
  ingest[l].mode := EXPECT_PLANES;
end;

procedure take_planes(l : layer_t);
begin
  assert ingest[l].mode = EXPECT_PLANES "plane word out of place";
  decoder[l].posting := false;
  undefine decoder[l].next_beat;
  undefine decoder[l].header;
  alias h : ingest[l].header; entry : table[l][ingest[l].header.slot] do
    assert entry.state = FREE "descriptor for a slot held by the block";
    entry.state := WAITING;
    entry.seq := h.seq;
    entry.poc := h.poc;
    if l = BASE then
      entry.ended := h.eos;
      entry.meta := h.meta;
      if EPOCH_BIT then
        newest_epoch := h.seq;
      end;

      -- eos closes its sequence for every waiting picture of it
      if h.eos then
        for t : slot_t do
          if table[BASE][t].state = WAITING & same_seq(table[BASE][t].seq, h.seq) then
            table[BASE][t].ended := true;
          end;
        end;
      end;
    end;
  end;
  ingest[l].mode := EXPECT_HEADER;
  undefine ingest[l].header;
  if l = ENH then
    drop_stale();
  end;
end;

-- Decoders. Without DETAILED a picture is decoded and its whole descriptor
-- accepted in one step.

function may_decode(l : layer_t; s : slot_t; k : 0..1; p : poc_t; eos : boolean) : boolean;
begin
  return decoder[l].owns[s]
    & !decoder[l].posting
    & decoder[l].left > 0
    & decoder[l].live
    & can_pick(l, k, p, eos)
    & (DETAILED | header_ready(l, seq_field(l, k)));
end;

procedure decode(l : layer_t; s : slot_t; k : 0..1; p : poc_t; eos : boolean; meta : boolean);
begin
  decoder[l].header.slot := s;
  decoder[l].header.seq := seq_field(l, k);
  decoder[l].header.poc := p;
  decoder[l].header.eos := eos;
  decoder[l].header.meta := meta;

  if k = 1 then
    decoder[l].index := decoder[l].index + 1;
    if EPOCH_BIT then
      decoder[l].epoch := 1 - decoder[l].epoch;
    end;
    for q : poc_t do
      decoder[l].used[q] := false;
    end;
  end;
  decoder[l].used[p] := true;
  decoder[l].after_eos := eos;
  decoder[l].left := decoder[l].left - 1;

  mem[l][s] := 1 + decoder[l].index * POCS + p;

  decoder[l].posting := true;
  decoder[l].next_beat := HEADER;
  if meta then
    meta_sender.owed[s] := true;
  end;
  if !DETAILED then
    take_header(l);
    take_planes(l);
  end;
  renumber();
end;

ruleset s : slot_t; k : 0..1; p : poc_t; eos : boolean; meta : boolean do
  rule "decode a base picture"
    (METADATA | !meta) & may_decode(BASE, s, k, p, eos)
  ==>
  begin
    decode(BASE, s, k, p, eos, meta);
  end;
end;

ruleset s : slot_t; k : 0..1; p : poc_t do
  rule "decode an enhancement picture"
    may_decode(ENH, s, k, p, false)
  ==>
  begin
    decode(ENH, s, k, p, false, false);
  end;
end;

ruleset l : layer_t do
  rule "restart beat"
    live[l] & decoder[l].restart
  ==>
  begin
    decoder[l].restart := false;
    ingest[l].mode := EXPECT_HEADER;
    undefine ingest[l].header;
  end;

  rule "header beat"
    DETAILED
    & decoder[l].posting
    & decoder[l].next_beat = HEADER
    & header_ready(l, decoder[l].header.seq)
  ==>
  begin
    take_header(l);
  end;

  rule "plane beats"
    DETAILED
    & live[l]
    & !decoder[l].restart
    & decoder[l].posting
    & decoder[l].next_beat = PLANES
  ==>
  begin
    take_planes(l);
  end;

  -- A restart beat in normal operation takes the slot back, and the
  -- decoder posts the descriptor again from its header.
  rule "abandon descriptor"
    RESTARTS_IN_OPERATION
    & !decoder[l].restart
    & decoder[l].posting
    & decoder[l].next_beat = PLANES
  ==>
  begin
    decoder[l].restart := true;
    decoder[l].next_beat := HEADER;
    decoder[l].owns[decoder[l].header.slot] := true;
  end;
end;

-- Metadata input

rule "metadata restart beat"
  live[BASE] & meta_sender.restart
==>
begin
  meta_sender.restart := false;
  meta_ingest.mode := EXPECT_HEADER;
  undefine meta_ingest.slot;
end;

ruleset s : slot_t do
  rule "metadata header beat"
    live[BASE]
    & !meta_sender.restart
    & !meta_sender.active
    & meta_sender.owed[s]
  ==>
  begin
    assert meta_ingest.mode = EXPECT_HEADER "metadata header out of place";
    meta_sender.active := true;
    meta_sender.slot := s;
    meta_ingest.slot := s;
    meta_ingest.mode := EXPECT_PLANES;
  end;
end;

rule "metadata data beats"
  live[BASE] & !meta_sender.restart & meta_sender.active
==>
begin
  assert meta_ingest.mode = EXPECT_PLANES "metadata data out of place";
  assert table[BASE][meta_ingest.slot].state != RELEASED "metadata written for a released picture";
  meta_store[meta_ingest.slot] := mem[BASE][meta_sender.slot];
  meta_complete[meta_ingest.slot] := true;
  meta_sender.owed[meta_sender.slot] := false;
  meta_sender.active := false;
  undefine meta_sender.slot;
  meta_ingest.mode := EXPECT_HEADER;
  undefine meta_ingest.slot;
end;

rule "abandon metadata packet"
  RESTARTS_IN_OPERATION & !meta_sender.restart & meta_sender.active
==>
begin
  meta_sender.restart := true;
  meta_sender.active := false;
  undefine meta_sender.slot;
end;

-- Slot return link

ruleset l : layer_t do
  rule "return-all word"
    return_all[l] & (l = BASE | !return_all[BASE])
  ==>
  begin
    return_all[l] := false;
    live[l] := true;

    -- the decoder drops whatever it was sending and owes a restart beat
    decoder[l].live := true;
    decoder[l].restart := true;
    decoder[l].posting := false;
    undefine decoder[l].next_beat;
    undefine decoder[l].header;
    for s : slot_t do
      decoder[l].owns[s] := true;
      undefine mem[l][s];
    end;
    if l = BASE then
      -- pictures cut by the reset are lost, and the stream must still end
      -- with eos to flush what follows
      if decoder[BASE].left = 0 then
        decoder[BASE].left := 1;
      end;
      meta_sender.restart := true;
      meta_sender.active := false;
      undefine meta_sender.slot;
      for s : slot_t do
        meta_sender.owed[s] := false;
      end;
    end;
    renumber();
  end;
end;

ruleset l : layer_t; s : slot_t do
  rule "return word"
    !return_all[BASE] & !return_all[ENH] & return_pending[l][s]
  ==>
  begin
    return_pending[l][s] := false;
    hand_over(l, s);
    renumber();
  end;
end;

-- Block: release, pairing, timeout and drop

ruleset s : slot_t; e : slot_t do
  rule "release with partner"
    partner(s, e) & is_next(s) & may_release(s)
  ==>
  begin
    release(s, true, e, true);
    renumber();
  end;
end;

-- The timeout is free to expire while a partner waits, which covers a
-- partner that becomes waiting in the timeout cycle.
ruleset s : slot_t do
  rule "release at timeout"
    is_next(s) & may_release(s)
  ==>
  begin
    if held_valid then
      release(s, true, held_slot, false);
    else
      release(s, false, s, false);
    end;
    renumber();
  end;
end;

-- Block: fetch, aligner and metadata replay

-- Each picture takes its steps in one order: last base read beat, last
-- residual read beat, frame start with the first replay word, frame end,
-- last replay word. Reads of the second picture follow those of the first.
-- Without DETAILED the first picture takes all steps at once.

procedure read_base(j : job_t);
begin
  alias job : jobs[j] do
    assert table[BASE][job.base_slot].state = RELEASED "base read from a returned slot";
    assert !isundefined(mem[BASE][job.base_slot]) & mem[BASE][job.base_slot] = job.base_picture "base read returned another picture";
    if !job.meta then
      give_back(BASE, job.base_slot);
    end;
    if job.has_res then
      job.phase := BASE_DONE;
    else
      job.phase := RES_DONE;
    end;
  end;
end;

procedure read_residual(j : job_t);
begin
  alias job : jobs[j] do
    assert table[ENH][job.enh_slot].state = RELEASED "residual read from a returned slot";
    assert !isundefined(mem[ENH][job.enh_slot]) & mem[ENH][job.enh_slot] = job.enh_picture "residual read returned another picture";
    users[job.enh_slot] := users[job.enh_slot] - 1;
    release_enh_if_done(job.enh_slot);
    job.phase := RES_DONE;
  end;
end;

rule "picture shown"
  !DETAILED & job_count > 0
==>
begin
  read_base(0);
  if jobs[0].has_res then
    read_residual(0);
  end;
  retire_job();
  renumber();
end;

ruleset j : job_t do
  rule "last base read beat"
    DETAILED
    & j < job_count
    & jobs[j].phase = QUEUED
    & (j = 0 | jobs[0].phase != QUEUED)
  ==>
  begin
    read_base(j);
    renumber();
  end;

  rule "last residual read beat"
    DETAILED
    & j < job_count
    & jobs[j].phase = BASE_DONE
    & (j = 0 | (jobs[0].phase != QUEUED & jobs[0].phase != BASE_DONE))
  ==>
  begin
    read_residual(j);
    renumber();
  end;
end;

rule "frame start"
  job_count > 0 & jobs[0].phase = RES_DONE
==>
begin
  alias job : jobs[0] do
    assert !composer.frame_open | composer.frame_cut "frame start inside a picture";
    composer.frame_open := true;
    composer.frame_cut := false;
    if job.meta then
      assert !isundefined(meta_store[job.base_slot]) & meta_store[job.base_slot] = job.base_picture "replay of another picture's metadata";
      assert !composer.packet_open | composer.packet_cut "replay packet inside a packet";
      composer.packet_open := true;
      composer.packet_cut := false;
    end;
    job.phase := SHOWING;
  end;
end;

rule "frame end"
  job_count > 0 & jobs[0].phase = SHOWING
==>
begin
  assert composer.frame_open "frame end outside a picture";
  composer.frame_open := false;
  if jobs[0].meta then
    jobs[0].phase := REPLAYING;
  else
    retire_job();
  end;
end;

rule "last replay word"
  job_count > 0 & jobs[0].phase = REPLAYING
==>
begin
  alias job : jobs[0] do
    assert !isundefined(meta_store[job.base_slot]) & meta_store[job.base_slot] = job.base_picture "replay of another picture's metadata";
    assert composer.packet_open "replay word outside a packet";
    composer.packet_open := false;
    give_back(BASE, job.base_slot);
  end;
  retire_job();
  renumber();
end;

-- Core reset alone

rule "core reset"
  resets < MAX_RESETS
==>
begin
  resets := resets + 1;
  reset_block();
  undefine last_picture;

  if composer.frame_open then
    composer.frame_cut := true;
  end;
  if composer.packet_open then
    composer.packet_cut := true;
  end;
  renumber();
end;

-- Properties

invariant "slot owned by the decoder and the block"
  forall l : layer_t do
    forall s : slot_t do
      !(decoder[l].owns[s] & (table[l][s].state != FREE | return_pending[l][s]))
    end
  end;

invariant "residual users match the jobs"
  forall e : slot_t do
    users[e] = 0
    | (table[ENH][e].state = RELEASED
       & exists j : job_t do
           j < job_count
           & jobs[j].has_res
           & jobs[j].enh_slot = e
           & (jobs[j].phase = QUEUED | jobs[j].phase = BASE_DONE)
         end)
  end;

-- A run ends only when both streams are finished and every slot is back
-- with its decoder, except the held enhancement picture. Any other state
-- without a successor is reported as a deadlock.
rule "both streams finished"
  job_count = 0
  & !decoder[BASE].posting
  & !decoder[ENH].posting
  & decoder[BASE].left = 0
  & forall s : slot_t do
      decoder[BASE].owns[s] & (decoder[ENH].owns[s] | (held_valid & held_slot = s))
    end
==>
begin
end;
