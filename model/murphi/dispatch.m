-- Dispatch, credit links and in-order merge of Plumbago-BSD.
-- A stream of five words holds blocks A, B and C and one chance marker candidate
-- at a position chosen at the start. Two lanes with two input credits each decode
-- the candidates they are given, the resolver keeps or cancels them in stream
-- order, and the merger drains kept blocks in order. Any lane may fail a block,
-- and a core reset may strike at any time.

const
  LANES: 2;
  CREDITS: 2;
  WORDS: 5;
  ENDPOS: 10;          -- positions are half words; 10 is the end marker
  CANDS: 4;            -- A, B, C and the chance candidate
  OUTWORDS: 2;         -- output words of a block

type
  lane_t: 0..LANES-1;
  lane_opt_t: 0..LANES;              -- LANES: none
  word_t: 0..WORDS;                  -- WORDS: stream sent
  pos_t: 0..ENDPOS;
  cand_t: 0..CANDS-1;
  cand_opt_t: 0..CANDS;              -- CANDS: none
  credit_t: 0..CREDITS;
  rank_t: 0..CANDS;                  -- resolver's place in stream order
  front_t: enum { F_IDLE, F_RECV, F_ENDED, F_ERROR };
  back_t: enum { B_IDLE, B_HOLD, B_SENDING };
  cstate_t: enum { C_WAIT, C_ASSIGNED, C_DROPPED, C_DONE };
  record_t: record
    is_end: boolean;
    cand: cand_opt_t;
    lane: lane_opt_t;
    ok: boolean;
  end;

var
  chance_pos: pos_t;
  fail_cand: cand_opt_t;             -- the real block whose lane fails, CANDS for none
  chance_end: pos_t;                 -- where the chance candidate's garbage decode ends, ENDPOS for an error

  head: word_t;
  sent: array [lane_t] of boolean;
  cstate: array [cand_t] of cstate_t;
  clane: array [cand_t] of lane_opt_t;

  credits: array [lane_t] of credit_t;
  inflight: array [lane_t] of credit_t;
  buffered: array [lane_t] of credit_t;
  stale: array [lane_t] of credit_t;     -- words in flight for a block that has ended
  next_word: array [lane_t] of word_t;   -- next word the lane will consume
  front: array [lane_t] of front_t;
  front_cand: array [lane_t] of cand_opt_t;
  front_end: array [lane_t] of pos_t;
  back: array [lane_t] of back_t;
  back_cand: array [lane_t] of cand_opt_t;
  back_left: array [lane_t] of 0..OUTWORDS;
  resolved: array [lane_t] of boolean;

  rank: rank_t;
  expect: pos_t;
  failed: boolean;
  end_pushed: boolean;

  records: array [0..CANDS] of record_t;
  record_count: 0..CANDS + 1;
  merge_index: 0..CANDS + 1;
  granted: lane_opt_t;
  out_credit: array [lane_t] of 0..1;
  out_blocks: 0..CANDS;
  out_order: array [0..CANDS - 1] of cand_opt_t;
  closed: boolean;
  resets: 0..1;
  reset_armed: boolean;

-- Stream layout
function cand_pos(c: cand_t): pos_t;
begin
  switch c
  case 0: return 0;
  case 1: return 3;
  case 2: return 6;
  else return chance_pos;
  end;
end;

function true_end(c: cand_t): pos_t;
begin
  switch c
  case 0: return 3;
  case 1: return 6;
  case 2: return ENDPOS - 1;
  else return chance_end;
  end;
end;

function word_of(p: pos_t): word_t;
begin
  return p / 2;
end;

-- Candidates in stream order; the chance candidate never shares a position
function cand_at_rank(r: rank_t): cand_opt_t;
var
  count: 0..CANDS;
begin
  count := 0;
  for p: pos_t do
    for c: cand_t do
      if cand_pos(c) = p then
        if count = r then
          return c;
        end;
        count := count + 1;
      end;
    end;
  end;
  return CANDS;
end;

function listening(l: lane_t): boolean;
begin
  return front[l] = F_RECV;
end;

-- A lane needs the head word if it listens, or if a candidate there is its own
function needs_head(l: lane_t): boolean;
begin
  return head < WORDS & listening(l);
end;

function lane_free(l: lane_t): boolean;
begin
  return front[l] = F_IDLE & resolved[l];
end;

function head_done(): boolean;
begin
  for l: lane_t do
    if needs_head(l) & !sent[l] then
      return false;
    end;
  end;
  for c: cand_t do
    if word_of(cand_pos(c)) = head & cstate[c] = C_WAIT & !failed then
      return false;
    end;
  end;
  return true;
end;

-- The lane drops what it holds, and what is still on the link arrives late
procedure flush_lane(l: lane_t);
begin
  credits[l] := credits[l] + buffered[l];
  buffered[l] := 0;
  stale[l] := inflight[l];
end;

procedure cancel_lane(l: lane_t; c: cand_t);
begin
  if front_cand[l] = c then
    front[l] := F_IDLE;
    front_cand[l] := CANDS;
    flush_lane(l);
  end;
  if back_cand[l] = c then
    back[l] := B_IDLE;
    back_cand[l] := CANDS;
  end;
  resolved[l] := true;
end;

procedure start_stream();
begin
  head := 0;
  for l: lane_t do
    sent[l] := false;
    credits[l] := CREDITS;
    inflight[l] := 0;
    buffered[l] := 0;
    stale[l] := 0;
    next_word[l] := 0;
    front[l] := F_IDLE;
    front_cand[l] := CANDS;
    front_end[l] := 0;
    back[l] := B_IDLE;
    back_cand[l] := CANDS;
    back_left[l] := 0;
    resolved[l] := true;
    out_credit[l] := 0;
  end;
  for c: cand_t do
    cstate[c] := C_WAIT;
    clane[c] := LANES;
  end;
  rank := 0;
  expect := 0;
  failed := false;
  end_pushed := false;
  for i: 0..CANDS do
    records[i].is_end := false;
    records[i].cand := CANDS;
    records[i].lane := LANES;
    records[i].ok := false;
  end;
  record_count := 0;
  merge_index := 0;
  granted := LANES;
  out_blocks := 0;
  for i: 0..CANDS - 1 do
    out_order[i] := CANDS;
  end;
  closed := false;
end;

-- The chance candidate lies inside A, B or C, never on a block start
ruleset i: 0..5; f: cand_opt_t; e: pos_t; armed: boolean do
  startstate "stream"
    switch i
    case 0: chance_pos := 1;
    case 1: chance_pos := 2;
    case 2: chance_pos := 4;
    case 3: chance_pos := 5;
    case 4: chance_pos := 7;
    else chance_pos := 8;
    end;
    fail_cand := f;
    if e > chance_pos then
      chance_end := e;
    else
      chance_end := ENDPOS;
    end;
    resets := 0;
    reset_armed := armed;
    start_stream();
  end;
end;

-- Dispatcher: assign a candidate of the head word to a free lane
ruleset c: cand_t; l: lane_t do
  rule "assign"
    head < WORDS & word_of(cand_pos(c)) = head & cstate[c] = C_WAIT & !failed & lane_free(l)
      & cand_pos(c) != ENDPOS
  ==>
    cstate[c] := C_ASSIGNED;
    clane[c] := l;
    assert inflight[l] = stale[l] & buffered[l] = 0 "a lane starts a block with words of another";
    front[l] := F_RECV;
    front_cand[l] := c;
    resolved[l] := false;
    next_word[l] := head;
    sent[l] := false;
  end;
end;

-- Dispatcher: no lane is free and the oldest open block, which the resolver has
-- kept, runs past the candidate
ruleset c: cand_t; l: lane_t do
  rule "drop"
    head < WORDS & word_of(cand_pos(c)) = head & cstate[c] = C_WAIT & !failed
    & (forall k: lane_t do !lane_free(k) end)
    & front_cand[l] != CANDS & front_cand[l] = cand_at_rank(rank) & listening(l)
    & cand_pos(front_cand[l]) = expect
    & sent[l] & inflight[l] = 0 & buffered[l] = 0 & next_word[l] > head
  ==>
    cstate[c] := C_DROPPED;
  end;
end;

-- Dispatcher: send the head word to a lane that needs it
ruleset l: lane_t do
  rule "send"
    needs_head(l) & !sent[l] & credits[l] > 0
  ==>
    credits[l] := credits[l] - 1;
    inflight[l] := inflight[l] + 1;
    sent[l] := true;
  end;
end;

rule "pop"
  head < WORDS & head_done()
==>
  head := head + 1;
  for l: lane_t do
    sent[l] := false;
  end;
end;

-- Link: a word arrives in the lane's input buffer, or is dropped if it is late
ruleset l: lane_t do
  rule "arrive"
    inflight[l] > 0
  ==>
    inflight[l] := inflight[l] - 1;
    if stale[l] > 0 then
      stale[l] := stale[l] - 1;
      credits[l] := credits[l] + 1;
    else
      buffered[l] := buffered[l] + 1;
    end;
  end;
end;

-- Lane: decode one word; a new block waits while the back end holds the last one
ruleset l: lane_t do
  rule "decode"
    listening(l) & buffered[l] > 0 & back[l] = B_IDLE
  ==>
    buffered[l] := buffered[l] - 1;
    credits[l] := credits[l] + 1;
    if front_cand[l] = fail_cand then
      front[l] := F_ERROR;
      flush_lane(l);
    elsif true_end(front_cand[l]) = ENDPOS then
      if next_word[l] + 1 = WORDS then
        front[l] := F_ERROR;
        flush_lane(l);
      end;
    elsif word_of(true_end(front_cand[l])) <= next_word[l] then
      flush_lane(l);
      front[l] := F_ENDED;
      front_end[l] := true_end(front_cand[l]);
      back[l] := B_HOLD;
      back_cand[l] := front_cand[l];
      back_left[l] := OUTWORDS;
    end;
    next_word[l] := next_word[l] + 1;
  end;
end;

-- Resolver, in stream order
rule "resolve dropped"
  rank < CANDS & cstate[cand_at_rank(rank)] = C_DROPPED
==>
  rank := rank + 1;
end;

rule "resolve after failure"
  rank < CANDS & failed & cstate[cand_at_rank(rank)] != C_DROPPED
==>
  if cstate[cand_at_rank(rank)] = C_ASSIGNED then
    cancel_lane(clane[cand_at_rank(rank)], cand_at_rank(rank));
  end;
  cstate[cand_at_rank(rank)] := C_DONE;
  rank := rank + 1;
end;

rule "resolve chance"
  rank < CANDS & !failed & cstate[cand_at_rank(rank)] = C_ASSIGNED & cand_pos(cand_at_rank(rank)) < expect
==>
  cancel_lane(clane[cand_at_rank(rank)], cand_at_rank(rank));
  cstate[cand_at_rank(rank)] := C_DONE;
  rank := rank + 1;
end;

rule "resolve missing block"
  rank < CANDS & !failed & cstate[cand_at_rank(rank)] = C_ASSIGNED & cand_pos(cand_at_rank(rank)) > expect
==>
  failed := true;
  cancel_lane(clane[cand_at_rank(rank)], cand_at_rank(rank));
  cstate[cand_at_rank(rank)] := C_DONE;
  rank := rank + 1;
end;

rule "resolve kept block"
  rank < CANDS & !failed & cstate[cand_at_rank(rank)] = C_ASSIGNED & cand_pos(cand_at_rank(rank)) = expect
  & front[clane[cand_at_rank(rank)]] = F_ENDED & front_cand[clane[cand_at_rank(rank)]] = cand_at_rank(rank)
==>
  var c: cand_t;
  var l: lane_t;
begin
  c := cand_at_rank(rank);
  l := clane[c];
  expect := front_end[l];
  records[record_count].is_end := false;
  records[record_count].cand := c;
  records[record_count].lane := l;
  record_count := record_count + 1;
  front[l] := F_IDLE;
  front_cand[l] := CANDS;
  resolved[l] := true;
  cstate[c] := C_DONE;
  rank := rank + 1;
end;

rule "resolve failed block"
  rank < CANDS & !failed & cstate[cand_at_rank(rank)] = C_ASSIGNED & cand_pos(cand_at_rank(rank)) = expect
  & front[clane[cand_at_rank(rank)]] = F_ERROR & front_cand[clane[cand_at_rank(rank)]] = cand_at_rank(rank)
==>
  failed := true;
  cancel_lane(clane[cand_at_rank(rank)], cand_at_rank(rank));
  cstate[cand_at_rank(rank)] := C_DONE;
  rank := rank + 1;
end;

rule "end record"
  rank = CANDS & !end_pushed & head = WORDS
==>
  records[record_count].is_end := true;
  records[record_count].ok := !failed & expect = ENDPOS - 1;
  record_count := record_count + 1;
  end_pushed := true;
end;

-- Merger
rule "grant"
  granted = LANES & merge_index < record_count & !records[merge_index].is_end
==>
  granted := records[merge_index].lane;
  out_credit[records[merge_index].lane] := 1;
  back[records[merge_index].lane] := B_SENDING;
end;

ruleset l: lane_t do
  rule "output word"
    granted = l & back[l] = B_SENDING & out_credit[l] = 1 & back_left[l] > 0
  ==>
    assert back_cand[l] = records[merge_index].cand "granted lane sends another block";
    back_left[l] := back_left[l] - 1;
    out_credit[l] := 0;
    if back_left[l] = 0 then
      out_order[out_blocks] := back_cand[l];
      out_blocks := out_blocks + 1;
      back[l] := B_IDLE;
      back_cand[l] := CANDS;
      granted := LANES;
      merge_index := merge_index + 1;
    else
      out_credit[l] := 1;
    end;
  end;
end;

rule "close"
  granted = LANES & merge_index < record_count & records[merge_index].is_end & !closed
==>
  closed := true;
  merge_index := merge_index + 1;
end;

-- A core reset clears every lane and the merger in mid-stream
rule "reset"
  reset_armed & resets = 0
==>
  resets := 1;
  start_stream();
end;

-- Properties
ruleset l: lane_t do
  invariant "credits are conserved"
    credits[l] + inflight[l] + buffered[l] = CREDITS;
end;

invariant "blocks leave in stream order"
  forall i: 0..CANDS - 1 do
    out_order[i] = CANDS | out_order[i] = i
  end;

invariant "no chance block is sent"
  forall i: 0..CANDS - 1 do
    out_order[i] != CANDS - 1
  end;

invariant "a clean stream ends with every block and an OK end"
  (closed & fail_cand = CANDS & chance_end != ENDPOS) ->
    (out_blocks = 3 & records[record_count - 1].ok);

invariant "a failed stream still closes its packet"
  closed -> (record_count > 0 & records[record_count - 1].is_end);

liveness "every stream closes its packet"
  closed;

invariant "one lane sends at a time"
  forall l: lane_t do
    forall k: lane_t do
      (l != k & back[l] = B_SENDING) -> back[k] != B_SENDING
    end
  end;
