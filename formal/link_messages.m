-- Link message model: replay transmitter, credit receiver and the two
-- channels, with corrupted and lost words, lost credit messages, retrains,
-- link-domain and engine-domain resets, a configuration restart, and the
-- segments that the frames carry.

const
  SEQ_MOD: 5;           -- 256 in the design
  FIRST_SEQ: 3;         -- reset value, so that the numbers wrap; 0 in the design
  WINDOW: 2;            -- replay slots, 16 in the design
  RX_FRAMES: 2;         -- receiver buffer, 16 in the design
  SEGMENTS: 2;
  SEGMENT_FRAMES: 2;    -- a data frame and a last frame
  ENGINE_RESETS: 0;     -- engine-domain resets
  FRAMES: 4;            -- SEGMENTS * SEGMENT_FRAMES + ENGINE_RESETS, the most built in one run
  RESETS: 2;            -- link-domain resets and configuration restarts
  INTERLEAVE: false;    -- frames of different segments in any order, not segment by segment
  EPOCH_MOD: 4;         -- 256 in the design
  FORWARD_DEPTH: 2;
  CREDIT_DEPTH: 2;
  LINE_FAULTS: true;    -- damaged and lost words on the forward line

  -- rule variants, all false in the specified protocol
  ADOPT_ALWAYS: false;      -- the receiver takes every sync word's number
  SYNC_SENDS_ACK: false;    -- the sync word carries ack_seq, not top_seq
  NO_ECHO_CHECK: false;     -- credit messages of another epoch are used
  RESET_LATE: false;        -- later frames may be built ahead of the reset frame
  PARTIAL_KEPT: false;      -- the frame being read at the reset is built behind the reset frame
  NO_RESET_FRAME: false;    -- the framer sends no reset frame
  RX_IGNORES_RESET: false;  -- the receiver stores the reset frame and ends nothing
  NO_LINK_CUT: false;       -- open segments go on in the new epoch after a link-domain reset
  EVERY_RESET: false;       -- the epoch advances at every link-domain reset, run or not

type
  seq_t: 0..SEQ_MOD-1;
  ghost_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  epoch_t: 0..EPOCH_MOD-1;
  free_t: 0..RX_FRAMES;
  segment_t: 0..SEGMENTS-1;
  index_t: 0..SEGMENT_FRAMES;
  tx_state_t: enum { TRAIN, WAIT, RUN };
  frame_kind_t: enum { DATA, LAST, ABORT, RESET };
  engine_state_t: enum { WAITING, OPEN, CUT, DONE };    -- CUT: an abort frame is owed
  rx_segment_t: enum { CLOSED, RX_OPEN, RESET_ENDED };  -- CLOSED: never seen or ended
  word_kind_t: enum { FRAME, BAD_FRAME, SYNC };

  word_t: record
    kind: word_kind_t;
    seq: seq_t;
    ghost: ghost_t;
    epoch: epoch_t;
  end;

  credit_t: record
    ack: seq_t;
    free: free_t;
    resend: boolean;
    epoch: epoch_t;
  end;

var
  -- TRANSMITTER
  tx_state: tx_state_t;
  tx_epoch: epoch_t;
  tx_used: boolean;             -- the transmitter has run in this epoch
  ack_seq: seq_t;
  send_seq: seq_t;
  top_seq: seq_t;
  build_seq: seq_t;
  replay: array [seq_t] of ghost_t;
  limit_valid: boolean;
  credit_limit: seq_t;
  rewound: boolean;
  rewound_at: seq_t;
  made: count_t;
  resets: 0..RESETS;

  -- ENGINES, their frame FIFOs and the framer's choice
  engine: array [segment_t] of engine_state_t;
  next_index: array [segment_t] of index_t;
  reset_pending: boolean;
  partial_valid: boolean;       -- PARTIAL_KEPT only
  partial: segment_t;
  engine_resets: 0..ENGINE_RESETS;

  -- RECEIVER
  rx_valid: boolean;
  rx_epoch: epoch_t;
  expected: seq_t;
  resend: boolean;
  rx_count: 0..RX_FRAMES;
  rx_buffer: array [0..RX_FRAMES-1] of ghost_t;
  rx_segment: array [segment_t] of rx_segment_t;
  rx_next: array [segment_t] of index_t;

  -- CHANNELS
  forward_count: 0..FORWARD_DEPTH;
  forward: array [0..FORWARD_DEPTH-1] of word_t;
  credit_count: 0..CREDIT_DEPTH;
  credits: array [0..CREDIT_DEPTH-1] of credit_t;

  -- CHECKER
  accepted: array [ghost_t] of boolean;
  lost: array [ghost_t] of boolean;
  frame_kind: array [ghost_t] of frame_kind_t;     -- header fields of each built frame
  frame_segment: array [ghost_t] of segment_t;
  frame_index: array [ghost_t] of index_t;

function distance(from: seq_t; upto: seq_t): seq_t;
begin
  return (upto + SEQ_MOD - from) % SEQ_MOD;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

procedure push_word(w: word_t);
begin
  assert forward_count < FORWARD_DEPTH "forward channel overflow";
  forward[forward_count] := w;
  forward_count := forward_count + 1;
end;

procedure drop_word(i: 0..FORWARD_DEPTH-1);
begin
  for j := 0 to FORWARD_DEPTH - 2 do
    if j >= i then
      forward[j] := forward[j + 1];
    endif;
  endfor;
  undefine forward[FORWARD_DEPTH - 1];
  forward_count := forward_count - 1;
end;

procedure drop_credit(i: 0..CREDIT_DEPTH-1);
begin
  for j := 0 to CREDIT_DEPTH - 2 do
    if j >= i then
      credits[j] := credits[j + 1];
    endif;
  endfor;
  undefine credits[CREDIT_DEPTH - 1];
  credit_count := credit_count - 1;
end;

procedure free_slots(upto: seq_t);
var s: seq_t;
begin
  s := ack_seq;
  while s != upto do
    assert accepted[replay[s]] "frame freed before the receiver accepted it";
    undefine replay[s];
    s := next(s);
  endwhile;
end;

-- A new epoch at the receiver ends every segment that is still open.
procedure end_epoch();
begin
  for g: segment_t do
    rx_segment[g] := CLOSED;
    undefine rx_next[g];
  endfor;
end;

function may_emit(g: segment_t): boolean;
begin
  return (engine[g] = WAITING | engine[g] = OPEN | engine[g] = CUT)
    & !(PARTIAL_KEPT & partial_valid & partial = g);
end;

procedure build(kind: frame_kind_t; g: segment_t; index: index_t);
begin
  replay[build_seq] := made;
  frame_kind[made] := kind;
  if kind = RESET then
    undefine frame_segment[made];
    undefine frame_index[made];
  else
    frame_segment[made] := g;
    frame_index[made] := index;
  endif;
  made := made + 1;
  build_seq := next(build_seq);
end;

procedure reset_transmitter(restart: boolean);
var s: seq_t;
begin
  s := ack_seq;
  while s != build_seq do
    lost[replay[s]] := true;
    s := next(s);
  endwhile;
  undefine replay;

  -- The FIFOs are flushed. A configuration forgets every segment, while a
  -- link-domain reset cuts each open segment, which then ends with an
  -- abort frame in the new epoch.
  for g: segment_t do
    if engine[g] = OPEN & !NO_LINK_CUT then
      if restart then
        engine[g] := DONE;
        undefine next_index[g];
      else
        engine[g] := CUT;
      endif;
    elsif engine[g] = CUT & restart then
      engine[g] := DONE;
      undefine next_index[g];
    endif;
  endfor;
  reset_pending := false;
  partial_valid := false;
  undefine partial;

  if restart then
    -- The pads are off while the FPGA configures, so the receiver loses the
    -- forwarded clock, forgets its epoch, and nothing stays in flight.
    tx_epoch := 0;
    rx_valid := false;
    undefine rx_epoch;
    undefine expected;
    resend := false;
    forward_count := 0;
    undefine forward;
    credit_count := 0;
    undefine credits;
  elsif tx_used | EVERY_RESET then
    tx_epoch := (tx_epoch + 1) % EPOCH_MOD;
  endif;
  tx_used := false;
  tx_state := TRAIN;
  ack_seq := FIRST_SEQ;
  send_seq := FIRST_SEQ;
  top_seq := FIRST_SEQ;
  build_seq := FIRST_SEQ;
  limit_valid := false;
  undefine credit_limit;
  rewound := false;
  undefine rewound_at;
  resets := resets + 1;
end;

startstate
begin
  tx_state := TRAIN;
  tx_epoch := 0;
  tx_used := false;
  ack_seq := FIRST_SEQ;
  send_seq := FIRST_SEQ;
  top_seq := FIRST_SEQ;
  build_seq := FIRST_SEQ;
  undefine replay;
  limit_valid := false;
  undefine credit_limit;
  rewound := false;
  undefine rewound_at;
  made := 0;
  resets := 0;

  for g: segment_t do
    engine[g] := WAITING;
    next_index[g] := 0;
    rx_segment[g] := CLOSED;
    undefine rx_next[g];
  endfor;
  reset_pending := false;
  partial_valid := false;
  undefine partial;
  engine_resets := 0;

  rx_valid := false;
  undefine rx_epoch;
  undefine expected;
  resend := false;
  rx_count := 0;
  undefine rx_buffer;

  forward_count := 0;
  undefine forward;
  credit_count := 0;
  undefine credits;

  for g: ghost_t do
    accepted[g] := false;
    lost[g] := false;
  endfor;
  undefine frame_kind;
  undefine frame_segment;
  undefine frame_index;
end;

-- FRAMER
-- The framer takes the next frame of any segment from the frame FIFOs, a
-- cut segment's abort frame included. A pending reset frame goes first.
ruleset g: segment_t do
  rule "build frame"
    made < FRAMES & distance(ack_seq, build_seq) < WINDOW
    & (!reset_pending | RESET_LATE) & may_emit(g)
    & (INTERLEAVE | forall h: segment_t do h < g -> !may_emit(h) endforall)
  ==>
  begin
    if engine[g] = CUT then
      build(ABORT, g, next_index[g]);
      engine[g] := DONE;
      undefine next_index[g];
    elsif next_index[g] = SEGMENT_FRAMES - 1 then
      build(LAST, g, next_index[g]);
      engine[g] := DONE;
      undefine next_index[g];
    else
      build(DATA, g, next_index[g]);
      engine[g] := OPEN;
      next_index[g] := next_index[g] + 1;
    endif;
  end;
end;

rule "build reset frame"
  reset_pending & made < FRAMES & distance(ack_seq, build_seq) < WINDOW
==>
begin
  build(RESET, 0, 0);
  reset_pending := false;
end;

rule "build partly read frame"
  PARTIAL_KEPT & partial_valid & !reset_pending
  & made < FRAMES & distance(ack_seq, build_seq) < WINDOW
==>
begin
  if next_index[partial] = SEGMENT_FRAMES - 1 then
    build(LAST, partial, next_index[partial]);
  else
    build(DATA, partial, next_index[partial]);
  endif;
  engine[partial] := DONE;
  undefine next_index[partial];
  partial_valid := false;
  undefine partial;
end;

-- An engine-domain reset flushes the rings, movers and FIFOs, so every open
-- segment is cut without an abort frame and segments not yet started stay
-- for later. The framer drops a frame that it has partly read and owes one
-- reset frame.
ruleset p: segment_t do
  rule "engine reset"
    engine_resets < ENGINE_RESETS & (p = 0 | PARTIAL_KEPT)
  ==>
  begin
    if PARTIAL_KEPT & engine[p] = OPEN then
      partial_valid := true;
      partial := p;
    endif;
    for g: segment_t do
      if (engine[g] = OPEN | engine[g] = CUT) & !(partial_valid & partial = g) then
        engine[g] := DONE;
        undefine next_index[g];
      endif;
    endfor;
    reset_pending := !NO_RESET_FRAME;
    engine_resets := engine_resets + 1;
  end;
end;

-- SENDER
rule "send frame"
  tx_state = RUN & send_seq != build_seq & limit_valid
  & distance(send_seq, credit_limit) >= 1
  & distance(send_seq, credit_limit) <= RX_FRAMES
  & forward_count < FORWARD_DEPTH
==>
var w: word_t;
begin
  assert !isundefined(replay[send_seq]) "sending a free replay slot";
  w.kind := FRAME;
  w.seq := send_seq;
  w.ghost := replay[send_seq];
  undefine w.epoch;
  push_word(w);
  if send_seq = top_seq then
    top_seq := next(top_seq);
  endif;
  send_seq := next(send_seq);
end;

rule "acknowledgement timeout"
  tx_state = RUN & ack_seq != top_seq
==>
begin
  send_seq := ack_seq;
  rewound := true;
  rewound_at := ack_seq;
end;

rule "credit timeout"
  tx_state != TRAIN
==>
begin
  tx_state := TRAIN;
end;

rule "send sync word"
  tx_state = TRAIN & forward_count < FORWARD_DEPTH
==>
var w: word_t;
begin
  w.kind := SYNC;
  if SYNC_SENDS_ACK then
    w.seq := ack_seq;
  else
    w.seq := top_seq;
  endif;
  undefine w.ghost;
  w.epoch := tx_epoch;
  push_word(w);
  tx_state := WAIT;
end;

rule "take credit message"
  credit_count > 0
==>
var c: credit_t;
    advance: boolean;
begin
  c := credits[0];
  drop_credit(0);
  if tx_state = TRAIN then
    -- ignored while training
  elsif c.epoch != tx_epoch & !NO_ECHO_CHECK then
    -- another epoch
  else
    -- The transmitter ignores such a message, but in its own epoch the
    -- acknowledgement never leaves the window, so the model flags it.
    assert distance(ack_seq, c.ack) <= distance(ack_seq, top_seq)
      "acknowledgement outside the window";
    advance := c.ack != ack_seq;
    free_slots(c.ack);
    if tx_state = WAIT then
      send_seq := c.ack;
      tx_state := RUN;
      tx_used := true;
    elsif distance(ack_seq, send_seq) < distance(ack_seq, c.ack) then
      send_seq := c.ack;
    endif;
    ack_seq := c.ack;
    credit_limit := (c.ack + c.free) % SEQ_MOD;
    limit_valid := true;
    if advance then
      rewound := false;
      undefine rewound_at;
    endif;
    if c.resend & !(rewound & rewound_at = c.ack) then
      send_seq := c.ack;
      rewound := true;
      rewound_at := c.ack;
    endif;
  endif;
end;

ruleset restart: boolean do
  rule "transmitter reset"
    resets < RESETS
  ==>
  begin
    reset_transmitter(restart);
  end;
end;

-- RECEIVER
-- A stored frame opens, continues or ends its segment. A reset frame ends
-- every open segment of the epoch.
procedure place(h: ghost_t);
var g: segment_t;
begin
  if frame_kind[h] = RESET then
    if !RX_IGNORES_RESET then
      for s: segment_t do
        if rx_segment[s] = RX_OPEN then
          rx_segment[s] := RESET_ENDED;
          undefine rx_next[s];
        endif;
      endfor;
    endif;
  else
    g := frame_segment[h];
    -- Every segment has its own ghost, so a frame 0 after the reset frame is
    -- a stale frame too.
    assert rx_segment[g] != RESET_ENDED "frame of a segment after a reset frame ended it";
    if frame_kind[h] = ABORT then
      rx_segment[g] := CLOSED;
      undefine rx_next[g];
    else
      if rx_segment[g] = RX_OPEN then
        assert frame_index[h] = rx_next[g] "frame index out of order";
      else
        assert frame_index[h] = 0 "segment starts after its first frame";
      endif;
      if frame_kind[h] = LAST then
        rx_segment[g] := CLOSED;
        undefine rx_next[g];
      else
        rx_segment[g] := RX_OPEN;
        rx_next[g] := frame_index[h] + 1;
      endif;
    endif;
  endif;
end;

rule "receive word"
  forward_count > 0
==>
var w: word_t;
begin
  w := forward[0];
  drop_word(0);
  switch w.kind
  case FRAME:
    assert rx_valid "frame before the first sync word";
    if w.seq = expected then
      assert rx_count < RX_FRAMES "frame arrived to a full receiver buffer";
      assert !accepted[w.ghost] "frame accepted twice";
      assert forall h: ghost_t do h < w.ghost -> (accepted[h] | lost[h]) endforall
        "frame skipped";
      assert forall h: ghost_t do h > w.ghost -> !accepted[h] endforall
        "frames out of order";
      accepted[w.ghost] := true;
      place(w.ghost);
      rx_buffer[rx_count] := w.ghost;
      rx_count := rx_count + 1;
      expected := next(expected);
      resend := false;
    elsif distance(w.seq, expected) > WINDOW then
      -- A copy of a stored frame is dropped quietly; only a gap asks for a resend.
      resend := true;
    endif;
  case BAD_FRAME:
    assert rx_valid "frame before the first sync word";
    resend := true;
  case SYNC:
    if !rx_valid | w.epoch != rx_epoch | ADOPT_ALWAYS then
      if !rx_valid | w.epoch != rx_epoch then
        end_epoch();
      endif;
      rx_valid := true;
      rx_epoch := w.epoch;
      expected := w.seq;
      resend := false;
    endif;
  endswitch;
end;

rule "send credit message"
  rx_valid & credit_count < CREDIT_DEPTH
==>
begin
  credits[credit_count].ack := expected;
  credits[credit_count].free := RX_FRAMES - rx_count;
  credits[credit_count].resend := resend;
  credits[credit_count].epoch := rx_epoch;
  credit_count := credit_count + 1;
end;

rule "deliver frame"
  rx_count > 0
==>
begin
  for i := 0 to RX_FRAMES - 2 do
    if i + 1 < rx_count then
      rx_buffer[i] := rx_buffer[i + 1];
    endif;
  endfor;
  undefine rx_buffer[RX_FRAMES - 1];
  rx_count := rx_count - 1;
end;

-- FAULTS
-- A fault only shows when its word or message arrives, so faults are applied
-- at the head of each channel, which keeps the branching down.
rule "corrupt frame"
  LINE_FAULTS & forward_count > 0 & forward[0].kind = FRAME
==>
begin
  forward[0].kind := BAD_FRAME;
  undefine forward[0].seq;
  undefine forward[0].ghost;
end;

rule "lose word"
  LINE_FAULTS & forward_count > 0
==>
begin
  drop_word(0);
end;

rule "lose credit message"
  credit_count > 0
==>
begin
  drop_credit(0);
end;

-- PROPERTIES
invariant "window within the replay buffer"
  distance(ack_seq, send_seq) <= distance(ack_seq, top_seq)
  & distance(ack_seq, top_seq) <= distance(ack_seq, build_seq)
  & distance(ack_seq, build_seq) <= WINDOW;

-- No frame of an epoch has been sent before the transmitter runs in it, so a
-- receiver that holds that epoch must hold the number it restarts from.
invariant "receiver holds the epoch at another number"
  (rx_valid & rx_epoch = tx_epoch & !tx_used) -> expected = FIRST_SEQ;

liveness "every frame is delivered or lost to a reset"
  !reset_pending & !partial_valid & forall g: segment_t do !may_emit(g) endforall
  & forall g: ghost_t do g < made -> (accepted[g] | lost[g]) endforall;

liveness "no segment stays open"
  forall g: segment_t do rx_segment[g] != RX_OPEN endforall;
