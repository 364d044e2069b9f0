-- Fill link model

const
  BEATS: 3;
  LINES: 2;
  RESETS: 1;

type
  line_t: 0..LINES-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  fill_state_t: enum { FILL_IDLE, FILL_REQUEST, FILL_DRAIN, FILL_BEATS, FILL_LAST };

var
  -- fill unit
  fill_state: fill_state_t;
  fill_req_valid: boolean;
  fill_line: line_t;
  fill_ready: boolean;
  taken: count_t;
  staged: boolean;
  staged_beat: beat_t;
  staged_line: line_t;
  fill_invalidated: boolean;

  -- victim line and its tag
  tag_valid: boolean;
  tag_line: line_t;
  content: array [beat_t] of line_t;
  written: count_t;

  -- L1 side
  l1_busy: boolean;
  l1_line: line_t;
  l1_sent: count_t;
  fill_valid: boolean;

  -- observers
  invalidated_since_start: boolean;
  resets: 0..RESETS;

startstate
begin
  fill_state := FILL_IDLE;
  fill_req_valid := false;
  undefine fill_line;
  fill_ready := false;
  taken := 0;
  staged := false;
  undefine staged_beat;
  undefine staged_line;
  fill_invalidated := false;
  tag_valid := false;
  undefine tag_line;
  undefine content;
  written := 0;
  l1_busy := false;
  undefine l1_line;
  l1_sent := 0;
  fill_valid := false;
  invalidated_since_start := false;
  resets := 0;
end;

-- One rule is one clk_core edge. The rule parameters are the inputs of that
-- cycle: the L1's fill_req_ready, whether the L1 raises fill_valid, a miss at
-- the walk register, the pipeline-empty condition, INVALIDATE and core reset.
ruleset req_ready: boolean; offer: boolean; miss: boolean; miss_line: line_t;
        empty: boolean; invalidate: boolean; reset: boolean do
rule "clock"
  (req_ready -> fill_req_valid) &
  (offer -> (l1_busy & !fill_valid & l1_sent < BEATS)) &
  (miss -> fill_state = FILL_IDLE) &
  (!miss -> miss_line = 0) &
  (empty -> fill_state = FILL_DRAIN) &
  (reset -> (resets < RESETS & !(req_ready | offer | miss | empty | invalidate)))
==>
var
  state: fill_state_t;
  req_fire: boolean;
  beat_fire: boolean;
  next_fill_ready: boolean;
begin
  -- drop both sides of the link together
  if reset then
    fill_state := FILL_IDLE;
    fill_req_valid := false;
    undefine fill_line;
    fill_ready := false;
    taken := 0;
    staged := false;
    undefine staged_beat;
    undefine staged_line;
    fill_invalidated := false;
    tag_valid := false;
    undefine tag_line;
    written := 0;
    undefine content;
    l1_busy := false;
    undefine l1_line;
    l1_sent := 0;
    fill_valid := false;
    invalidated_since_start := false;
    resets := resets + 1;
  else
    state := fill_state;
    req_fire := fill_req_valid & req_ready;
    beat_fire := fill_valid & fill_ready;

    -- check messages against the receiving state
    if req_fire & l1_busy then
      error "L1 received a fill request while one is outstanding";
    end;
    if beat_fire then
      if l1_line != fill_line then
        error "beat of another line taken";
      end;
      if l1_sent != taken then
        error "beat taken out of order";
      end;
    end;

    -- write the staged beat, the tag with the last one
    if staged then
      content[staged_beat] := staged_line;
      written := written + 1;
      if staged_beat = BEATS - 1 then
        tag_line := fill_line;
        tag_valid := !(fill_invalidated | invalidate);
        fill_state := FILL_IDLE;
        fill_invalidated := false;
        taken := 0;
        undefine fill_line;
      end;
    end;
    staged := false;
    undefine staged_beat;
    undefine staged_line;

    -- clear every tag, and the one the fill would set
    if invalidate then
      tag_valid := false;
      invalidated_since_start := true;
      if state != FILL_IDLE then
        fill_invalidated := true;
      end;
    end;

    -- advance the fill unit
    next_fill_ready := fill_ready;
    switch state
    case FILL_IDLE:
      if miss then
        fill_state := FILL_REQUEST;
        fill_req_valid := true;
        fill_line := miss_line;
        tag_valid := false;
        undefine tag_line;
        written := 0;
        undefine content;
        invalidated_since_start := false;
      end;
    case FILL_REQUEST:
      if req_fire then
        fill_req_valid := false;
        fill_state := FILL_DRAIN;
      end;
    case FILL_DRAIN:
      if empty then
        fill_state := FILL_BEATS;
        next_fill_ready := true;
      end;
    case FILL_BEATS:
      if beat_fire then
        staged := true;
        staged_beat := taken;
        staged_line := l1_line;
        taken := taken + 1;
        if taken = BEATS then
          next_fill_ready := false;
          fill_state := FILL_LAST;
        end;
      end;
    case FILL_LAST:
    end;
    fill_ready := next_fill_ready;

    -- advance the L1 side
    if req_fire then
      l1_busy := true;
      l1_line := fill_line;
      l1_sent := 0;
    end;
    if beat_fire then
      fill_valid := false;
      l1_sent := l1_sent + 1;
      if l1_sent = BEATS then
        l1_busy := false;
        undefine l1_line;
        l1_sent := 0;
      end;
    end;
    if offer then
      fill_valid := true;
    end;
  end;
end;
end;

invariant "fill_req_valid only while requesting"
  fill_req_valid = (fill_state = FILL_REQUEST);

invariant "fill_ready only while beats are expected"
  fill_ready -> (fill_state = FILL_BEATS & taken < BEATS & l1_busy);

invariant "valid tag only for a whole line"
  tag_valid -> (written = BEATS & forall b: beat_t do content[b] = tag_line end);

invariant "no valid tag from a fill that met INVALIDATE"
  tag_valid -> !invalidated_since_start;

liveness "every fill completes"
  fill_state = FILL_IDLE & !l1_busy;
