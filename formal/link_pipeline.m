-- Link transmitter pipeline. One rule firing is one link clock cycle, in
-- which the framer, the sender, the sequence registers and the receiver all
-- step. The rule's parameters are the inputs of that cycle: frame FIFO data,
-- credit messages, timer expiries and line faults.

const
  SEQ_MOD: 6;           -- 256 in the design, a multiple of SLOTS
  FIRST_SEQ: 4;         -- so that the numbers wrap; 0 in the design
  SLOTS: 2;             -- replay slots, 16 in the design
  RX_FRAMES: 2;         -- receiver buffer, 16 in the design
  FRAMES: 3;
  LAST_WORD: 3;         -- data frame: header, two payload words, tail; 31 in the design
  SHORT_LAST_WORD: 1;   -- the last frame: header and tail, as 0 tokens in the design
  TRAIN_WORDS: 1;       -- 1,024 in the design
  CREDIT_DEPTH: 2;
  DAMAGED_WORDS: 1;     -- words damaged on the line in one run; any number in link_messages
  FLUSHES: 0;           -- frames dropped part-read for a reset frame in one run

  -- stalls of the specification, all true in the design
  SLOT_STALL: true;     -- the framer never fills the slot that the sender reads
  UPDATE_STALL: true;   -- no frame starts in a cycle that writes send_seq otherwise
  FLUSH_KEEPS_NUMBER: false;  -- a frame dropped part-read still takes its number

type
  seq_t: 0..SEQ_MOD-1;
  slot_t: 0..SLOTS-1;
  ghost_t: 0..FRAMES-1;
  count_t: 0..FRAMES;
  word_index_t: 0..LAST_WORD;
  tx_state_t: enum { TRAIN, WAIT, RUN };
  word_kind_t: enum { IDLE, SYNC, HEADER, PAYLOAD, TAIL };
  framer_phase_t: enum { FRAMER_IDLE, FILL, PUBLISH };

  word_t: record
    kind: word_kind_t;
    seq: seq_t;
    ghost: ghost_t;
    last: word_index_t;                   -- length from the header's token count
  end;

  credit_t: record
    ack: seq_t;
    free: 0..RX_FRAMES;
    resend: boolean;
  end;

var
  -- SEQUENCE STATE
  tx_state: tx_state_t;
  train_count: 0..TRAIN_WORDS;
  ack_seq: seq_t;
  send_seq: seq_t;
  top_seq: seq_t;
  build_seq: seq_t;
  limit_valid: boolean;
  credit_limit: seq_t;
  rewound: boolean;
  rewound_at: seq_t;
  staged: boolean;                        -- message checked, applied next cycle
  staged_message: credit_t;

  -- FRAMER
  framer_phase: framer_phase_t;
  framer_slot: slot_t;
  room: boolean;                          -- registered free-slot test
  made: count_t;
  payload: array [slot_t] of ghost_t;     -- replay block RAM
  meta: array [slot_t] of ghost_t;        -- header fields, distributed RAM
  meta_last: array [slot_t] of word_index_t;

  -- SENDER
  sending: boolean;
  word_index: word_index_t;
  frame_seq: seq_t;
  frame_slot: slot_t;
  line: word_t;                           -- output register

  -- RECEIVER
  rx_valid: boolean;
  expected: seq_t;
  resend: boolean;
  rx_count: 0..RX_FRAMES;
  rx_buffer: array [0..RX_FRAMES-1] of ghost_t;
  rx_in_frame: boolean;
  rx_seq: seq_t;
  rx_header: ghost_t;
  rx_payload: ghost_t;
  rx_bad: boolean;
  rx_word: word_index_t;
  rx_last: word_index_t;
  rx_misaligned: boolean;                 -- a damaged header may give a wrong length

  credit_count: 0..CREDIT_DEPTH;
  credits: array [0..CREDIT_DEPTH-1] of credit_t;

  -- CHECKER
  accepted: array [ghost_t] of boolean;
  damaged: 0..DAMAGED_WORDS;
  flushes: 0..FLUSHES;
  reset_ghost: ghost_t;                   -- built as a reset frame

function distance(from: seq_t; upto: seq_t): seq_t;
begin
  return (upto + SEQ_MOD - from) % SEQ_MOD;
end;

function next(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function ghost_of(s: seq_t): ghost_t;
begin
  return distance(FIRST_SEQ, s);
end;

function frame_last(g: ghost_t): word_index_t;
begin
  if g = FRAMES - 1 | (!isundefined(reset_ghost) & g = reset_ghost) then
    return SHORT_LAST_WORD;
  else
    return LAST_WORD;
  endif;
end;

function other_length(last: word_index_t): word_index_t;
begin
  if last = LAST_WORD then
    return SHORT_LAST_WORD;
  else
    return LAST_WORD;
  endif;
end;

procedure drop_credit();
begin
  for j := 0 to CREDIT_DEPTH - 2 do
    if j + 1 < credit_count then
      credits[j] := credits[j + 1];
    endif;
  endfor;
  undefine credits[credit_count - 1];
  credit_count := credit_count - 1;
end;

procedure end_frame();
begin
  rx_in_frame := false;
  undefine rx_seq;
  undefine rx_header;
  undefine rx_payload;
  undefine rx_bad;
  undefine rx_word;
  undefine rx_last;
end;

-- The receiver sees only the framing codes, which tell a header from a body
-- word, and counts body words up to the length in the header. A damaged
-- header carries the other frame length. Words of the PAYLOAD and TAIL kinds
-- are both body words; their kinds only serve the checks.
procedure receive(w: word_t; corrupt: boolean);
begin
  switch w.kind
  case IDLE, SYNC:
    if rx_in_frame then
      assert rx_misaligned "frame length disagrees with its header";
      resend := true;
      end_frame();
    endif;
    rx_misaligned := false;
    if w.kind = SYNC & !corrupt & !rx_valid then
      rx_valid := true;
      expected := w.seq;
      resend := false;
    endif;
  case HEADER:
    assert rx_valid "frame before the first sync word";
    if rx_in_frame then
      assert rx_misaligned "frame length disagrees with its header";
      resend := true;
      end_frame();
    endif;
    rx_in_frame := true;
    rx_seq := w.seq;
    rx_header := w.ghost;
    rx_bad := corrupt;
    rx_word := 0;
    rx_misaligned := corrupt;
    if corrupt then
      rx_last := other_length(w.last);
    else
      rx_last := w.last;
    endif;
  case PAYLOAD, TAIL:
    if !rx_in_frame then
      assert rx_misaligned "frame length disagrees with its header";
    else
      rx_word := rx_word + 1;
      if (w.kind = TAIL & rx_word < rx_last) | (w.kind = PAYLOAD & rx_word = rx_last) then
        -- The CRC is checked at the wrong word, so the frame is bad.
        assert rx_misaligned "frame length disagrees with its header";
        rx_bad := true;
      endif;
      if w.kind = PAYLOAD then
        if !isundefined(rx_payload) then
          assert rx_bad | rx_payload = w.ghost "frame mixes the contents of two frames";
        endif;
        rx_payload := w.ghost;
      endif;
      rx_bad := rx_bad | corrupt;
      if rx_word = rx_last then
        if rx_bad then
          resend := true;
        elsif rx_seq = expected then
          assert rx_count < RX_FRAMES "frame arrived to a full receiver buffer";
          assert isundefined(rx_payload) | rx_header = rx_payload "frame mixes the contents of two frames";
          assert rx_header = ghost_of(rx_seq) "frame content does not match its number";
          assert !accepted[rx_header] "frame accepted twice";
          assert forall h: ghost_t do h < rx_header -> accepted[h] endforall "frame skipped";
          accepted[rx_header] := true;
          rx_buffer[rx_count] := rx_header;
          rx_count := rx_count + 1;
          expected := next(expected);
          resend := false;
        elsif distance(rx_seq, expected) > SLOTS then
          resend := true;
        endif;
        end_frame();
      endif;
    endif;
  endswitch;
end;

startstate
begin
  tx_state := TRAIN;
  train_count := 0;
  ack_seq := FIRST_SEQ;
  send_seq := FIRST_SEQ;
  top_seq := FIRST_SEQ;
  build_seq := FIRST_SEQ;
  limit_valid := false;
  undefine credit_limit;
  rewound := false;
  undefine rewound_at;
  staged := false;
  undefine staged_message;

  framer_phase := FRAMER_IDLE;
  room := false;
  undefine framer_slot;
  made := 0;
  undefine payload;
  undefine meta;
  undefine meta_last;

  sending := false;
  word_index := 0;
  undefine frame_seq;
  undefine frame_slot;
  line.kind := IDLE;
  undefine line.seq;
  undefine line.ghost;
  undefine line.last;

  rx_valid := false;
  undefine expected;
  resend := false;
  rx_count := 0;
  undefine rx_buffer;
  rx_in_frame := false;
  undefine rx_seq;
  undefine rx_header;
  undefine rx_payload;
  undefine rx_bad;
  undefine rx_word;
  undefine rx_last;
  rx_misaligned := false;

  credit_count := 0;
  undefine credits;

  for g: ghost_t do
    accepted[g] := false;
  endfor;
  damaged := 0;
  flushes := 0;
  undefine reset_ghost;
end;

ruleset fifo_ready: boolean; fifo_wait: boolean; credit_event: 0..2;
        message: boolean; corrupt: boolean; ack_timeout: boolean;
        credit_timeout: boolean; deliver: boolean do
  rule "link cycle"
    (fifo_ready -> framer_phase = FRAMER_IDLE & made < FRAMES)
    & (fifo_wait -> framer_phase = FILL)
    & (credit_event != 0 -> credit_count > 0)
    & (credit_event = 1 -> !staged)
    & (message -> rx_valid)
    & (corrupt -> line.kind != IDLE & damaged < DAMAGED_WORDS)
    & (ack_timeout -> tx_state = RUN & ack_seq != top_seq)
    & (credit_timeout -> tx_state != TRAIN)
    & (deliver -> rx_count > 0)
  ==>
  var c: credit_t;
      apply: boolean;
      new_send: seq_t;
      rewind: boolean;
      start: boolean;
      frame_end: boolean;
      fill_slot: slot_t;
      filling: boolean;
      w: word_t;
      last: word_index_t;
      room_next: boolean;
      build_next: seq_t;
  begin
    -- RECEIVER
    if corrupt then
      damaged := damaged + 1;
    endif;
    receive(line, corrupt);
    if deliver then
      for i := 0 to RX_FRAMES - 2 do
        if i + 1 < rx_count then
          rx_buffer[i] := rx_buffer[i + 1];
        endif;
      endfor;
      undefine rx_buffer[rx_count - 1];
      rx_count := rx_count - 1;
    endif;

    -- REGISTERED FREE-SLOT TEST, from this cycle's values
    if framer_phase = PUBLISH then
      build_next := next(build_seq);
    else
      build_next := build_seq;
    endif;
    room_next := distance(ack_seq, build_next) < SLOTS
      & !(SLOT_STALL & sending & frame_slot = build_next % SLOTS);

    -- CREDIT MESSAGE IN (1 taken, 2 lost on the line)
    -- A message is checked in the cycle it arrives and applied in the next.
    -- Messages on the line are far apart, so a second one never arrives
    -- while one waits.
    apply := false;
    if staged then
      c := staged_message;
      staged := false;
      undefine staged_message;
      apply := tx_state != TRAIN;
    endif;
    if credit_event != 0 then
      if credit_event = 1 & tx_state != TRAIN then
        assert distance(ack_seq, credits[0].ack) <= distance(ack_seq, top_seq)
          "acknowledgement outside the window";
        staged := true;
        staged_message := credits[0];
      endif;
      drop_credit();
    endif;
    if message & credit_count < CREDIT_DEPTH then
      credits[credit_count].ack := expected;
      credits[credit_count].free := RX_FRAMES - rx_count;
      credits[credit_count].resend := resend;
      credit_count := credit_count + 1;
    endif;

    -- SEQUENCE UPDATE
    rewind := false;
    new_send := send_seq;
    if apply then
      if tx_state = WAIT then
        new_send := c.ack;
        rewind := true;
      elsif distance(ack_seq, send_seq) < distance(ack_seq, c.ack) then
        new_send := c.ack;
        rewind := true;
      endif;
      if c.ack != ack_seq then
        rewound := false;
        undefine rewound_at;
      endif;
      if c.resend & !(rewound & rewound_at = c.ack) then
        new_send := c.ack;
        rewind := true;
        rewound := true;
        rewound_at := c.ack;
      endif;
    elsif ack_timeout then
      new_send := ack_seq;
      rewind := true;
      rewound := true;
      rewound_at := ack_seq;
    endif;

    -- SENDER DECISION, reads send_seq and the credit limit
    -- The frame length is read from the slot's header fields in every word,
    -- as the sender reads them, so only the slot stall keeps it fixed.
    frame_end := true;
    undefine last;
    if sending then
      assert !isundefined(meta_last[frame_slot]) "sender reads a slot that holds no frame";
      last := meta_last[frame_slot];
      frame_end := word_index >= last;
    endif;
    start := frame_end & tx_state = RUN & !credit_timeout
      & send_seq != build_seq & limit_valid
      & distance(send_seq, credit_limit) >= 1
      & distance(send_seq, credit_limit) <= RX_FRAMES
      & !(UPDATE_STALL & (apply | ack_timeout));

    -- FRAMER, reads ack_seq and build_seq early and writes build_seq last
    filling := false;
    if framer_phase = FILL & !fifo_wait then
      filling := true;
      fill_slot := framer_slot;
    endif;

    -- SENDER OUTPUT
    undefine w.last;
    if sending then
      w.seq := frame_seq;
      if word_index = 0 then
        w.kind := HEADER;
        w.ghost := meta[frame_slot];
        w.last := last;
      elsif word_index < last then
        assert !(filling & frame_last(made) > 1 & fill_slot = frame_slot) "framer fills the slot being sent";
        w.kind := PAYLOAD;
        w.ghost := payload[frame_slot];
      else
        w.kind := TAIL;
        undefine w.ghost;
      endif;
    elsif tx_state = TRAIN then
      if train_count < TRAIN_WORDS then
        w.kind := IDLE;
        undefine w.seq;
        undefine w.ghost;
        train_count := train_count + 1;
      else
        w.kind := SYNC;
        w.seq := top_seq;
        undefine w.ghost;
        tx_state := WAIT;
        train_count := 0;
      endif;
    else
      w.kind := IDLE;
      undefine w.seq;
      undefine w.ghost;
    endif;
    line := w;

    if start then
      sending := true;
      word_index := 0;
      frame_seq := send_seq;
      frame_slot := send_seq % SLOTS;
      if send_seq = top_seq then
        top_seq := next(top_seq);
      endif;
      new_send := next(send_seq);
    elsif frame_end & sending then
      sending := false;
      word_index := 0;
      undefine frame_seq;
      undefine frame_slot;
    elsif sending then
      word_index := word_index + 1;
    endif;

    if rewind & !(start & !UPDATE_STALL) then
      send_seq := new_send;
    elsif start then
      send_seq := new_send;
    endif;

    if apply then
      assert forall s: seq_t do distance(ack_seq, s) < distance(ack_seq, c.ack)
        -> accepted[ghost_of(s)] endforall "frame freed before the receiver accepted it";
      ack_seq := c.ack;
      credit_limit := (c.ack + c.free) % SEQ_MOD;
      limit_valid := true;
      if tx_state = WAIT then
        tx_state := RUN;
      endif;
    endif;
    if credit_timeout then
      tx_state := TRAIN;
      train_count := 0;
    endif;

    -- FRAMER STEP
    switch framer_phase
    case FRAMER_IDLE:
      if fifo_ready & room then
        framer_phase := FILL;
        framer_slot := build_seq % SLOTS;
      endif;
    case FILL:
      if filling then
        if frame_last(made) > 1 then
          payload[framer_slot] := made;
        endif;
        framer_phase := PUBLISH;
      endif;
    case PUBLISH:
      meta[framer_slot] := made;
      meta_last[framer_slot] := frame_last(made);
      made := made + 1;
      build_seq := next(build_seq);
      framer_phase := FRAMER_IDLE;
      undefine framer_slot;
    endswitch;
    room := room_next;
  end;
end;

-- A FIFO flush drops the frame being read, whose first entries may already
-- be in the slot, and the same slot and number then take a reset frame,
-- which has no payload. The flush touches only the framer's slot, which the
-- slot stall keeps from the sender, so it is taken between two cycles.
rule "flush frame FIFO"
  framer_phase = FILL & flushes < FLUSHES & frame_last(made) > 1
  & (FLUSH_KEEPS_NUMBER -> made < FRAMES - 2)
==>
begin
  payload[framer_slot] := made;
  flushes := flushes + 1;
  if FLUSH_KEEPS_NUMBER then
    made := made + 1;
    build_seq := next(build_seq);
    framer_phase := FRAMER_IDLE;
    undefine framer_slot;
  endif;
  reset_ghost := made;
end;

invariant "window within the replay buffer"
  distance(ack_seq, send_seq) <= distance(ack_seq, top_seq)
  & distance(ack_seq, top_seq) <= distance(ack_seq, build_seq)
  & distance(ack_seq, build_seq) <= SLOTS;

liveness "every frame is delivered"
  made = FRAMES & forall g: ghost_t do accepted[g] endforall;
