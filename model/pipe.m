-- Pairing pipeline of dls_pairing, one core cycle per clock rule

const
  SLOTS : 3;
  POCS : 3;
  SEQUENCES : 2;
  PICTURES : 3;
  MAX_TIMEOUT : 1;

  -- Cycles from the acceptance of a descriptor's last beat to its
  -- bl_desc_valid or el_desc_valid pulse: one in the input register and
  -- one for the slot RAM write.
  INGEST_DELAY : 2;

  -- Writes after the search read that make its result unusable:
  -- 0 none (broken variant), 1 descriptor writes only, 2 descriptor
  -- writes and the decision's own release.
  STALE_WRITES : 2;

  -- true asserts that no partner at all is waiting at a timeout, which
  -- fails and shows the cycles in which a late partner is missed.
  STRICT_TIMEOUT : false;

  -- Cycles with the fetch ready and no new descriptor, once the base
  -- stream has ended, after which the tables must have drained.
  DRAIN_CYCLES : 24;

type
  base_slot_t : scalarset(SLOTS);
  enh_slot_t : scalarset(SLOTS);
  seq_t : 0..SEQUENCES-1;
  poc_t : 0..POCS-1;
  delay_t : 1..INGEST_DELAY;
  step_t : enum { BASE_INPUT, ENH_INPUT, CLOCK };
  slot_state_t : enum { FREE, WAITING, RELEASED };

  base_desc_t : record
    valid : boolean;
    slot : base_slot_t;
    seq : seq_t;
    poc : poc_t;
    eos : boolean;
  end;

  enh_desc_t : record
    valid : boolean;
    slot : enh_slot_t;
    seq : seq_t;
    poc : poc_t;
  end;

  base_entry_t : record
    state : slot_state_t;
    seq : seq_t;
    poc : poc_t;
    ended : boolean;
  end;

  enh_entry_t : record
    state : slot_state_t;
    seq : seq_t;
    poc : poc_t;
    fresh : boolean;
  end;

  decoder_t : record
    seq : seq_t;
    used : array [poc_t] of boolean;
    after_eos : boolean;
    left : 0..PICTURES;
    gap : 0..2;
  end;

  result_t : record
    valid : boolean;
    stale : boolean;
    slot : base_slot_t;
    seq : seq_t;
    poc : poc_t;
    ready : boolean;
    found : boolean;
    partner : enh_slot_t;
  end;

var
  depth : 0..1;
  timeout : 0..MAX_TIMEOUT;
  step : step_t;

  -- decoders and the descriptors they complete in this cycle
  base_decoder : decoder_t;
  enh_decoder : decoder_t;
  base_accepted : base_desc_t;
  enh_accepted : enh_desc_t;

  -- ingest pipelines up to the desc_valid pulse
  base_ingest : array [delay_t] of base_desc_t;
  enh_ingest : array [delay_t] of enh_desc_t;

  -- slot tables
  base_table : array [base_slot_t] of base_entry_t;
  enh_table : array [enh_slot_t] of enh_entry_t;

  -- search, match and decision
  search : result_t;
  match : result_t;
  timing : boolean;
  timer : 0..MAX_TIMEOUT;
  last_valid : boolean;
  last_seq : seq_t;
  last_poc : poc_t;
  last_final : boolean;
  held_valid : boolean;
  held_slot : enh_slot_t;
  quiet : 0..DRAIN_CYCLES;

-- Table queries

function before(a_seq : seq_t; a_poc : poc_t; b_seq : seq_t; b_poc : poc_t) : boolean;
begin
  return a_seq < b_seq | (a_seq = b_seq & a_poc < b_poc);
end;

function waiting_count() : 0..SLOTS;
var
  n : 0..SLOTS;
begin
  n := 0;
  for s : base_slot_t do
    if base_table[s].state = WAITING then
      n := n + 1;
    end;
  end;
  return n;
end;

function base_holds_seq(q : seq_t) : boolean;
begin
  return exists s : base_slot_t do
    base_table[s].state = WAITING & base_table[s].seq = q
  end;
end;

function is_first(s : base_slot_t) : boolean;
begin
  return base_table[s].state = WAITING
    & forall t : base_slot_t do
        t = s
        | base_table[t].state != WAITING
        | !before(base_table[t].seq, base_table[t].poc, base_table[s].seq, base_table[s].poc)
      end;
end;

function drained() : boolean;
begin
  return base_decoder.left = 0
    & (forall x : delay_t do !base_ingest[x].valid & !enh_ingest[x].valid end)
    & (forall s : base_slot_t do base_table[s].state != WAITING end)
    & (forall e : enh_slot_t do
         enh_table[e].state = FREE | (held_valid & held_slot = e)
       end);
end;

function droppable(e : enh_slot_t) : boolean;
begin
  if enh_table[e].state != WAITING | !last_valid then
    return false;
  end;
  if enh_table[e].seq = last_seq then
    return enh_table[e].poc <= last_poc | last_final;
  end;
  return enh_table[e].seq < last_seq;
end;

-- Decoder streams, as in the message model

function used_above(p : poc_t) : 0..POCS;
var
  n : 0..POCS;
begin
  n := 0;
  for q : poc_t do
    if q > p & base_decoder.used[q] then
      n := n + 1;
    end;
  end;
  return n;
end;

function base_can_pick(k : 0..1; p : poc_t; eos : boolean) : boolean;
begin
  alias d : base_decoder do
    if d.left = 0 | d.gap != 0 then
      return false;
    end;
    if d.left = 1 & (!eos | d.seq + k < enh_decoder.seq) then
      return false;
    end;
    if k = 1 then
      return d.seq < SEQUENCES - 1 & exists q : poc_t do d.used[q] end;
    end;
    if d.after_eos | d.used[p] then
      return false;
    end;
    return used_above(p) <= depth;
  end;
end;

function enh_can_pick(k : 0..1; p : poc_t) : boolean;
begin
  alias d : enh_decoder do
    if d.left = 0 | d.gap != 0 then
      return false;
    end;
    if k = 1 then
      return d.seq < SEQUENCES - 1
        & (d.seq < base_decoder.seq | base_decoder.left > 0);
    end;
    return !d.used[p];
  end;
end;

procedure pick(var d : decoder_t; k : 0..1; p : poc_t; eos : boolean);
begin
  if k = 1 then
    d.seq := d.seq + 1;
    for q : poc_t do
      d.used[q] := false;
    end;
  end;
  d.used[p] := true;
  d.after_eos := eos;
  d.left := d.left - 1;
  d.gap := 2;
end;

procedure pause(var d : decoder_t);
begin
  if d.gap > 0 then
    d.gap := d.gap - 1;
  end;
end;

procedure start_decoder(var d : decoder_t);
begin
  d.seq := 0;
  for p : poc_t do
    d.used[p] := false;
  end;
  d.after_eos := false;
  d.left := PICTURES;
  d.gap := 0;
end;

procedure clear_result(var r : result_t);
begin
  undefine r;
  r.valid := false;
end;

-- Start

ruleset d : 0..1; t : 0..MAX_TIMEOUT do
  startstate "reset released"
  begin
    depth := d;
    timeout := t;
    step := BASE_INPUT;
    start_decoder(base_decoder);
    start_decoder(enh_decoder);
    undefine base_accepted;
    base_accepted.valid := false;
    undefine enh_accepted;
    enh_accepted.valid := false;
    for x : delay_t do
      undefine base_ingest[x];
      base_ingest[x].valid := false;
      undefine enh_ingest[x];
      enh_ingest[x].valid := false;
    end;
    for s : base_slot_t do
      undefine base_table[s];
      base_table[s].state := FREE;
    end;
    for e : enh_slot_t do
      undefine enh_table[e];
      enh_table[e].state := FREE;
    end;
    clear_result(search);
    clear_result(match);
    timing := false;
    timer := 0;
    last_valid := false;
    undefine last_seq;
    undefine last_poc;
    undefine last_final;
    held_valid := false;
    undefine held_slot;
    quiet := 0;
  end;
end;

-- Inputs of one cycle, chosen before its clock edge. A base slot takes
-- one picture per run, so base slot returns are left out.

ruleset s : base_slot_t; k : 0..1; p : poc_t; eos : boolean do
  rule "base descriptor accepted"
    step = BASE_INPUT
    & base_table[s].state = FREE
    & !(exists x : delay_t do base_ingest[x].valid & base_ingest[x].slot = s end)
    & base_can_pick(k, p, eos)
  ==>
  begin
    pick(base_decoder, k, p, eos);
    base_accepted.valid := true;
    base_accepted.slot := s;
    base_accepted.seq := base_decoder.seq;
    base_accepted.poc := p;
    base_accepted.eos := eos;
    step := ENH_INPUT;
  end;
end;

rule "no base descriptor"
  step = BASE_INPUT
==>
begin
  pause(base_decoder);
  step := ENH_INPUT;
end;

ruleset e : enh_slot_t; k : 0..1; p : poc_t do
  rule "enhancement descriptor accepted"
    step = ENH_INPUT
    & enh_table[e].state = FREE
    & !(exists x : delay_t do enh_ingest[x].valid & enh_ingest[x].slot = e end)
    & enh_can_pick(k, p)
  ==>
  begin
    pick(enh_decoder, k, p, false);
    enh_accepted.valid := true;
    enh_accepted.slot := e;
    enh_accepted.seq := enh_decoder.seq;
    enh_accepted.poc := p;
    step := CLOCK;
  end;
end;

rule "no enhancement descriptor"
  step = ENH_INPUT
==>
begin
  pause(enh_decoder);
  step := CLOCK;
end;

-- One core cycle. Every stage reads the state at the start of the cycle
-- and all writes land at its end. job_ready says whether the fetch has
-- room for another picture.
ruleset job_ready : boolean do
  rule "clock"
    step = CLOCK
  ==>
  var
    next_search : result_t;
    next_match : result_t;
    base_write : boolean;
    release : boolean;
    pair : boolean;
    drop : array [enh_slot_t] of boolean;
  begin
    -- search: first waiting base picture, all from one table state
    clear_result(next_search);
    for s : base_slot_t do
      if is_first(s) then
        next_search.valid := true;
        next_search.stale := false;
        next_search.slot := s;
        next_search.seq := base_table[s].seq;
        next_search.poc := base_table[s].poc;
        next_search.ready := waiting_count() > depth
          | base_table[s].ended
          | exists t : base_slot_t do
              base_table[t].state = WAITING & base_table[t].seq > base_table[s].seq
            end;
      end;
    end;

    -- match: partner of the registered winner
    next_match := search;
    if search.valid then
      next_match.found := false;
      for e : enh_slot_t do
        if enh_table[e].state = WAITING
          & enh_table[e].seq = search.seq
          & enh_table[e].poc = search.poc then
          next_match.found := true;
          next_match.partner := e;
        end;
      end;
    end;

    -- decision. The timeout starts in the first cycle the picture may be
    -- released, then counts every cycle, also while it is held back.
    release := false;
    pair := false;
    if match.valid & !match.stale & match.ready & job_ready then
      if match.found then
        release := true;
        pair := true;
      elsif timer >= timeout then
        release := true;
      end;
      timing := true;
    end;
    if !release & timing & timer < MAX_TIMEOUT then
      timer := timer + 1;
    end;

    if release then
      alias b : base_table[match.slot] do
        assert b.state = WAITING & b.seq = match.seq & b.poc = match.poc "stale search result: picture no longer waiting";
        assert is_first(match.slot) "stale search result: an earlier picture is waiting";
        if last_valid then
          assert before(last_seq, last_poc, b.seq, b.poc) "base pictures out of order";
        end;
      end;
      if pair then
        alias e : enh_table[match.partner] do
          assert e.state = WAITING & e.seq = match.seq & e.poc = match.poc "stale match result: partner no longer waiting";
        end;
      else
        for e : enh_slot_t do
          if enh_table[e].state = WAITING
            & enh_table[e].seq = match.seq
            & enh_table[e].poc = match.poc then
            assert !STRICT_TIMEOUT & enh_table[e].fresh "timeout with a partner the match could see";
          end;
        end;
      end;
    end;

    -- standing drop rule, against the release registers before this edge
    for e : enh_slot_t do
      drop[e] := droppable(e);
    end;

    -- edge: enhancement table
    for e : enh_slot_t do
      if enh_table[e].state = WAITING then
        enh_table[e].fresh := false;
      end;
      if drop[e] then
        assert !(pair & match.partner = e) "partner dropped in its pairing cycle";
        undefine enh_table[e];
        enh_table[e].state := FREE;
      end;
    end;
    if pair then
      if held_valid then
        undefine enh_table[held_slot];
        enh_table[held_slot].state := FREE;
      end;
      enh_table[match.partner].state := RELEASED;
      undefine enh_table[match.partner].fresh;
      held_valid := true;
      held_slot := match.partner;
    end;
    alias w : enh_ingest[INGEST_DELAY] do
      if w.valid then
        assert enh_table[w.slot].state = FREE "descriptor for a slot held by the block";
        enh_table[w.slot].state := WAITING;
        enh_table[w.slot].seq := w.seq;
        enh_table[w.slot].poc := w.poc;
        enh_table[w.slot].fresh := true;
      end;
    end;

    -- edge: base table and release registers
    if release then
      base_table[match.slot].state := RELEASED;
      last_valid := true;
      last_seq := match.seq;
      last_poc := match.poc;
      last_final := base_table[match.slot].ended & !base_holds_seq(match.seq);
      timing := false;
      timer := 0;
    end;
    base_write := false;
    alias w : base_ingest[INGEST_DELAY] do
      if w.valid then
        assert base_table[w.slot].state = FREE "descriptor for a slot held by the block";
        base_write := true;
        base_table[w.slot].state := WAITING;
        base_table[w.slot].seq := w.seq;
        base_table[w.slot].poc := w.poc;
        base_table[w.slot].ended := w.eos;
        if w.eos then
          for t : base_slot_t do
            if base_table[t].state = WAITING & base_table[t].seq = w.seq then
              base_table[t].ended := true;
            end;
          end;
        end;
      end;
    end;

    -- edge: results in flight become stale
    if (STALE_WRITES >= 1 & base_write) | (STALE_WRITES = 2 & release) then
      if next_search.valid then
        next_search.stale := true;
      end;
      if next_match.valid then
        next_match.stale := true;
      end;
    end;
    search := next_search;
    match := next_match;

    -- drain check
    if drained() | base_decoder.left != 0 | enh_accepted.valid | !job_ready then
      quiet := 0;
    else
      assert quiet < DRAIN_CYCLES "tables do not drain after the base stream ends";
      quiet := quiet + 1;
    end;

    -- edge: ingest pipelines
    for x : delay_t do
      if x < INGEST_DELAY then
        base_ingest[INGEST_DELAY - x + 1] := base_ingest[INGEST_DELAY - x];
        enh_ingest[INGEST_DELAY - x + 1] := enh_ingest[INGEST_DELAY - x];
      end;
    end;
    base_ingest[1] := base_accepted;
    enh_ingest[1] := enh_accepted;
    undefine base_accepted;
    base_accepted.valid := false;
    undefine enh_accepted;
    enh_accepted.valid := false;

    step := BASE_INPUT;
  end;
end;
