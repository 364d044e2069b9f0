-- Walker, tag, issue and fill pipeline model

const
  SETS: 2;
  WAYS: 2;
  SLOTS: 4;
  TILES: 4;
  WORDS: 2;
  BEATS: 2;
  PROBES: 4;
  KINDS: 6;
  CREDITS: 2;
  INVALIDATES: 1;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  word_t: 0..WORDS-1;
  address_t: 0..SLOTS*WORDS-1;
  content_t: 0..TILES;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  kind_t: 0..KINDS-1;
  sequence_t: 0..PROBES-1;
  probe_count_t: 0..PROBES;
  credit_t: 0..CREDITS;
  register_t: 0..1;
  source_t: 0..2;
  fill_state_t: enum { FILL_IDLE, FILL_REQUEST, FILL_DRAIN, FILL_BEATS, FILL_LAST };

  -- words of one probe: a luma word, and the chroma words of columns k and k+1
  probe_t: record
    luma_tile: tile_t;
    luma_word: word_t;
    low_tile: tile_t;
    low_word: word_t;
    high_tile: tile_t;
    high_word: word_t;
  end;

  walk_t: record
    valid: boolean;
    kind: kind_t;
    sequence: sequence_t;
  end;

  issue_t: record
    valid: boolean;
    second: boolean;
    kind: kind_t;
    sequence: sequence_t;
    luma_slot: slot_t;
    low_slot: slot_t;
    high_slot: slot_t;
  end;

  read_t: record
    valid: boolean;
    slot_valid: boolean;
    kind: kind_t;
    sequence: sequence_t;
    luma_read: boolean;
    luma_address: address_t;
    chroma_read: boolean;
    chroma_address: address_t;
    chroma_load: register_t;
    source_low: source_t;
    source_high: source_t;
    luma_data: content_t;
    chroma_data: content_t;
  end;

  shadow_t: record
    valid: boolean;
    address: address_t;
  end;

var
  -- tag store
  tag_valid: array [slot_t] of boolean;
  tag_tile: array [slot_t] of tile_t;
  victim: array [set_t] of way_t;

  -- bank contents, one luma and one chroma bank
  luma_memory: array [address_t] of content_t;
  chroma_memory: array [address_t] of content_t;

  -- reuse address shadows and reuse data
  luma_shadow: shadow_t;
  luma_reuse: content_t;
  chroma_shadow: array [register_t] of shadow_t;
  chroma_reuse: array [register_t] of content_t;
  chroma_older: register_t;

  -- pipeline registers
  walk: walk_t;
  issue: issue_t;
  read_stage: read_t;
  sram_stage: read_t;
  gather_busy: boolean;

  -- result credits
  credits: credit_t;
  results: credit_t;

  -- fill unit and L1
  fill_state: fill_state_t;
  fill_tile: tile_t;
  fill_slot: slot_t;
  fill_invalidated: boolean;
  victim_clear: boolean;
  fill_ready: boolean;
  taken: beat_count_t;
  staged: boolean;
  staged_beat: beat_t;
  l1_left: beat_count_t;

  -- observers
  injected: probe_count_t;
  delivered: probe_count_t;
  invalidates: 0..INVALIDATES;

function set_of(tile: tile_t): set_t;
begin
  if tile = TILES - 1 then
    return 1;
  end;
  return 0;
end;

function address_of(slot: slot_t; word: word_t): address_t;
begin
  return slot * WORDS + word;
end;

function slot_of_address(address: address_t): slot_t;
begin
  return address / WORDS;
end;

-- Tiles 0, 1 and 2 share set 0 (two ways), so a third tile evicts one of the
-- others. Tile 3 is alone in set 1 and stands for the next window column.
function probe_words(kind: kind_t): probe_t;
var
  words: probe_t;
begin
  switch kind
  case 0:
    words.luma_tile := 0; words.luma_word := 0;
    words.low_tile := 0; words.low_word := 0;
    words.high_tile := 0; words.high_word := 0;
  case 1:
    words.luma_tile := 0; words.luma_word := 1;
    words.low_tile := 0; words.low_word := 0;
    words.high_tile := 0; words.high_word := 1;
  case 2:
    words.luma_tile := 1; words.luma_word := 0;
    words.low_tile := 1; words.low_word := 1;
    words.high_tile := 1; words.high_word := 1;
  case 3:
    words.luma_tile := 0; words.luma_word := 1;
    words.low_tile := 0; words.low_word := 1;
    words.high_tile := 3; words.high_word := 0;
  case 4:
    words.luma_tile := 2; words.luma_word := 1;
    words.low_tile := 2; words.low_word := 0;
    words.high_tile := 2; words.high_word := 1;
  case 5:
    words.luma_tile := 1; words.luma_word := 1;
    words.low_tile := 1; words.low_word := 0;
    words.high_tile := 1; words.high_word := 0;
  end;
  return words;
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
  words: probe_t;
begin
  words := probe_words(kind);
  if !tile_hit(words.low_tile) then
    return words.low_tile;
  end;
  if !tile_hit(words.luma_tile) then
    return words.luma_tile;
  end;
  return words.high_tile;
end;

function walk_miss(kind: kind_t): boolean;
var
  words: probe_t;
begin
  words := probe_words(kind);
  return !tile_hit(words.luma_tile) | !tile_hit(words.low_tile) | !tile_hit(words.high_tile);
end;

procedure clear_walk();
begin
  walk.valid := false;
  undefine walk.kind;
  undefine walk.sequence;
end;

procedure clear_issue();
begin
  issue.valid := false;
  issue.second := false;
  undefine issue.kind;
  undefine issue.sequence;
  undefine issue.luma_slot;
  undefine issue.low_slot;
  undefine issue.high_slot;
end;

procedure clear_read(var stage: read_t);
begin
  undefine stage;
  stage.valid := false;
  stage.slot_valid := false;
  stage.luma_read := false;
  stage.chroma_read := false;
end;

procedure clear_fill();
begin
  fill_state := FILL_IDLE;
  undefine fill_tile;
  undefine fill_slot;
  fill_invalidated := false;
  victim_clear := false;
  fill_ready := false;
  taken := 0;
  staged := false;
  undefine staged_beat;
  l1_left := 0;
end;

procedure check_word(data: content_t; tile: tile_t);
begin
  if data != tile then
    error "probe used a word that is not its tile's";
  end;
end;

startstate
begin
  for slot: slot_t do
    tag_valid[slot] := false;
    undefine tag_tile[slot];
  end;
  for set: set_t do
    victim[set] := 0;
  end;
  for address: address_t do
    luma_memory[address] := TILES;
    chroma_memory[address] := TILES;
  end;
  luma_shadow.valid := false;
  undefine luma_shadow.address;
  undefine luma_reuse;
  for register: register_t do
    chroma_shadow[register].valid := false;
    undefine chroma_shadow[register].address;
    undefine chroma_reuse[register];
  end;
  chroma_older := 0;
  clear_walk();
  clear_issue();
  clear_read(read_stage);
  clear_read(sram_stage);
  gather_busy := false;
  credits := CREDITS;
  results := 0;
  clear_fill();
  injected := 0;
  delivered := 0;
  invalidates := 0;
end;

-- One rule is one clk_core edge. Its parameters are the inputs of the cycle:
-- a new probe and its kind, a lane token, a result leaving, INVALIDATE, and the
-- L1's fill_req_ready and fill_valid.
ruleset inject: boolean; kind: kind_t; token: boolean; pop: boolean;
        invalidate: boolean; request_ready: boolean; beat_valid: boolean do
rule "clock"
  (inject -> (injected < PROBES & (!walk.valid | !walk_miss(walk.kind)))) &
  (!inject -> kind = 0) &
  (token -> issue.valid) &
  (pop -> results > 0) &
  (invalidate -> invalidates < INVALIDATES) &
  (request_ready -> fill_state = FILL_REQUEST) &
  (beat_valid -> (l1_left > 0 & fill_ready))
==>
var
  words: probe_t;
  luma_address: address_t;
  low_address: address_t;
  high_address: address_t;
  two_word: boolean;
  luma_hit: boolean;
  low_hit: array [register_t] of boolean;
  high_hit: array [register_t] of boolean;
  uses: array [register_t] of boolean;
  conflict: boolean;
  final_ok: boolean;
  advance: boolean;
  issue_cycle: boolean;
  issue_free: boolean;
  walk_move: boolean;
  miss: boolean;
  next_read: read_t;
  next_sram: read_t;
  state: fill_state_t;
  empty: boolean;
  write_now: boolean;
  write_beat: beat_t;
  tile: tile_t;
  slot: slot_t;
  low_value: content_t;
  high_value: content_t;
begin
  state := fill_state;
  clear_read(next_read);
  conflict := false;
  advance := false;
  issue_cycle := false;

  -- issue: addresses, reuse check, conflict, credits
  if issue.valid then
    words := probe_words(issue.kind);
    luma_address := address_of(issue.luma_slot, words.luma_word);
    low_address := address_of(issue.low_slot, words.low_word);
    high_address := address_of(issue.high_slot, words.high_word);
    two_word := low_address != high_address;
    luma_hit := luma_shadow.valid & luma_shadow.address = luma_address;
    for register: register_t do
      low_hit[register] := chroma_shadow[register].valid & chroma_shadow[register].address = low_address;
      high_hit[register] := chroma_shadow[register].valid & chroma_shadow[register].address = high_address;
      uses[register] := low_hit[register] | (two_word & high_hit[register]);
    end;
    conflict := two_word & !issue.second;
    final_ok := credits > 0 & token;
    advance := !conflict & final_ok;
    issue_cycle := conflict | final_ok;

    if issue_cycle then
      next_read.valid := true;
      next_read.slot_valid := advance;
      next_read.kind := issue.kind;
      next_read.sequence := issue.sequence;

      -- luma: read unless reused, every read replaces the register
      if !luma_hit then
        next_read.luma_read := true;
        next_read.luma_address := luma_address;
        luma_shadow.valid := true;
        luma_shadow.address := luma_address;
      end;

      -- chroma: lower column first, replace the register the probe does not use
      next_read.source_low := 0;
      next_read.source_high := 0;
      for register: register_t do
        if low_hit[register] then
          next_read.source_low := register + 1;
        end;
        if high_hit[register] then
          next_read.source_high := register + 1;
        end;
      end;
      if !(low_hit[0] | low_hit[1]) | (two_word & !(high_hit[0] | high_hit[1])) then
        next_read.chroma_read := true;
        if !(low_hit[0] | low_hit[1]) then
          next_read.chroma_address := low_address;
        else
          next_read.chroma_address := high_address;
        end;
        if uses[0] then
          next_read.chroma_load := 1;
        elsif uses[1] then
          next_read.chroma_load := 0;
        else
          next_read.chroma_load := chroma_older;
        end;
        chroma_shadow[next_read.chroma_load].valid := true;
        chroma_shadow[next_read.chroma_load].address := next_read.chroma_address;
        chroma_older := 1 - next_read.chroma_load;
      end;
    end;
  end;

  -- walk: compare the window, a miss holds walk and sends a bubble
  miss := walk.valid & walk_miss(walk.kind);
  issue_free := !issue.valid | advance;
  walk_move := walk.valid & !miss & issue_free;

  -- read stage: no read of the slot under fill, no read against a fill write
  if state = FILL_BEATS | state = FILL_LAST then
    if (read_stage.luma_read & slot_of_address(read_stage.luma_address) = fill_slot) |
       (read_stage.chroma_read & slot_of_address(read_stage.chroma_address) = fill_slot) then
      error "slot read while it is filled";
    end;
  end;
  if (read_stage.luma_read | read_stage.chroma_read) & staged then
    error "fill write and read in one bank";
  end;
  next_sram := read_stage;
  if read_stage.luma_read then
    next_sram.luma_data := luma_memory[read_stage.luma_address];
  end;
  if read_stage.chroma_read then
    next_sram.chroma_data := chroma_memory[read_stage.chroma_address];
  end;

  -- gather: check every word of a delivered probe, then load the reuse registers
  if sram_stage.slot_valid then
    words := probe_words(sram_stage.kind);
    if sram_stage.luma_read then
      check_word(sram_stage.luma_data, words.luma_tile);
    else
      check_word(luma_reuse, words.luma_tile);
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
    check_word(low_value, words.low_tile);
    check_word(high_value, words.high_tile);
    if sram_stage.sequence != delivered then
      error "probe delivered out of order";
    end;
    delivered := delivered + 1;
  end;
  if sram_stage.luma_read then
    luma_reuse := sram_stage.luma_data;
  end;
  if sram_stage.chroma_read then
    chroma_reuse[sram_stage.chroma_load] := sram_stage.chroma_data;
  end;
  empty := !issue.valid & !read_stage.valid & !sram_stage.valid & !gather_busy;
  gather_busy := sram_stage.valid;
  sram_stage := next_sram;
  read_stage := next_read;

  -- move issue and walk
  if walk_move then
    words := probe_words(walk.kind);
    issue.valid := true;
    issue.second := false;
    issue.kind := walk.kind;
    issue.sequence := walk.sequence;
    issue.luma_slot := tile_slot(words.luma_tile);
    issue.low_slot := tile_slot(words.low_tile);
    issue.high_slot := tile_slot(words.high_tile);
  elsif issue_free then
    clear_issue();
  elsif conflict then
    issue.second := true;
  end;
  if walk_move | !walk.valid then
    if inject then
      walk.valid := true;
      walk.kind := kind;
      walk.sequence := injected;
      injected := injected + 1;
    else
      clear_walk();
    end;
  end;

  -- result credits
  if advance then
    credits := credits - 1;
    results := results + 1;
  end;
  if pop then
    credits := credits + 1;
    results := results - 1;
  end;

  -- fill write of the staged beat, the tag with the last one
  write_now := staged;
  if staged then
    write_beat := staged_beat;
    for bank_word: word_t do
      if bank_word = write_beat then
        luma_memory[address_of(fill_slot, bank_word)] := fill_tile;
        chroma_memory[address_of(fill_slot, bank_word)] := fill_tile;
      end;
    end;
    if write_beat = BEATS - 1 then
      tag_tile[fill_slot] := fill_tile;
      tag_valid[fill_slot] := !(fill_invalidated | invalidate);
      victim[set_of(fill_tile)] := (victim[set_of(fill_tile)] + 1) % WAYS;
    end;
  end;
  staged := false;
  undefine staged_beat;

  -- invalidate the victim's old tag in the first request cycle
  if victim_clear then
    tag_valid[fill_slot] := false;
    victim_clear := false;
  end;

  -- clear every tag, and the one the fill would set
  if invalidate then
    invalidates := invalidates + 1;
    for each: slot_t do
      tag_valid[each] := false;
    end;
    if state != FILL_IDLE then
      fill_invalidated := true;
    end;
  end;

  -- advance the fill unit
  switch state
  case FILL_IDLE:
    if miss then
      tile := first_missing(walk.kind);
      slot := set_of(tile) * WAYS + victim[set_of(tile)];
      fill_state := FILL_REQUEST;
      fill_tile := tile;
      fill_slot := slot;
      victim_clear := true;
      fill_invalidated := false;
    end;
  case FILL_REQUEST:
    if request_ready then
      fill_state := FILL_DRAIN;
      l1_left := BEATS;
    end;
  case FILL_DRAIN:
    if empty then
      luma_shadow.valid := false;
      undefine luma_shadow.address;
      for register: register_t do
        chroma_shadow[register].valid := false;
        undefine chroma_shadow[register].address;
      end;
      fill_ready := true;
      fill_state := FILL_BEATS;
    end;
  case FILL_BEATS:
    if beat_valid then
      staged := true;
      staged_beat := taken;
      taken := taken + 1;
      l1_left := l1_left - 1;
      if taken = BEATS then
        fill_ready := false;
        fill_state := FILL_LAST;
      end;
    end;
  case FILL_LAST:
    if write_now then
      clear_fill();
    end;
  end;

  -- forget reuse data that no shadow and no probe in flight can use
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

invariant "valid tag only over a whole line"
  forall slot: slot_t do
    tag_valid[slot] ->
      forall word: word_t do
        luma_memory[address_of(slot, word)] = tag_tile[slot] &
        chroma_memory[address_of(slot, word)] = tag_tile[slot]
      end
  end;

invariant "a tile in one way only"
  forall first: slot_t do forall second: slot_t do
    (first != second & tag_valid[first] & tag_valid[second]) -> tag_tile[first] != tag_tile[second]
  end end;

liveness "every probe is delivered"
  delivered = PROBES;
