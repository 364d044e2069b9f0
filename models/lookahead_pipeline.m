-- Lookahead front-end pipeline model

const
  SETS: 2;
  WAYS: 2;
  SLOTS: 4;
  TILES: 4;
  BEATS: 2;
  PROBES: 4;
  KINDS: 4;
  MISS_DEPTH: 2;
  -- The RTL pairs two probes into each SRAM word, holds 256 words and has a
  -- head buffer of five. A head of two is the largest that still sends four
  -- probes through the SRAMs, and four probes fill one word at most.
  WORD_PROBES: 2;
  HEAD_DEPTH: 2;
  WORDS: 1;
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
  content_t: 0..TILES-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  kind_t: 0..KINDS-1;
  arrival_t: 0..KINDS;
  sequence_t: 0..PROBES-1;
  probe_count_t: 0..PROBES;
  reference_t: 0..PROBES;
  head_index_t: 0..HEAD_DEPTH-1;
  head_count_t: 0..HEAD_DEPTH;
  pair_index_t: 0..WORD_PROBES-1;
  pair_count_t: 0..WORD_PROBES;
  word_index_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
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

  waiting_t: array [slot_t] of boolean;

  -- a probe in the head or tail buffer, with the slots it still waits for
  entry_t: record
    probe: probe_t;
    waiting: waiting_t;
  end;

  -- probes of one SRAM word, the older one first
  word_t: array [pair_index_t] of probe_t;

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
    done: boolean;
    sram_idle: boolean;
    tail_to_head: pair_count_t;
    tail_left: pair_count_t;
    bypass: boolean;
    write_word: boolean;
    read_word: boolean;
    queue_ready: boolean;
    head_ready: boolean;
    head_move: boolean;
    lookup_move: boolean;
    walk_hit: boolean;
    walk_miss: boolean;
    walk_move: boolean;
    missing_tile: tile_t;
    miss_full: boolean;
    allocate: boolean;
    allocate_slot: slot_t;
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

  -- registered compare and the line on its way into the miss queue
  held: boolean;
  held_tile: tile_t;
  push_valid: boolean;
  push_line: line_t;

  -- walk and lookup registers
  walk_valid: boolean;
  walk_kind: kind_t;
  walk_sequence: sequence_t;
  lookup_valid: boolean;
  lookup_take: boolean;
  lookup_probe: probe_t;
  lookup_waiting: waiting_t;

  -- probe queue: head buffer, tail buffer and SRAM words
  head: array [head_index_t] of entry_t;
  head_count: head_count_t;
  tail: array [pair_index_t] of entry_t;
  tail_count: pair_count_t;
  words: array [word_index_t] of word_t;
  word_count: word_count_t;
  read_pending: boolean;
  read_data: word_t;
  read_phase: boolean;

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

-- Count the probes past lookup that need the slot, from the probe queue to
-- the gather edge. The probe in the lookup register counts only once its
-- reference has been raised.
function holders(slot: slot_t; with_untaken: boolean): reference_t;
var
  count: reference_t;
begin
  count := 0;
  if lookup_valid & (with_untaken | !lookup_take) & uses(lookup_probe, slot) then
    count := count + 1;
  end;
  for index: head_index_t do
    if index < head_count & uses(head[index].probe, slot) then
      count := count + 1;
    end;
  end;
  for index: pair_index_t do
    if index < tail_count & uses(tail[index].probe, slot) then
      count := count + 1;
    end;
  end;
  for word: word_index_t do
    for index: pair_index_t do
      if word < word_count & uses(words[word][index], slot) then
        count := count + 1;
      end;
    end;
  end;
  for index: pair_index_t do
    if read_pending & uses(read_data[index], slot) then
      count := count + 1;
    end;
  end;
  if issue.valid & uses(issue.probe, slot) then
    count := count + 1;
  end;
  if read_stage.last & uses(read_stage.probe, slot) then
    count := count + 1;
  end;
  if sram_stage.last & uses(sram_stage.probe, slot) then
    count := count + 1;
  end;
  return count;
end;

function owned(slot: slot_t): boolean;
begin
  return holders(slot, true) > 0;
end;

-- the probe that entered the lookup register at the last edge has no count yet
function reserved(slot: slot_t): boolean;
begin
  return lookup_take & uses(lookup_probe, slot);
end;

function free_slot(slot: slot_t): boolean;
begin
  return references[slot] = 0 & !reserved(slot) & !tag_pending[slot];
end;

function free_way(set: set_t): boolean;
begin
  return exists way: way_t do free_slot(set * WAYS + way) end;
end;

-- round-robin from the set's pointer among ways with no reference and no fill
function victim_way(set: set_t): way_t;
var
  way: way_t;
begin
  for step: way_t do
    way := (victim[set] + step) % WAYS;
    if free_slot(set * WAYS + way) then
      return way;
    end;
  end;
  error "no free way";
  return 0;
end;

-- Mark the pending slots of a probe. A slot whose last beat is written at
-- this edge no longer counts.
function waiting_of(probe: probe_t; done: boolean): waiting_t;
var
  waiting: waiting_t;
begin
  for slot: slot_t do
    waiting[slot] := uses(probe, slot) & tag_pending[slot] & !(done & fill_line.slot = slot);
  end;
  return waiting;
end;

function kept(waiting: waiting_t; done: boolean): waiting_t;
var
  result: waiting_t;
begin
  for slot: slot_t do
    result[slot] := waiting[slot] & !(done & fill_line.slot = slot);
  end;
  return result;
end;

function waits(waiting: waiting_t): boolean;
begin
  return exists slot: slot_t do waiting[slot] end;
end;

-- beat 0 writes the luma bank and beat 1 the chroma bank
function beat_read(signals: cycle_t; beat: beat_count_t): boolean;
begin
  if beat = 0 then
    return signals.read_luma;
  end;
  return beat = 1 & signals.read_chroma;
end;

-- probe queue moves, decided from flops only
procedure plan_queue(var signals: cycle_t);
var
  room: head_count_t;
begin
  signals.sram_idle := word_count = 0 & !read_pending;
  room := HEAD_DEPTH - head_count;
  signals.tail_to_head := 0;
  if signals.sram_idle then
    if room >= WORD_PROBES | room >= tail_count then
      signals.tail_to_head := tail_count;
    else
      signals.tail_to_head := room;
    end;
  end;
  signals.bypass := signals.sram_idle & room > tail_count & tail_count != WORD_PROBES;
  signals.tail_left := tail_count - signals.tail_to_head;
  signals.write_word := signals.tail_left = WORD_PROBES & word_count < WORDS & !read_phase;
  signals.read_word := word_count > 0 & head_count + WORD_PROBES <= HEAD_DEPTH & read_phase;
  signals.queue_ready := signals.bypass | signals.tail_left != WORD_PROBES | signals.write_word;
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

  -- last beat written at this edge
  signals.done := staged & staged_beat = BEATS - 1;

  plan_queue(signals);

  -- head buffer, lookup register and walk register
  signals.head_ready := head_count > 0 & !waits(head[0].waiting);
  signals.head_move := signals.head_ready & (!issue.valid | signals.advance);
  signals.lookup_move := lookup_valid & signals.queue_ready;
  signals.walk_hit := walk_valid & all_hit(walk_kind);
  signals.walk_miss := walk_valid & !signals.walk_hit;
  signals.walk_move := signals.walk_hit & (!lookup_valid | signals.queue_ready);
  if signals.walk_miss then
    signals.missing_tile := first_missing(walk_kind);
  end;

  -- allocation from the held compare, with the line on its way in counted
  signals.miss_full := miss_count = MISS_DEPTH | (miss_count = MISS_DEPTH - 1 & push_valid);
  signals.allocate := held & free_way(set_of(held_tile)) & !signals.miss_full;
  if signals.allocate then
    signals.allocate_slot := set_of(held_tile) * WAYS + victim_way(set_of(held_tile));
  end;
  return signals;
end;

-- The walk register moves on a hit into a lookup register that is empty or
-- moving, and the queue decides that from flops.
function walk_frees(): boolean;
var
  signals: cycle_t;
begin
  if !walk_valid then
    return true;
  end;
  if !all_hit(walk_kind) then
    return false;
  end;
  plan_queue(signals);
  return !lookup_valid | signals.queue_ready;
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

-- append to the head buffer in age order
procedure append_head(probe: probe_t; waiting: waiting_t);
begin
  head[head_count].probe := probe;
  head[head_count].waiting := waiting;
  head_count := head_count + 1;
end;

-- The SRAM phase decides a move only while a word is stored or read, or while
-- a full tail waits behind a full head.
function phase_used(): boolean;
begin
  return word_count > 0 | read_pending | (tail_count = WORD_PROBES & head_count = HEAD_DEPTH);
end;

-- Forget the tag and bank words of a way that is invalid, not pending and
-- needed by no probe. Only a new fill, which writes both words, can bring
-- the way back into use.
procedure forget_dead_ways();
begin
  for slot: slot_t do
    if !tag_valid[slot] & !tag_pending[slot] &
       !(isundefined(tag_tile[slot]) & isundefined(luma_memory[slot]) & isundefined(chroma_memory[slot])) &
       !owned(slot) then
      undefine tag_tile[slot];
      undefine luma_memory[slot];
      undefine chroma_memory[slot];
    end;
  end;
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
  held := false;
  undefine held_tile;
  push_valid := false;
  undefine push_line;
  walk_valid := false;
  undefine walk_kind;
  undefine walk_sequence;
  lookup_valid := false;
  lookup_take := false;
  undefine lookup_probe;
  undefine lookup_waiting;
  undefine head;
  head_count := 0;
  undefine tail;
  tail_count := 0;
  undefine words;
  word_count := 0;
  read_pending := false;
  undefine read_data;
  undefine read_phase;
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
  clear_front();
  forget_dead_ways();
  injected := 0;
  delivered := 0;
  invalidates := 0;
  resets := 0;
end;

-- core reset drops the probes, the fill and the L1's beats, not the bank words
rule "core reset"
  resets < RESETS
==>
begin
  clear_front();
  forget_dead_ways();
  delivered := injected;
  resets := resets + 1;
end;

-- One rule is one clk_core edge. Its parameters are the inputs of the cycle:
-- a new probe and its kind (KINDS for none), the lane token with a result
-- credit, INVALIDATE, the L1's answer, and the SRAM phase where the queue
-- takes it up again. The L1 answers with fill_req_ready in the request phase
-- and with a new beat on fill_valid while it owes beats, never both.
ruleset arrival: arrival_t; token: boolean; invalidate: boolean; answer: boolean;
        phase: boolean do
rule "clock"
  (token -> issue.valid) &
  (invalidate -> (invalidates < INVALIDATES & (held | exists slot: slot_t do tag_valid[slot] end))) &
  (answer -> (fill_state = FILL_REQUEST | (l1_left > 0 & (!fill_valid | (fill_ready & l1_left > 1))))) &
  (phase -> (isundefined(read_phase) & tail_count + 1 >= WORD_PROBES)) &
  (arrival < KINDS -> (injected < PROBES & walk_frees()))
==>
var
  signals: cycle_t;
  tiles: tiles_t;
  next_read: read_t;
  next_sram: read_t;
  state: fill_state_t;
  transfer: boolean;
  set: set_t;
  way: way_t;
  slot: slot_t;
  low_value: content_t;
  high_value: content_t;
  start: boolean;
  arrivals: pair_count_t;
begin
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

  -- victim: no count, no reservation, no fill, and no probe that needs it
  if signals.allocate then
    if reserved(signals.allocate_slot) then
      error "victim reserved by the lookup register";
    end;
    if tag_pending[signals.allocate_slot] | owned(signals.allocate_slot) then
      error "victim still owned";
    end;
  end;

  -- miss queue room for the line on its way in
  if push_valid & miss_count = MISS_DEPTH then
    error "miss queue overflow";
  end;

  -- head buffer room for this edge's arrivals
  if read_pending then
    arrivals := WORD_PROBES;
  elsif signals.bypass & lookup_valid then
    arrivals := signals.tail_to_head + 1;
  else
    arrivals := signals.tail_to_head;
  end;
  if head_count + arrivals > HEAD_DEPTH then
    error "head buffer overflow";
  end;

  -- issue takes the head only with every slot filled
  if signals.head_move & !filled(head[0].probe) then
    error "probe entered issue with a pending slot";
  end;

  -- SRAM stage latches the read, and a word never filled fails the data check
  next_sram := read_stage;
  if read_stage.luma_read then
    if isundefined(luma_memory[read_stage.probe.luma_slot]) then
      error "probe used a word that is not its tile's";
    end;
    next_sram.luma_data := luma_memory[read_stage.probe.luma_slot];
  end;
  if read_stage.chroma_read then
    if isundefined(chroma_memory[read_stage.chroma_address]) then
      error "probe used a word that is not its tile's";
    end;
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

  -- raise the references of the probe loaded into the lookup register at the last edge
  if lookup_take then
    for each: slot_t do
      if uses(lookup_probe, each) then
        references[each] := references[each] + 1;
      end;
    end;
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

  -- head buffer into issue
  if signals.head_move then
    issue.valid := true;
    issue.second := false;
    issue.probe := head[0].probe;
  elsif signals.advance then
    issue.valid := false;
    issue.second := false;
    undefine issue.probe;
  elsif signals.issue_cycle then
    issue.second := true;
  end;
  if signals.head_move then
    for index: head_index_t do
      if index < HEAD_DEPTH - 1 then
        head[index] := head[index + 1];
      end;
    end;
    undefine head[HEAD_DEPTH - 1];
    head_count := head_count - 1;
  end;
  for index: head_index_t do
    if index < head_count then
      head[index].waiting := kept(head[index].waiting, signals.done);
    end;
  end;

  -- head buffer takes the SRAM word read at the last edge, else the tail and the bypass
  if read_pending then
    for index: pair_index_t do
      append_head(read_data[index], waiting_of(read_data[index], signals.done));
    end;
  else
    for index: pair_index_t do
      if index < signals.tail_to_head then
        append_head(tail[index].probe, kept(tail[index].waiting, signals.done));
      end;
    end;
    if signals.bypass & lookup_valid then
      append_head(lookup_probe, kept(lookup_waiting, signals.done));
    end;
  end;

  -- SRAM words: read into the head, written from a full tail
  read_pending := signals.read_word;
  if signals.read_word then
    read_data := words[0];
    for word: word_index_t do
      if word < WORDS - 1 then
        words[word] := words[word + 1];
      end;
    end;
    undefine words[WORDS - 1];
    word_count := word_count - 1;
  else
    undefine read_data;
  end;
  if signals.write_word then
    for index: pair_index_t do
      words[word_count][index] := tail[index].probe;
    end;
    word_count := word_count + 1;
  end;
  if !isundefined(read_phase) then
    read_phase := !read_phase;
  end;

  -- tail buffer: drop what left, then take the lookup register unless it bypassed
  if signals.write_word then
    undefine tail;
    tail_count := 0;
  elsif signals.tail_to_head > 0 then
    for index: pair_index_t do
      if index + signals.tail_to_head < tail_count then
        tail[index] := tail[index + signals.tail_to_head];
      else
        undefine tail[index];
      end;
    end;
    tail_count := tail_count - signals.tail_to_head;
  end;
  for index: pair_index_t do
    if index < tail_count then
      tail[index].waiting := kept(tail[index].waiting, signals.done);
    end;
  end;
  if signals.lookup_move & !signals.bypass then
    tail[tail_count].probe := lookup_probe;
    tail[tail_count].waiting := kept(lookup_waiting, signals.done);
    tail_count := tail_count + 1;
  end;

  -- Forget the SRAM phase while it decides nothing and take either phase when
  -- it decides again. That covers the free-running phase of the RTL.
  if !phase_used() then
    undefine read_phase;
  elsif isundefined(read_phase) then
    read_phase := phase;
  end;

  -- lookup register: the walk register's probe with its slots and pending marks
  if signals.walk_move then
    tiles := tiles_of(walk_kind);
    lookup_valid := true;
    lookup_take := true;
    lookup_probe.kind := walk_kind;
    lookup_probe.sequence := walk_sequence;
    lookup_probe.luma_slot := tile_slot(tiles.luma_tile);
    lookup_probe.low_slot := tile_slot(tiles.low_tile);
    lookup_probe.high_slot := tile_slot(tiles.high_tile);
    lookup_waiting := waiting_of(lookup_probe, signals.done);
  elsif signals.lookup_move then
    lookup_valid := false;
    lookup_take := false;
    undefine lookup_probe;
    undefine lookup_waiting;
  else
    lookup_take := false;
    if lookup_valid then
      lookup_waiting := kept(lookup_waiting, signals.done);
    end;
  end;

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
    if answer then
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
  if answer & state = FILL_BEATS & l1_left > 0 & !fill_valid then
    fill_valid := true;
  end;

  -- the line allocated at the last edge joins the miss queue
  if push_valid then
    miss_queue[miss_count] := push_line;
    miss_count := miss_count + 1;
  end;

  -- clear every valid bit, the way allocated at this edge included
  if invalidate then
    invalidates := invalidates + 1;
    for each: slot_t do
      tag_valid[each] := false;
    end;
  end;

  -- allocate the held tile's victim, valid and pending
  push_valid := signals.allocate;
  if signals.allocate then
    slot := signals.allocate_slot;
    set := set_of(held_tile);
    way := slot - set * WAYS;
    tag_tile[slot] := held_tile;
    tag_valid[slot] := !invalidate;
    tag_pending[slot] := true;
    victim[set] := (way + 1) % WAYS;
    push_line.tile := held_tile;
    push_line.slot := slot;
  else
    undefine push_line;
  end;

  -- hold the first missing tile for the next cycle's allocation
  if held then
    if signals.allocate then
      held := false;
      undefine held_tile;
    end;
  elsif signals.walk_miss then
    held := true;
    held_tile := signals.missing_tile;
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

  forget_dead_ways();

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

invariant "a filled way holds its tile"
  forall slot: slot_t do
    ((tag_valid[slot] | references[slot] > 0) & !tag_pending[slot]) ->
      (!isundefined(luma_memory[slot]) & luma_memory[slot] = tag_tile[slot] &
       !isundefined(chroma_memory[slot]) & chroma_memory[slot] = tag_tile[slot])
  end;

invariant "a tile in one way only"
  forall first: slot_t do forall second: slot_t do
    (first != second & tag_valid[first] & tag_valid[second]) -> tag_tile[first] != tag_tile[second]
  end end;

invariant "a count for every probe past its raise edge"
  forall slot: slot_t do
    references[slot] = holders(slot, false)
  end;

liveness "every probe is delivered"
  delivered = PROBES;
