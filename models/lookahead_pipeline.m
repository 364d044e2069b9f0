-- Lookahead front-end pipeline model

const
  SETS: 2;
  WAYS: 2;
  SLOTS: 4;
  TILES: 4;
  BEATS: 2;
  PROBES: 4;
  KINDS: 4;
  QUEUE_DEPTH: 2;
  MISS_DEPTH: 2;
  -- The specification allows four cycles. At this size a beat that is never
  -- forced waits at most four, so two is used to reach the forced cycles.
  HOLD_OFF: 2;
  INVALIDATES: 1;
  RESETS: 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  content_t: 0..TILES;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  kind_t: 0..KINDS-1;
  arrival_t: 0..KINDS;
  sequence_t: 0..PROBES-1;
  probe_count_t: 0..PROBES;
  reference_t: 0..PROBES;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  miss_index_t: 0..MISS_DEPTH-1;
  miss_count_t: 0..MISS_DEPTH;
  hold_t: 0..HOLD_OFF;
  register_t: 0..1;
  source_t: 0..2;
  fill_state_t: enum { FILL_IDLE, FILL_REQUEST, FILL_BEATS, FILL_LAST };

  -- tiles of one probe: the luma word, and the chroma words of columns k and k+1
  tiles_t: record
    luma_tile: tile_t;
    low_tile: tile_t;
    high_tile: tile_t;
  end;

  probe_t: record
    kind: kind_t;
    sequence: sequence_t;
    luma_slot: slot_t;
    low_slot: slot_t;
    high_slot: slot_t;
  end;

  issue_t: record
    valid: boolean;
    second: boolean;
    probe: probe_t;
  end;

  read_t: record
    valid: boolean;
    last: boolean;
    probe: probe_t;
    luma_read: boolean;
    chroma_read: boolean;
    chroma_address: slot_t;
    chroma_load: register_t;
    source_low: source_t;
    source_high: source_t;
    luma_data: content_t;
    chroma_data: content_t;
  end;

  shadow_t: record
    valid: boolean;
    slot: slot_t;
  end;

  line_t: record
    tile: tile_t;
    slot: slot_t;
  end;

  -- combinational signals of one cycle
  cycle_t: record
    luma_hit: boolean;
    low_hit: array [register_t] of boolean;
    high_hit: array [register_t] of boolean;
    two_word: boolean;
    conflict: boolean;
    read_luma: boolean;
    read_chroma: boolean;
    issue_cycle: boolean;
    advance: boolean;
    head_move: boolean;
    lookup_move: boolean;
    walk_hit: boolean;
    walk_move: boolean;
  end;

var
  -- tag store and references
  tag_valid: array [slot_t] of boolean;
  tag_pending: array [slot_t] of boolean;
  tag_tile: array [slot_t] of tile_t;
  references: array [slot_t] of reference_t;
  victim: array [set_t] of way_t;

  -- one luma bank and one chroma bank, one word of each tile in each
  luma_memory: array [slot_t] of content_t;
  chroma_memory: array [slot_t] of content_t;

  -- reuse shadows and reuse data
  luma_shadow: shadow_t;
  luma_reuse: content_t;
  chroma_shadow: array [register_t] of shadow_t;
  chroma_reuse: array [register_t] of content_t;
  chroma_older: register_t;

  -- pipeline registers and the probe queue
  walk_valid: boolean;
  walk_kind: kind_t;
  walk_sequence: sequence_t;
  lookup_valid: boolean;
  lookup_probe: probe_t;
  queue: array [queue_index_t] of probe_t;
  queue_count: queue_count_t;
  issue: issue_t;
  read_stage: read_t;
  sram_stage: read_t;

  -- miss queue, fill unit and L1
  miss_queue: array [miss_index_t] of line_t;
  miss_count: miss_count_t;
  fill_state: fill_state_t;
  fill_line: line_t;
  taken: beat_count_t;
  staged: boolean;
  staged_beat: beat_t;
  hold: hold_t;
  fill_ready: boolean;
  l1_left: beat_count_t;
  fill_valid: boolean;

  -- observers
  waited: hold_t;
  injected: probe_count_t;
  delivered: probe_count_t;
  invalidates: 0..INVALIDATES;
  resets: 0..RESETS;

-- Tiles 0, 1 and 2 share set 0 (two ways), so a third tile evicts one of the
-- others. Tile 3 is alone in set 1 and stands for the next window column.
function set_of(tile: tile_t): set_t;
begin
  if tile = TILES - 1 then
    return 1;
  end;
  return 0;
end;

function tiles_of(kind: kind_t): tiles_t;
var
  tiles: tiles_t;
begin
  switch kind
  case 0:
    tiles.luma_tile := 0; tiles.low_tile := 0; tiles.high_tile := 0;
  case 1:
    tiles.luma_tile := 1; tiles.low_tile := 1; tiles.high_tile := 1;
  case 2:
    tiles.luma_tile := 2; tiles.low_tile := 2; tiles.high_tile := 2;
  case 3:
    tiles.luma_tile := 0; tiles.low_tile := 0; tiles.high_tile := 3;
  end;
  return tiles;
end;

function tile_hit(tile: tile_t): boolean;
begin
  return exists way: way_t do
    tag_valid[set_of(tile) * WAYS + way] & tag_tile[set_of(tile) * WAYS + way] = tile
  end;
end;

function tile_slot(tile: tile_t): slot_t;
begin
  for way: way_t do
    if tag_valid[set_of(tile) * WAYS + way] & tag_tile[set_of(tile) * WAYS + way] = tile then
      return set_of(tile) * WAYS + way;
    end;
  end;
  error "slot of a missing tile";
  return 0;
end;

-- first missing tile in window order, column 0 before column 1
function first_missing(kind: kind_t): tile_t;
var
  tiles: tiles_t;
begin
  tiles := tiles_of(kind);
  if !tile_hit(tiles.low_tile) then
    return tiles.low_tile;
  end;
  if !tile_hit(tiles.luma_tile) then
    return tiles.luma_tile;
  end;
  return tiles.high_tile;
end;

function all_hit(kind: kind_t): boolean;
var
  tiles: tiles_t;
begin
  tiles := tiles_of(kind);
  return tile_hit(tiles.luma_tile) & tile_hit(tiles.low_tile) & tile_hit(tiles.high_tile);
end;

function uses(probe: probe_t; slot: slot_t): boolean;
begin
  return probe.luma_slot = slot | probe.low_slot = slot | probe.high_slot = slot;
end;

function filled(probe: probe_t): boolean;
begin
  return !tag_pending[probe.luma_slot] & !tag_pending[probe.low_slot] & !tag_pending[probe.high_slot];
end;

-- a probe that has passed lookup and not its gather edge still owns its slots
function owned(slot: slot_t): boolean;
begin
  if lookup_valid & uses(lookup_probe, slot) then
    return true;
  end;
  for index: queue_index_t do
    if index < queue_count & uses(queue[index], slot) then
      return true;
    end;
  end;
  if issue.valid & uses(issue.probe, slot) then
    return true;
  end;
  if read_stage.last & uses(read_stage.probe, slot) then
    return true;
  end;
  if sram_stage.last & uses(sram_stage.probe, slot) then
    return true;
  end;
  return false;
end;

function free_way(set: set_t): boolean;
begin
  return exists way: way_t do
    references[set * WAYS + way] = 0 & !tag_pending[set * WAYS + way]
  end;
end;

-- round-robin from the set's pointer among ways with no reference and no fill
function victim_way(set: set_t): way_t;
var
  way: way_t;
begin
  for step: way_t do
    way := (victim[set] + step) % WAYS;
    if references[set * WAYS + way] = 0 & !tag_pending[set * WAYS + way] then
      return way;
    end;
  end;
  error "no free way";
  return 0;
end;

-- beat 0 writes the luma bank and beat 1 the chroma bank
function beat_read(signals: cycle_t; beat: beat_count_t): boolean;
begin
  if beat = 0 then
    return signals.read_luma;
  end;
  return beat = 1 & signals.read_chroma;
end;

function evaluate(token: boolean): cycle_t;
var
  signals: cycle_t;
  wants: boolean;
  low_any: boolean;
  high_any: boolean;
begin
  signals.luma_hit := false;
  signals.two_word := false;
  signals.conflict := false;
  signals.read_luma := false;
  signals.read_chroma := false;
  for register: register_t do
    signals.low_hit[register] := false;
    signals.high_hit[register] := false;
  end;
  wants := false;

  -- issue: reuse terms, B0 conflict, lane token and credit
  if issue.valid then
    signals.luma_hit := luma_shadow.valid & luma_shadow.slot = issue.probe.luma_slot;
    for register: register_t do
      signals.low_hit[register] := chroma_shadow[register].valid &
                                   chroma_shadow[register].slot = issue.probe.low_slot;
      signals.high_hit[register] := chroma_shadow[register].valid &
                                    chroma_shadow[register].slot = issue.probe.high_slot;
    end;
    low_any := signals.low_hit[0] | signals.low_hit[1];
    high_any := signals.high_hit[0] | signals.high_hit[1];
    signals.two_word := issue.probe.low_slot != issue.probe.high_slot;
    signals.conflict := signals.two_word & !issue.second & !(low_any | high_any);
    wants := signals.conflict | token;
    signals.read_luma := wants & !signals.luma_hit;
    signals.read_chroma := wants & (!low_any | (signals.two_word & !high_any));
  end;

  -- with fill_ready high, issue waits rather than read the next beat's bank
  signals.issue_cycle := wants & !(fill_ready & beat_read(signals, taken));
  signals.advance := signals.issue_cycle & !signals.conflict;

  -- queue head, lookup register and walk register
  signals.head_move := queue_count > 0 & filled(queue[0]) & (!issue.valid | signals.advance);
  signals.lookup_move := lookup_valid & (queue_count < QUEUE_DEPTH | signals.head_move);
  signals.walk_hit := walk_valid & all_hit(walk_kind);
  signals.walk_move := signals.walk_hit & (!lookup_valid | signals.lookup_move);
  return signals;
end;

function walk_frees(token: boolean): boolean;
var
  signals: cycle_t;
begin
  if !walk_valid then
    return true;
  end;
  signals := evaluate(token);
  return signals.walk_move;
end;

procedure check_word(data: content_t; tile: tile_t);
begin
  if data != tile then
    error "probe used a word that is not its tile's";
  end;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
  stage.last := false;
  stage.luma_read := false;
  stage.chroma_read := false;
end;

procedure clear_fill();
begin
  fill_state := FILL_IDLE;
  undefine fill_line;
  taken := 0;
  staged := false;
  undefine staged_beat;
  hold := 0;
  fill_ready := false;
end;

procedure clear_front();
begin
  for slot: slot_t do
    tag_valid[slot] := false;
    tag_pending[slot] := false;
    undefine tag_tile[slot];
    references[slot] := 0;
  end;
  for set: set_t do
    victim[set] := 0;
  end;
  luma_shadow.valid := false;
  undefine luma_shadow.slot;
  undefine luma_reuse;
  for register: register_t do
    chroma_shadow[register].valid := false;
    undefine chroma_shadow[register].slot;
    undefine chroma_reuse[register];
  end;
  chroma_older := 0;
  walk_valid := false;
  undefine walk_kind;
  undefine walk_sequence;
  lookup_valid := false;
  undefine lookup_probe;
  undefine queue;
  queue_count := 0;
  issue.valid := false;
  issue.second := false;
  undefine issue.probe;
  clear_read(read_stage);
  clear_read(sram_stage);
  undefine miss_queue;
  miss_count := 0;
  clear_fill();
  l1_left := 0;
  fill_valid := false;
  waited := 0;
end;

startstate
begin
  for slot: slot_t do
    luma_memory[slot] := TILES;
    chroma_memory[slot] := TILES;
  end;
  clear_front();
  injected := 0;
  delivered := 0;
  invalidates := 0;
  resets := 0;
end;

-- One rule is one clk_core edge. Its parameters are the inputs of the cycle:
-- a new probe and its kind (KINDS for none), the lane token with a result
-- credit, INVALIDATE, core reset, and the L1's fill_req_ready and fill_valid.
ruleset arrival: arrival_t; token: boolean; invalidate: boolean; reset: boolean;
        request_ready: boolean; offer: boolean do
rule "clock"
  (arrival < KINDS -> (injected < PROBES & walk_frees(token))) &
  (token -> issue.valid) &
  (invalidate -> invalidates < INVALIDATES) &
  (request_ready -> fill_state = FILL_REQUEST) &
  (offer -> l1_left > 0) &
  (reset -> (resets < RESETS & arrival = KINDS & !token & !invalidate & !request_ready & !offer))
==>
var
  signals: cycle_t;
  tiles: tiles_t;
  next_read: read_t;
  next_sram: read_t;
  state: fill_state_t;
  transfer: boolean;
  allocate: boolean;
  tile: tile_t;
  set: set_t;
  way: way_t;
  slot: slot_t;
  low_value: content_t;
  high_value: content_t;
  start: boolean;
begin
  if reset then
    -- core reset drops the probes, the fill and the L1's beats, not the bank words
    clear_front();
    delivered := injected;
    resets := resets + 1;
  else
    signals := evaluate(token);
    state := fill_state;
    transfer := fill_valid & fill_ready;

    -- beat hold-off bound
    if fill_valid & !fill_ready then
      if waited = HOLD_OFF then
        error "beat held off too long";
      end;
      waited := waited + 1;
    else
      waited := 0;
    end;

    -- bank port: the staged beat is written at this edge
    if staged & ((staged_beat = 0 & read_stage.luma_read) | (staged_beat = 1 & read_stage.chroma_read)) then
      error "fill write and read in one bank";
    end;

    -- SRAM stage latches the read
    next_sram := read_stage;
    if read_stage.luma_read then
      next_sram.luma_data := luma_memory[read_stage.probe.luma_slot];
    end;
    if read_stage.chroma_read then
      next_sram.chroma_data := chroma_memory[read_stage.chroma_address];
    end;

    -- gather: check the words of a delivered probe, end its references
    if sram_stage.last then
      tiles := tiles_of(sram_stage.probe.kind);
      if sram_stage.luma_read then
        check_word(sram_stage.luma_data, tiles.luma_tile);
      else
        check_word(luma_reuse, tiles.luma_tile);
      end;
      if sram_stage.source_low = 0 then
        low_value := sram_stage.chroma_data;
      else
        low_value := chroma_reuse[sram_stage.source_low - 1];
      end;
      if sram_stage.source_high = 0 then
        high_value := sram_stage.chroma_data;
      else
        high_value := chroma_reuse[sram_stage.source_high - 1];
      end;
      check_word(low_value, tiles.low_tile);
      check_word(high_value, tiles.high_tile);
      if sram_stage.probe.sequence != delivered then
        error "probe delivered out of order";
      end;
      delivered := delivered + 1;
      for each: slot_t do
        if uses(sram_stage.probe, each) then
          references[each] := references[each] - 1;
        end;
      end;
    end;
    if sram_stage.luma_read then
      luma_reuse := sram_stage.luma_data;
    end;
    if sram_stage.chroma_read then
      chroma_reuse[sram_stage.chroma_load] := sram_stage.chroma_data;
    end;

    -- issue: bank reads and reuse shadows
    clear_read(next_read);
    if signals.issue_cycle then
      next_read.valid := true;
      next_read.last := signals.advance;
      next_read.probe := issue.probe;
      if signals.read_luma then
        next_read.luma_read := true;
        luma_shadow.valid := true;
        luma_shadow.slot := issue.probe.luma_slot;
      end;
      next_read.source_low := 0;
      next_read.source_high := 0;
      for register: register_t do
        if signals.low_hit[register] then
          next_read.source_low := register + 1;
        end;
        if signals.high_hit[register] then
          next_read.source_high := register + 1;
        end;
      end;
      if signals.read_chroma then
        next_read.chroma_read := true;
        if !(signals.low_hit[0] | signals.low_hit[1]) then
          next_read.chroma_address := issue.probe.low_slot;
        else
          next_read.chroma_address := issue.probe.high_slot;
        end;
        -- replace the register the probe does not use, else the older one
        if signals.low_hit[0] | (signals.two_word & signals.high_hit[0]) then
          next_read.chroma_load := 1;
        elsif signals.low_hit[1] | (signals.two_word & signals.high_hit[1]) then
          next_read.chroma_load := 0;
        else
          next_read.chroma_load := chroma_older;
        end;
        chroma_shadow[next_read.chroma_load].valid := true;
        chroma_shadow[next_read.chroma_load].slot := next_read.chroma_address;
        chroma_older := 1 - next_read.chroma_load;
      end;
    end;
    sram_stage := next_sram;
    read_stage := next_read;

    -- write the staged beat, filled with the last one
    if staged then
      if staged_beat = 0 then
        luma_memory[fill_line.slot] := fill_line.tile;
      else
        chroma_memory[fill_line.slot] := fill_line.tile;
      end;
      if staged_beat = BEATS - 1 then
        tag_pending[fill_line.slot] := false;
        clear_fill();
      end;
    end;
    staged := false;
    undefine staged_beat;

    -- fill unit
    start := state = FILL_IDLE & miss_count > 0;
    switch state
    case FILL_IDLE:
      if start then
        fill_line := miss_queue[0];
        for index: miss_index_t do
          if index < MISS_DEPTH - 1 then
            miss_queue[index] := miss_queue[index + 1];
          end;
        end;
        undefine miss_queue[MISS_DEPTH - 1];
        miss_count := miss_count - 1;
        fill_state := FILL_REQUEST;

        -- clear the reuse shadows of the victim slot only
        if luma_shadow.valid & luma_shadow.slot = fill_line.slot then
          luma_shadow.valid := false;
          undefine luma_shadow.slot;
        end;
        for register: register_t do
          if chroma_shadow[register].valid & chroma_shadow[register].slot = fill_line.slot then
            chroma_shadow[register].valid := false;
            undefine chroma_shadow[register].slot;
          end;
        end;
      end;
    case FILL_REQUEST:
      if request_ready then
        fill_state := FILL_BEATS;
        taken := 0;
        l1_left := BEATS;
      end;
    case FILL_BEATS:
      if transfer then
        staged := true;
        staged_beat := taken;
        taken := taken + 1;
        hold := 0;
        l1_left := l1_left - 1;
        fill_valid := false;
        if taken = BEATS then
          fill_state := FILL_LAST;
        end;
      elsif fill_valid then
        hold := hold + 1;
      else
        hold := 0;
      end;
    case FILL_LAST:
    end;

    -- fill_ready flop: low while issue reads the next beat's bank, up to the hold-off
    fill_ready := fill_state = FILL_BEATS & taken < BEATS &
                  (hold = HOLD_OFF | !beat_read(signals, taken));

    -- L1 presents its next beat
    if offer & l1_left > 0 & !fill_valid then
      fill_valid := true;
    end;

    -- queue head into issue, lookup register into the queue
    if signals.head_move then
      issue.valid := true;
      issue.second := false;
      issue.probe := queue[0];
    elsif signals.advance then
      issue.valid := false;
      issue.second := false;
      undefine issue.probe;
    elsif signals.issue_cycle then
      issue.second := true;
    end;
    if signals.head_move then
      for index: queue_index_t do
        if index < QUEUE_DEPTH - 1 then
          queue[index] := queue[index + 1];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    end;
    if signals.lookup_move then
      queue[queue_count] := lookup_probe;
      queue_count := queue_count + 1;
    end;

    -- allocation for the first missing tile of the walk register
    allocate := false;
    if walk_valid & !signals.walk_hit then
      tile := first_missing(walk_kind);
      set := set_of(tile);
      allocate := free_way(set) & miss_count < MISS_DEPTH;
    end;

    -- lookup: move the walk register with its slots and take references
    if signals.walk_move then
      tiles := tiles_of(walk_kind);
      lookup_valid := true;
      lookup_probe.kind := walk_kind;
      lookup_probe.sequence := walk_sequence;
      lookup_probe.luma_slot := tile_slot(tiles.luma_tile);
      lookup_probe.low_slot := tile_slot(tiles.low_tile);
      lookup_probe.high_slot := tile_slot(tiles.high_tile);
      for each: slot_t do
        if uses(lookup_probe, each) then
          references[each] := references[each] + 1;
        end;
      end;
    elsif signals.lookup_move then
      lookup_valid := false;
      undefine lookup_probe;
    end;

    -- clear every valid bit; the allocation below happens after it
    if invalidate then
      invalidates := invalidates + 1;
      for each: slot_t do
        tag_valid[each] := false;
      end;
    end;

    if allocate then
      way := victim_way(set);
      slot := set * WAYS + way;
      if tag_pending[slot] | owned(slot) then
        error "victim still owned";
      end;
      tag_tile[slot] := tile;
      tag_valid[slot] := true;
      tag_pending[slot] := true;
      victim[set] := (way + 1) % WAYS;
      miss_queue[miss_count].tile := tile;
      miss_queue[miss_count].slot := slot;
      miss_count := miss_count + 1;
    end;

    -- walk register takes the next probe
    if signals.walk_move | !walk_valid then
      if arrival < KINDS then
        walk_valid := true;
        walk_kind := arrival;
        walk_sequence := injected;
        injected := injected + 1;
      else
        walk_valid := false;
        undefine walk_kind;
        undefine walk_sequence;
      end;
    end;

    -- forget reuse data that no shadow and no read in flight can use
    if !read_stage.valid & !sram_stage.valid then
      if !luma_shadow.valid then
        undefine luma_reuse;
      end;
      for register: register_t do
        if !chroma_shadow[register].valid then
          undefine chroma_reuse[register];
        end;
      end;
    end;
  end;
end;
end;

invariant "a filled way holds its tile"
  forall slot: slot_t do
    ((tag_valid[slot] | references[slot] > 0) & !tag_pending[slot]) ->
      (luma_memory[slot] = tag_tile[slot] & chroma_memory[slot] = tag_tile[slot])
  end;

invariant "a tile in one way only"
  forall first: slot_t do forall second: slot_t do
    (first != second & tag_valid[first] & tag_valid[second]) -> tag_tile[first] != tag_tile[second]
  end end;

liveness "every probe is delivered"
  delivered = PROBES;
