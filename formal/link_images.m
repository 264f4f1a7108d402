-- Link image numbers: control's image list and beat counts, the engines,
-- the output rings, the frame FIFOs, the framer's beats and the number
-- fence, with stray beats, link-domain, engine-domain and SDRAM-domain resets.

const
  IMAGES: 4;            -- images taken in one run
  NUMBERS: 2;           -- link image numbers, 16 in the design
  LIST: 1;              -- listed images, 8 in the design
  SEGMENTS: 2;          -- segments of every image
  SLOTS: 2;             -- engine slots
  RING: 3;              -- finished frames held in the rings and the frame FIFOs
  BEATS: 3;             -- beats between the framer and control
  RESETS: 3;            -- resets of any domain
  STRAYS: 1;            -- stray beats

  -- rule variants, all false in the specified design
  NO_SEGMENT_CHECK: false;  -- a beat counts on its number alone
  NO_FENCE: false;          -- a number is handed out again at once
  EARLY_ANSWER: false;      -- the link answers a fence without draining the FIFOs
  NO_PENDING_WAIT: false;   -- control raises the request with frames still in the rings

type
  ghost_t: 0..IMAGES-1;
  number_t: 0..NUMBERS-1;
  segment_t: 0..SEGMENTS;       -- SEGMENTS is an index never handed out
  count_t: 0..SEGMENTS;
  list_t: 0..LIST-1;
  fence_state_t: enum { FENCE_IDLE, FENCE_HOLD, FENCE_WAIT };

  image_t: record
    live: boolean;
    ghost: ghost_t;
    number: number_t;
    handed: count_t;
    ended: count_t;
    acked: count_t;
    touched: boolean;
  end;

  frame_t: record
    ghost: ghost_t;
    number: number_t;
    segment: segment_t;
    before_hold: boolean;       -- in a ring when the fence hold began
    before_fence: boolean;      -- in a FIFO when the link took the request
  end;

  beat_t: record
    fence: boolean;
    request: boolean;           -- the fence request answered
    stray: boolean;
    ghost: ghost_t;
    number: number_t;
    segment: segment_t;
  end;

var
  -- CONTROL
  list: array [list_t] of image_t;
  taken: 0..IMAGES;
  counter: number_t;
  fenced: array [number_t] of boolean;
  fence_taken: array [number_t] of boolean;
  fence_state: fence_state_t;
  fence_request: boolean;       -- toggles with every request, a checker field
  aborting: boolean;
  resets: 0..RESETS;
  strays: 0..STRAYS;

  -- ENGINES, RINGS AND FRAME FIFOS
  slot_valid: array [0..SLOTS-1] of boolean;
  slot: array [0..SLOTS-1] of frame_t;
  ring_count: 0..RING;
  ring: array [0..RING-1] of frame_t;
  fifo_count: 0..RING;
  fifo: array [0..RING-1] of frame_t;

  -- LINK
  link_running: boolean;        -- the link has taken the fence request
  link_done: boolean;           -- answered, waiting for the request to fall
  link_request: boolean;        -- the request taken
  beat_count: 0..BEATS;
  beats: array [0..BEATS-1] of beat_t;

  -- CHECKER
  rest: boolean;                -- toggled once the run is over
  acknowledged: array [ghost_t] of 0..SEGMENTS;     -- real beats of each image delivered

procedure push_beat(b: beat_t);
begin
  assert beat_count < BEATS "beat queue overflow";
  beats[beat_count] := b;
  beat_count := beat_count + 1;
end;

procedure pop_beat();
begin
  for i := 0 to BEATS - 2 do
    beats[i] := beats[i + 1];
  endfor;
  undefine beats[BEATS - 1];
  beat_count := beat_count - 1;
end;

procedure drop_ring(i: 0..RING-1);
begin
  for j := 0 to RING - 2 do
    if j >= i then
      ring[j] := ring[j + 1];
    endif;
  endfor;
  undefine ring[RING - 1];
  ring_count := ring_count - 1;
end;

procedure clear_image(t: list_t);
begin
  list[t].live := false;
  undefine list[t].ghost;
  undefine list[t].number;
  undefine list[t].handed;
  undefine list[t].ended;
  undefine list[t].acked;
  undefine list[t].touched;
end;

-- An image that leaves with beats still owed fences its number.
procedure leave(t: list_t);
begin
  if list[t].acked < SEGMENTS & !NO_FENCE then
    fenced[list[t].number] := true;
  endif;
  clear_image(t);
end;

procedure drop_fifo(i: 0..RING-1);
begin
  for j := 0 to RING - 2 do
    if j >= i then
      fifo[j] := fifo[j + 1];
    endif;
  endfor;
  undefine fifo[RING - 1];
  fifo_count := fifo_count - 1;
end;

procedure clear_rings();
begin
  ring_count := 0;
  undefine ring;
end;

procedure clear_fifos();
begin
  fifo_count := 0;
  undefine fifo;
end;

startstate
begin
  for t: list_t do
    clear_image(t);
  endfor;
  taken := 0;
  counter := 0;
  for n: number_t do
    fenced[n] := false;
    fence_taken[n] := false;
  endfor;
  fence_state := FENCE_IDLE;
  fence_request := false;
  aborting := false;
  resets := 0;
  strays := 0;
  for s := 0 to SLOTS - 1 do
    slot_valid[s] := false;
  endfor;
  undefine slot;
  ring_count := 0;
  undefine ring;
  fifo_count := 0;
  undefine fifo;
  link_running := false;
  link_done := false;
  undefine link_request;
  beat_count := 0;
  undefine beats;
  rest := false;
  for g: ghost_t do
    acknowledged[g] := 0;
  endfor;
end;

-- CONTROL
ruleset t: list_t do
  rule "take image and number"
    !list[t].live & taken < IMAGES & !aborting & !fenced[counter]
  ==>
  begin
    list[t].live := true;
    list[t].ghost := taken;
    list[t].number := counter;
    list[t].handed := 0;
    list[t].ended := 0;
    list[t].acked := 0;
    list[t].touched := false;
    taken := taken + 1;
    counter := (counter + 1) % NUMBERS;
  end;
end;

ruleset t: list_t; s: 0..SLOTS-1 do
  rule "hand out segment"
    list[t].live & list[t].handed < SEGMENTS & !slot_valid[s] & !aborting
  ==>
  begin
    slot_valid[s] := true;
    slot[s].ghost := list[t].ghost;
    slot[s].number := list[t].number;
    slot[s].segment := list[t].handed;
    slot[s].before_hold := false;
    slot[s].before_fence := false;
    list[t].handed := list[t].handed + 1;
  end;
end;

ruleset t: list_t do
  rule "retire image"
    list[t].live & !aborting & list[t].handed = SEGMENTS & list[t].ended = SEGMENTS
    & (list[t].acked >= SEGMENTS | list[t].touched)
  ==>
  begin
    if !list[t].touched then
      assert acknowledged[list[t].ghost] = SEGMENTS
        "image done before all its segments were acknowledged";
    endif;
    leave(t);
  end;
end;

-- The link side answers a fence request behind every beat that the frames in
-- the FIFOs at the request will give. The hold ends only once no answer of
-- an earlier request can still arrive, which the design's hold time covers,
-- and once every engine's output_pending has been seen low since the hold
-- began, so every frame then in a ring has reached its FIFO.
rule "raise fence request"
  fence_state = FENCE_IDLE & exists n: number_t do fenced[n] endexists
==>
begin
  for n: number_t do
    fence_taken[n] := fenced[n];
  endfor;
  for i := 0 to RING - 1 do
    if i < ring_count then
      ring[i].before_hold := true;
    endif;
  endfor;
  fence_state := FENCE_HOLD;
end;

rule "fence hold over"
  fence_state = FENCE_HOLD & !link_running & !link_done
  & forall i: 0..BEATS-1 do i < beat_count -> !beats[i].fence endforall
  & (NO_PENDING_WAIT | forall i: 0..RING-1 do i < ring_count -> !ring[i].before_hold endforall)
==>
begin
  fence_state := FENCE_WAIT;
  fence_request := !fence_request;
end;

rule "take beat"
  beat_count > 0
==>
var b: beat_t;
    found: boolean;
begin
  b := beats[0];
  pop_beat();
  if b.fence then
    -- An answer outside FENCE_WAIT is a late copy after a link reset, and
    -- is dropped.
    if fence_state = FENCE_WAIT then
      assert b.request = fence_request "answer of an earlier fence request taken";
      for n: number_t do
        if fence_taken[n] then
          fenced[n] := false;
        endif;
        fence_taken[n] := false;
      endfor;
      fence_state := FENCE_IDLE;
    endif;
  else
    if !b.stray then
      acknowledged[b.ghost] := acknowledged[b.ghost] + 1;
    endif;
    found := false;
    for t: list_t do
      if list[t].live & list[t].number = b.number
         & (NO_SEGMENT_CHECK | b.segment < list[t].handed) then
        assert !found "beat matches two images";
        found := true;
        assert b.stray | b.ghost = list[t].ghost "beat of an earlier image counted";
        if list[t].acked < SEGMENTS then
          list[t].acked := list[t].acked + 1;
        endif;
      endif;
    endfor;
  endif;
end;

-- ENGINES
-- A segment's end puts its last frame into the rings, which a purge drops.
ruleset s: 0..SLOTS-1 do
  rule "end segment"
    slot_valid[s] & ring_count + fifo_count < RING
  ==>
  begin
    for t: list_t do
      if list[t].live & list[t].ghost = slot[s].ghost then
        list[t].ended := list[t].ended + 1;
      endif;
    endfor;
    if !aborting then
      ring[ring_count] := slot[s];
      ring_count := ring_count + 1;
    endif;
    slot_valid[s] := false;
    undefine slot[s];
  end;
end;

-- A mover copies a finished frame from a ring into its frame FIFO.
ruleset i: 0..RING-1 do
  rule "move frame"
    i < ring_count
  ==>
  begin
    fifo[fifo_count] := ring[i];
    fifo[fifo_count].before_hold := false;
    fifo_count := fifo_count + 1;
    drop_ring(i);
  end;
end;

-- LINK
-- A frame is built, sent and acknowledged, and its beat queued in order.
ruleset i: 0..RING-1 do
  rule "build frame"
    i < fifo_count & beat_count < BEATS
  ==>
  var b: beat_t;
  begin
    b.fence := false;
    undefine b.request;
    b.stray := false;
    b.ghost := fifo[i].ghost;
    b.number := fifo[i].number;
    b.segment := fifo[i].segment;
    push_beat(b);
    drop_fifo(i);
  end;
end;

-- The link sees the request after the frames that reached the FIFOs before
-- it, marks each FIFO once it shows no whole frame, and waits for the builds
-- then in flight.
rule "link takes fence request"
  fence_state = FENCE_WAIT & !link_running & !link_done
==>
begin
  for i := 0 to RING - 1 do
    if i < fifo_count then
      fifo[i].before_fence := true;
    endif;
  endfor;
  link_running := true;
  link_request := fence_request;
end;

rule "link cancels fence run"
  link_running & fence_state != FENCE_WAIT
==>
begin
  link_running := false;
  undefine link_request;
end;

rule "link answers fence"
  link_running & beat_count < BEATS
  & (EARLY_ANSWER | forall i: 0..RING-1 do i < fifo_count -> !fifo[i].before_fence endforall)
==>
var b: beat_t;
begin
  b.fence := true;
  b.request := link_request;
  b.stray := false;
  undefine b.ghost;
  undefine b.number;
  undefine b.segment;
  push_beat(b);
  link_running := false;
  undefine link_request;
  link_done := true;
end;

rule "link sees request fall"
  link_done & fence_state != FENCE_WAIT
==>
begin
  link_done := false;
end;

-- FAULTS
-- A stray beat carries a listed number and a segment index not handed out.
ruleset t: list_t do
  rule "stray beat"
    strays < STRAYS & list[t].live & list[t].handed < SEGMENTS & beat_count < BEATS
  ==>
  var b: beat_t;
  begin
    b.fence := false;
    undefine b.request;
    b.stray := true;
    undefine b.ghost;
    b.number := list[t].number;
    b.segment := SEGMENTS;
    push_beat(b);
    strays := strays + 1;
  end;
end;

-- RESETS
-- A link-domain reset flushes the rings, the FIFOs and the replay buffer and
-- touches every listed image with a segment handed out. Each segment in an
-- engine is cut and ends with an abort frame, which gives its beat.
rule "link reset"
  resets < RESETS
==>
begin
  clear_rings();
  clear_fifos();
  beat_count := 0;
  undefine beats;
  link_running := false;
  link_done := false;
  undefine link_request;
  for t: list_t do
    if list[t].live & list[t].handed > 0 then
      list[t].touched := true;
    endif;
  endfor;
  resets := resets + 1;
end;

-- An engine-domain reset clears the list and fences every number. The
-- rings, movers and FIFOs are flushed, and the segments in the engines are
-- cut without a frame. The reset frame gives no beat. Beats of frames
-- already built still come.
rule "engine reset"
  resets < RESETS & !aborting
==>
begin
  for t: list_t do
    clear_image(t);
  endfor;
  for n: number_t do
    if !NO_FENCE then
      fenced[n] := true;
    endif;
  endfor;
  clear_rings();
  clear_fifos();
  for s := 0 to SLOTS - 1 do
    slot_valid[s] := false;
  endfor;
  undefine slot;
  if fence_state = FENCE_WAIT then
    fence_state := FENCE_HOLD;
  endif;
  resets := resets + 1;
end;

-- An SDRAM-domain reset purges the rings, waits for every segment in the
-- engines to end, then reports every listed image aborted. The purge cuts
-- every segment whose last frame has not reached a FIFO, and the ring
-- writes an abort frame for each, which gives the same beat as the frame it
-- replaces. Frames in the FIFOs are sent.
rule "sdram reset"
  resets < RESETS & !aborting & ring_count + fifo_count + SLOTS <= RING
==>
begin
  for s := 0 to SLOTS - 1 do
    if slot_valid[s] then
      ring[ring_count] := slot[s];
      ring_count := ring_count + 1;
    endif;
  endfor;
  aborting := true;
  resets := resets + 1;
end;

rule "sdram abort done"
  aborting & forall s: 0..SLOTS-1 do !slot_valid[s] endforall
==>
begin
  for t: list_t do
    if list[t].live then
      leave(t);
    endif;
  endfor;
  aborting := false;
end;

-- The run ends with every image taken and retired and nothing in flight.
-- The end state toggles a flag, because a state that no rule changes is
-- reported as a deadlock.
rule "run over"
  taken = IMAGES & !aborting & ring_count = 0 & fifo_count = 0 & beat_count = 0 & !link_running & !link_done
  & fence_state = FENCE_IDLE
  & forall t: list_t do !list[t].live endforall
  & forall s: 0..SLOTS-1 do !slot_valid[s] endforall
==>
begin
  rest := !rest;
end;

-- PROPERTIES
invariant "numbers unique in the list"
  forall t: list_t do forall u: list_t do
    (t != u & list[t].live & list[u].live) -> list[t].number != list[u].number
  endforall endforall;

liveness "every image taken"
  taken = IMAGES;
