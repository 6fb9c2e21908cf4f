const
  CORE_COUNT : 1;
  TILE_COUNT : 3;
  SLOT_COUNT : 2;
  ENTRY_COUNT : 2;
  WRITE_IDS : 2;
  READ_CREDITS : 2;
  WRITE_CREDITS : 2;
  FETCH_ID : 2;
  REQUEST_LIMIT : 3;
  CLEAR_COLOR : 0;
  INITIAL_COLOR : 1;

  -- false takes the block's write identifier at the encoder's start
  ID_AT_FIRST_BEAT : true;

  -- true starts with tile 1 open and its block CLEAN, as a load of the tile
  -- leaves them, which gives the run one request more on that path
  TILE_1_OPEN : false;

  -- true starts after a load of tile 0 and a CLEAR of tile 1, with both slots
  -- taken, which gives the run two requests more on that path
  TILE_1_CLEARED : false;

  -- true gives revision B's fast-clear drain of ABSENT blocks whose code is
  -- fast-clear
  FAST_CLEAR_DRAIN : false;

  -- false takes an entry's fast-clear drain each cycle from its block's state
  -- of the cycle before, and tests the buffer only at the pick
  FAST_CLEAR_AT_OPENING : true;

  -- false opens a fast-clear entry without testing the buffer and the other
  -- entries for the block
  FAST_CLEAR_HOLDER_TEST : true;

  -- a byte decoded through the wrong metadata code
  JUNK : 2;

  -- an expected byte that no request has defined
  UNKNOWN : 2;

type
  core_index : scalarset(CORE_COUNT);
  slot_index : scalarset(SLOT_COUNT);
  entry_index : scalarset(ENTRY_COUNT);
  write_id : scalarset(WRITE_IDS);
  tile_number : 0..TILE_COUNT-1;
  word_number : 0..1;
  byte_number : 0..1;
  sector_number : 0..1;
  sector_count : 0..2;
  metadata_word : 0..1;
  half_number : 0..1;
  region_number : 0..TILE_COUNT+1;
  read_id : 0..FETCH_ID;
  bit : 0..1;
  value : 0..2;

  request_kind : enum {LOAD, STORE, CLEAR_TILE};
  metadata_code : enum {FAST_CLEAR, ONE_SECTOR, TWO_SECTORS};
  block_state : enum {ABSENT, FILL, CLEAN, DIRTY};
  refill_stage : enum {REFILL_WAIT, REFILL_READ, REFILL_WRITE};
  fetch_stage : enum {FETCH_WRITEBACK, FETCH_READ, FETCH_WAIT};
  flush_stage : enum {FLUSH_IDLE, FLUSH_DRAIN, FLUSH_CLEAN};
  write_kind : enum {BLOCK_WRITE, TILE_METADATA, WORD_METADATA};
  lookup_action : enum {STALL, LOAD_READ, LOAD_REFILL, LOAD_CLEAR, STORE_MERGE,
                        STORE_NEW, STORE_EVICT, CLEAR_HIT, MISS_CLEAR, MISS_OPEN};
  metadata_path : enum {NO_WRITEBACK, INTO_LINE, HELD, TO_L2};
  write_source : enum {NO_WRITE, LINE_WRITE, TILE_WRITE, BLOCK_BEAT};

  word_data : array [byte_number] of value;
  block_data : array [word_number] of word_data;
  word_image : array [half_number] of metadata_code;

  request : record
    kind : request_kind;
    tile : tile_number;
    word : word_number;
    mask : array [byte_number] of boolean;
    data : bit;
  end;

  answer_entry : record
    slot : slot_index;
    word : word_number;
    data : word_data;
    expected : word_data;
  end;

  slot_entry : record
    tile : tile_number;
    opening : boolean;
    metadata : metadata_code;
    metadata_dirty : boolean;
    state : block_state;
  end;

  open_entry : record
    slot : slot_index;
    data : block_data;
    banked : array [word_number] of boolean;
    present : boolean;
    settled : boolean;
    fast : boolean;
  end;

  pick_entry : record
    entry : entry_index;
    word : word_number;
    base : word_data;
    fast : boolean;
  end;

  buffer_entry : record
    slot : slot_index;
    data : block_data;
    merged : block_data;
  end;

  block_image : record
    format : metadata_code;
    data : block_data;
  end;

  refill_entry : record
    slot : slot_index;
    stage : refill_stage;
    sent : array [sector_number] of boolean;
    landed : array [sector_number] of block_image;
    decoded : block_data;
    written : array [word_number] of boolean;
  end;

  encoder_entry : record
    slot : slot_index;
    tile : tile_number;
    id : write_id;
    read : array [word_number] of boolean;
    data : block_data;
  end;

  send_entry : record
    slot : slot_index;
    tile : tile_number;
    id : write_id;
    image : block_image;
    sent : sector_count;
  end;

  write_entry : record
    region : region_number;
    beats : sector_count;
  end;

  write_beat : record
    kind : write_kind;
    tile : tile_number;
    word : metadata_word;
    image : block_image;
    codes : word_image;
  end;

  read_request : record
    tile : tile_number;
    sector : sector_number;
    word : metadata_word;
  end;

var
  ports : array [core_index] of request;
  incoming : request;
  lookup : request;
  answer : answer_entry;
  flush : flush_stage;

  slots : array [slot_index] of slot_entry;
  least_used : slot_index;
  banks : array [slot_index] of block_data;
  entries : array [entry_index] of open_entry;
  newest_entry : entry_index;
  picked : pick_entry;
  buffer : buffer_entry;
  refill : refill_entry;
  encoder : encoder_entry;
  sender : send_entry;

  line_word : metadata_word;
  line_codes : word_image;
  line_dirty : boolean;
  fetch_word : metadata_word;
  fetch_slot : slot_index;
  fetch_step : fetch_stage;
  held_metadata : array [tile_number] of metadata_code;

  write_table : array [write_id] of write_entry;
  read_credits : 0..READ_CREDITS;
  write_credits : 0..WRITE_CREDITS;

  read_requests : array [read_id] of read_request;
  write_beats : array [write_id] of array [sector_number] of write_beat;
  completions : array [write_id] of 0..2;
  l2_blocks : array [tile_number] of array [sector_number] of block_image;
  l2_metadata : array [tile_number] of metadata_code;

  expected : array [tile_number] of block_data;
  committed : array [tile_number] of metadata_code;
  unfinished : array [region_number] of 0..4;
  requests_left : 0..REQUEST_LIMIT;
  idle_phase : boolean;

-- address map

function word_of(tile : tile_number) : metadata_word;
begin
  if tile < 2 then return 0; else return 1; endif;
end;

function half_of(tile : tile_number) : half_number;
begin
  if tile = 1 then return 1; else return 0; endif;
end;

function metadata_region(word : metadata_word) : region_number;
begin
  return TILE_COUNT + word;
end;

-- block format

function sectors_of(code : metadata_code) : sector_count;
begin
  switch code
    case FAST_CLEAR: return 0;
    case ONE_SECTOR: return 1;
    else return 2;
  endswitch;
end;

function format_of(data : block_data) : metadata_code;
begin
  if forall word : word_number do forall byte : byte_number do
       data[word][byte] = data[0][0]
     end end then
    return ONE_SECTOR;
  endif;
  return TWO_SECTORS;
end;

function same_data(first : block_data; second : block_data) : boolean;
begin
  return forall word : word_number do forall byte : byte_number do
    first[word][byte] = second[word][byte]
  end end;
end;

-- a two-sector block decodes only when both sectors come from one write
function decode(code : metadata_code; first : block_image; second : block_image) : block_data;
var
  result : block_data;
begin
  for word : word_number do
    for byte : byte_number do
      result[word][byte] := JUNK;
    end;
  end;
  switch code
    case FAST_CLEAR:
      for word : word_number do
        for byte : byte_number do
          result[word][byte] := CLEAR_COLOR;
        end;
      end;
    case ONE_SECTOR:
      if first.format = ONE_SECTOR then result := first.data; endif;
    else
      if first.format = TWO_SECTORS & second.format = TWO_SECTORS
         & same_data(first.data, second.data) then
        result := first.data;
      endif;
  endswitch;
  return result;
end;

-- occupancy

function slot_valid(slot : slot_index) : boolean;
begin
  return !isundefined(slots[slot].tile);
end;

function entry_valid(entry : entry_index) : boolean;
begin
  return !isundefined(entries[entry].slot);
end;

function buffer_valid() : boolean;
begin
  return !isundefined(buffer.slot);
end;

function refill_valid() : boolean;
begin
  return !isundefined(refill.slot);
end;

function encoder_valid() : boolean;
begin
  return !isundefined(encoder.slot);
end;

function sender_valid() : boolean;
begin
  return !isundefined(sender.tile);
end;

-- the sender keeps the slot until the block's code is in it
function encoder_holds(slot : slot_index) : boolean;
begin
  return (encoder_valid() & encoder.slot = slot)
         | (sender_valid() & !isundefined(sender.slot) & sender.slot = slot);
end;

function fetch_valid() : boolean;
begin
  return !isundefined(fetch_word);
end;

function line_valid() : boolean;
begin
  return !isundefined(line_word);
end;

function id_free(id : write_id) : boolean;
begin
  return isundefined(write_table[id].region);
end;

function any_id_free() : boolean;
begin
  return exists id : write_id do id_free(id) end;
end;

function free_ids() : 0..WRITE_IDS;
var
  count : 0..WRITE_IDS;
begin
  count := 0;
  for id : write_id do
    if id_free(id) then count := count + 1; endif;
  end;
  return count;
end;

function region_busy(region : region_number) : boolean;
begin
  return exists id : write_id do
    !isundefined(write_table[id].region) & write_table[id].region = region
  end;
end;

function has_entry(slot : slot_index) : boolean;
begin
  return exists entry : entry_index do
    entry_valid(entry) & entries[entry].slot = slot
  end;
end;

function buffer_holds(slot : slot_index) : boolean;
begin
  return buffer_valid() & buffer.slot = slot;
end;

function word_written(data : block_data; word : word_number) : boolean;
begin
  return exists byte : byte_number do !isundefined(data[word][byte]) end;
end;

function word_whole(data : block_data; word : word_number) : boolean;
begin
  return forall byte : byte_number do !isundefined(data[word][byte]) end;
end;

function block_whole(data : block_data) : boolean;
begin
  return forall word : word_number do word_whole(data, word) end;
end;

function buffer_empty_after(data : block_data) : boolean;
begin
  return forall word : word_number do !word_written(data, word) end;
end;

function block_present(slot : slot_index) : boolean;
begin
  return slots[slot].state = CLEAN | slots[slot].state = DIRTY;
end;

-- a word that the open block drains, where a fast-clear entry also writes
-- the words that no store touched
function to_drain(entry : entry_index; word : word_number) : boolean;
begin
  return !entries[entry].banked[word]
         & (word_written(entries[entry].data, word) | entries[entry].fast);
end;

-- every word that the open block drains is in the bank
function entry_banked(entry : entry_index) : boolean;
begin
  return forall word : word_number do !to_drain(entry, word) end;
end;

function clear_word() : word_data;
var
  result : word_data;
begin
  for byte : byte_number do
    result[byte] := CLEAR_COLOR;
  end;
  return result;
end;

function fast_clear_block(slot : slot_index) : boolean;
begin
  return FAST_CLEAR_DRAIN & slots[slot].state = ABSENT
         & slots[slot].metadata = FAST_CLEAR;
end;

procedure open_entry_at(entry : entry_index; slot : slot_index; fast : boolean);
begin
  undefine entries[entry];
  entries[entry].slot := slot;
  for word : word_number do
    entries[entry].banked[word] := false;
  end;
  entries[entry].present := false;
  entries[entry].settled := false;
  entries[entry].fast := fast;
end;

-- words that the bank holds stay out of the buffer, but a fast-clear block
-- goes in whole over CLEAR_COLOR, so that the buffer writes it without a
-- refill
procedure move_to_buffer(entry : entry_index);
begin
  buffer.slot := entries[entry].slot;
  buffer.data := entries[entry].data;
  undefine buffer.merged;
  if fast_clear_block(buffer.slot) then
    for word : word_number do
      for byte : byte_number do
        if isundefined(buffer.data[word][byte]) then
          buffer.data[word][byte] := CLEAR_COLOR;
        endif;
      end;
    end;
  else
    for word : word_number do
      if entries[entry].banked[word] then
        undefine buffer.data[word];
      endif;
    end;
  endif;
end;

-- a block that the encoder holds keeps its slot from being clean until the
-- block's new code is in the slot
function slot_clean(slot : slot_index) : boolean;
begin
  return slot_valid(slot)
         & !slots[slot].opening
         & (slots[slot].state = ABSENT | slots[slot].state = CLEAN)
         & !has_entry(slot)
         & !buffer_holds(slot)
         & !encoder_holds(slot)
         & !slots[slot].metadata_dirty;
end;

function all_slots_taken() : boolean;
begin
  return forall slot : slot_index do slot_valid(slot) end;
end;

function no_slots() : boolean;
begin
  return forall slot : slot_index do !slot_valid(slot) end;
end;

function requests_done() : boolean;
begin
  return isundefined(lookup.kind) & isundefined(incoming.kind)
         & isundefined(answer.word) & flush = FLUSH_IDLE
         & forall core : core_index do isundefined(ports[core].kind) end;
end;

-- checks

procedure check_read(region : region_number);
begin
  assert unfinished[region] = 0 "read overtakes an incomplete write of its region";
end;

procedure check_write(region : region_number);
begin
  assert unfinished[region] = 0 "write starts while a write of its region is incomplete";
end;

procedure check_opened(slot : slot_index);
begin
  assert slots[slot].metadata = committed[slots[slot].tile]
    "tile opens with older metadata than it last wrote back";
end;

-- l2 requests

procedure send_beat(id : write_id; sector : sector_number; beat : write_beat);
begin
  write_beats[id][sector] := beat;
  write_credits := write_credits - 1;
  unfinished[write_table[id].region] := unfinished[write_table[id].region] + 1;
end;

procedure take_id(id : write_id; region : region_number);
begin
  check_write(region);
  write_table[id].region := region;
end;

procedure write_line(id : write_id; codes : word_image);
var
  beat : write_beat;
begin
  undefine beat;
  beat.kind := WORD_METADATA;
  beat.word := line_word;
  beat.codes := codes;
  take_id(id, metadata_region(line_word));
  write_table[id].beats := 1;
  send_beat(id, 0, beat);
  undefine line_word;
  undefine line_codes;
  line_dirty := false;
end;

procedure find_free_id(var result : write_id);
begin
  undefine result;
  for id : write_id do
    if id_free(id) then result := id; endif;
  end;
end;

-- a new code marks the metadata dirty only when it differs
procedure update_code(slot : slot_index; format : metadata_code);
begin
  if slots[slot].metadata != format then
    slots[slot].metadata := format;
    slots[slot].metadata_dirty := true;
  endif;
end;

-- cleaning target

procedure find_target(var result : slot_index);
begin
  undefine result;
  if (all_slots_taken() | flush = FLUSH_CLEAN) & !isundefined(least_used) then
    for slot : slot_index do
      if slot_valid(slot) & !slot_clean(slot) & slot != least_used then
        result := slot;
      endif;
    end;
    if slot_valid(least_used) & !slot_clean(least_used) then
      result := least_used;
    endif;
  endif;
end;

procedure touch(slot : slot_index);
begin
  for other : slot_index do
    if other != slot then least_used := other; endif;
  end;
end;

procedure clear_state();
begin
  undefine ports;
  undefine incoming;
  undefine lookup;
  undefine answer;
  flush := FLUSH_IDLE;
  undefine slots;
  undefine least_used;
  undefine banks;
  undefine entries;
  undefine newest_entry;
  undefine picked;
  undefine buffer;
  undefine refill;
  undefine encoder;
  undefine sender;
  undefine line_word;
  undefine line_codes;
  line_dirty := false;
  undefine fetch_word;
  undefine fetch_slot;
  undefine fetch_step;
  undefine held_metadata;
  undefine write_table;
  read_credits := READ_CREDITS;
  write_credits := WRITE_CREDITS;
  undefine read_requests;
  undefine write_beats;
  for id : write_id do
    completions[id] := 0;
  end;
  for region : region_number do
    unfinished[region] := 0;
  end;
end;

startstate
var
  chosen : slot_index;
  second : slot_index;
begin
  clear_state();
  requests_left := REQUEST_LIMIT;
  idle_phase := false;
  for tile : tile_number do
    for sector : sector_number do
      l2_blocks[tile][sector].format := TWO_SECTORS;
      for word : word_number do
        l2_blocks[tile][sector].data[word][0] := INITIAL_COLOR;
        l2_blocks[tile][sector].data[word][1] := CLEAR_COLOR;
      end;
    end;
  end;
  l2_blocks[0][0].format := ONE_SECTOR;
  for word : word_number do
    l2_blocks[0][0].data[word][1] := INITIAL_COLOR;
  end;
  l2_metadata[0] := ONE_SECTOR;
  l2_metadata[1] := FAST_CLEAR;
  l2_metadata[2] := TWO_SECTORS;
  for tile : tile_number do
    committed[tile] := l2_metadata[tile];
    expected[tile] := decode(l2_metadata[tile], l2_blocks[tile][0], l2_blocks[tile][1]);
  end;

  if TILE_1_OPEN then
    undefine chosen;
    for slot : slot_index do
      if isundefined(chosen) then chosen := slot; endif;
    end;
    slots[chosen].tile := 1;
    slots[chosen].opening := false;
    slots[chosen].metadata := l2_metadata[1];
    slots[chosen].metadata_dirty := false;
    slots[chosen].state := CLEAN;
    for word : word_number do
      banks[chosen][word] := expected[1][word];
    end;
    touch(chosen);
    line_word := word_of(1);
    for tile : 0..1 do
      line_codes[half_of(tile)] := l2_metadata[tile];
    end;
    line_dirty := false;
  endif;

  -- tile 0 loaded into one slot and then tile 1 cleared into the other, in
  -- the cycle in which the CLEAR has taken its slot
  if TILE_1_CLEARED then
    undefine chosen;
    undefine second;
    for slot : slot_index do
      if isundefined(chosen) then
        chosen := slot;
      elsif isundefined(second) then
        second := slot;
      endif;
    end;
    slots[chosen].tile := 0;
    slots[chosen].opening := false;
    slots[chosen].metadata := l2_metadata[0];
    slots[chosen].metadata_dirty := false;
    slots[chosen].state := CLEAN;
    for word : word_number do
      banks[chosen][word] := expected[0][word];
    end;
    slots[second].tile := 1;
    slots[second].opening := false;
    slots[second].metadata := FAST_CLEAR;
    slots[second].metadata_dirty := true;
    slots[second].state := ABSENT;
    touch(second);
    line_word := word_of(0);
    for tile : 0..1 do
      line_codes[half_of(tile)] := l2_metadata[tile];
    end;
    line_dirty := false;
  endif;
end;

-- core requests

function port_free(core : core_index) : boolean;
begin
  return isundefined(ports[core].kind) & flush = FLUSH_IDLE & requests_left > 0;
end;

ruleset core : core_index; tile : tile_number; word : word_number do
  rule "core load"
    port_free(core)
  ==>
  begin
    ports[core].kind := LOAD;
    ports[core].tile := tile;
    ports[core].word := word;
    requests_left := requests_left - 1;
  end;
end;

ruleset core : core_index; tile : tile_number do
  rule "core clear"
    port_free(core)
  ==>
  begin
    ports[core].kind := CLEAR_TILE;
    ports[core].tile := tile;
    requests_left := requests_left - 1;
  end;
end;

-- stores of a whole word or of its byte 0, to tiles 0 and 1
ruleset core : core_index; tile : 0..1; word : word_number; whole : boolean; data : bit do
  rule "core store"
    port_free(core)
  ==>
  begin
    ports[core].kind := STORE;
    ports[core].tile := tile;
    ports[core].word := word;
    ports[core].mask[0] := true;
    ports[core].mask[1] := whole;
    ports[core].data := data;
    requests_left := requests_left - 1;
  end;
end;

ruleset core : core_index do
  rule "request reaches slice"
    !isundefined(ports[core].kind) & isundefined(incoming.kind)
  ==>
  begin
    incoming := ports[core];
    undefine ports[core];
  end;
end;

rule "flush written"
  flush = FLUSH_IDLE & requests_left > 0
==>
begin
  flush := FLUSH_DRAIN;
  requests_left := requests_left - 1;
end;

-- slice clock

rule "cycle"
  true
==>
var
  drain_use : array [word_number] of boolean;
  drain_refill : boolean;
  refill_use : array [word_number] of boolean;
  load_use : boolean;
  encoder_read : word_number;
  encoder_start : slot_index;
  hit : slot_index;
  chosen : slot_index;
  action : lookup_action;
  store_entry : entry_index;
  target : slot_index;
  push : entry_index;
  writeback : metadata_path;
  writeback_code : metadata_code;
  line_image : word_image;
  read_refill : sector_number;
  read_fetch : boolean;
  write_choice : write_source;
  id : write_id;
  beat : write_beat;
  tile : tile_number;
  format : metadata_code;
  first_read : boolean;
  drained : boolean;
  result : word_data;
  image : block_data;
  load_waiting : boolean;
  writing : boolean;
  write_entry : entry_index;
  write_slot : slot_index;
  write_word : word_number;
  write_data : word_data;
  write_use : array [word_number] of boolean;
  pick : entry_index;
  pick_word : word_number;
  pick_base : word_data;
  pick_open : array [entry_index] of boolean;
  handover : boolean;
  stored_entry : entry_index;
  stored_word : word_number;
  present_now : array [entry_index] of boolean;
  settled_now : array [entry_index] of boolean;
  fast_now : array [entry_index] of boolean;
  write_absent : boolean;
  opening_fast : boolean;
  direct : boolean;
  buffer_writing : boolean;
  clear_pick : boolean;
  fast_store : boolean;
  fast_move : boolean;
  fast_handover : boolean;
  fast_dirty : boolean;
  store_on_clear_write : boolean;
  clear_on_clear_write : boolean;
  open_behind_buffer : boolean;
  open_after_buffer : boolean;
  store_on_move : boolean;
  load_over_entry : boolean;
begin
  undefine encoder_read;
  undefine encoder_start;
  undefine hit;
  undefine chosen;
  undefine store_entry;
  undefine push;
  undefine read_refill;
  undefine writeback_code;
  undefine write_entry;
  undefine write_slot;
  undefine write_word;
  undefine write_data;
  undefine pick;
  undefine pick_word;
  undefine pick_base;
  undefine stored_entry;
  undefine stored_word;
  handover := false;
  write_absent := false;
  opening_fast := false;
  direct := false;
  buffer_writing := false;
  clear_pick := false;
  fast_store := false;
  fast_move := false;
  fast_handover := false;
  fast_dirty := false;
  store_on_clear_write := false;
  clear_on_clear_write := false;
  open_behind_buffer := false;
  open_after_buffer := false;
  store_on_move := false;
  load_over_entry := false;
  line_image := line_codes;
  drain_refill := false;
  load_use := false;
  read_fetch := false;
  first_read := false;
  drained := false;
  action := STALL;
  writeback := NO_WRITEBACK;
  write_choice := NO_WRITE;
  find_target(target);

  -- open blocks at the cycle's start
  for entry : entry_index do
    undefine present_now[entry];
    undefine settled_now[entry];
    undefine fast_now[entry];
    pick_open[entry] := false;
    if entry_valid(entry) then
      present_now[entry] := block_present(entries[entry].slot);
      settled_now[entry] := present_now[entry] & entry_banked(entry);
      if !FAST_CLEAR_AT_OPENING then
        fast_now[entry] := fast_clear_block(entries[entry].slot);
      endif;
    endif;
  end;

  -- an open block's word picked last cycle is written back with the bank's word
  -- of that cycle under the entry's bytes of this one
  writing := !isundefined(picked.entry);
  if writing then
    write_entry := picked.entry;
    assert entry_valid(write_entry) "open block write-back without its entry";
    write_slot := entries[write_entry].slot;
    write_word := picked.word;
    write_absent := !block_present(write_slot);
    assert !write_absent | (picked.fast & slots[write_slot].state = ABSENT)
      "open block written back into a block that the banks do not hold";
    write_data := picked.base;
    for byte : byte_number do
      if !isundefined(entries[write_entry].data[write_word][byte]) then
        write_data[byte] := entries[write_entry].data[write_word][byte];
      endif;
    end;
  endif;

  -- bank use, merge writes first, then the buffer's new work
  for word : word_number do
    drain_use[word] := false;
    refill_use[word] := false;
    write_use[word] := writing & write_word = word;
  end;
  if buffer_valid() then
    switch slots[buffer.slot].state
      case CLEAN, DIRTY:
        for word : word_number do
          drain_use[word] := word_written(buffer.data, word);
        end;
      case ABSENT:
        if block_whole(buffer.data) then
          for word : word_number do
            drain_use[word] := true;
          end;
        else
          drain_refill := !refill_valid();
        endif;
      else
    endswitch;
    for word : word_number do
      if write_use[word] & drain_use[word] then
        assert isundefined(buffer.merged[word][0]) "two merge writes in one bank";
        drain_use[word] := false;
      endif;
    end;
  endif;

  -- refills second
  if refill_valid() & refill.stage = REFILL_WRITE then
    for word : word_number do
      refill_use[word] := !refill.written[word] & !drain_use[word] & !write_use[word];
    end;
  endif;

  -- open block pick, the least recently written entry with a word for a free
  -- bank, and none while a load is in the lookup stage or a refill writes
  load_waiting := !isundefined(lookup.kind) & lookup.kind = LOAD;
  if writing then
    cover load_waiting & lookup.tile = slots[write_slot].tile
      "load of the block in the lookup stage in the cycle of its write";
  endif;
  if !load_waiting & !(refill_valid() & refill.stage = REFILL_WRITE) then
    for entry : entry_index do
      if entry_valid(entry) & (entries[entry].present | entries[entry].fast)
         & !buffer_holds(entries[entry].slot) then
        pick_open[entry] := exists word : word_number do
          to_drain(entry, word) & !drain_use[word] & !write_use[word]
        end;
      endif;
    end;
    for entry : entry_index do
      if pick_open[entry]
         & (isundefined(pick) | isundefined(newest_entry) | entry != newest_entry) then
        pick := entry;
      endif;
    end;
    if !isundefined(pick) then
      for word : word_number do
        if isundefined(pick_word)
           & to_drain(pick, word) & !drain_use[word] & !write_use[word] then
          pick_word := word;
        endif;
      end;
      -- a fast-clear entry holds every byte written since the CLEAR, so its
      -- pick takes CLEAR_COLOR in place of the bank's word
      if entries[pick].fast then
        clear_pick := !word_written(entries[pick].data, pick_word);
        pick_base := clear_word();
      else
        pick_base := banks[entries[pick].slot][pick_word];
      endif;
      write_use[pick_word] := true;
    endif;
  endif;

  -- lookup decision
  if !isundefined(lookup.kind) then
    for slot : slot_index do
      if slot_valid(slot) & slots[slot].tile = lookup.tile then hit := slot; endif;
    end;
    if !isundefined(hit) then
      if !slots[hit].opening then
        switch lookup.kind
          case LOAD:
            switch slots[hit].state
              case CLEAN, DIRTY:
                if !drain_use[lookup.word] & !refill_use[lookup.word]
                   & !write_use[lookup.word] then
                  action := LOAD_READ;
                  load_use := true;
                endif;
              -- a fast-clear block answers from CLEAR_COLOR under the open
              -- block's and the buffer's bytes, and takes its bank's cycle as
              -- a read does
              case ABSENT:
                if fast_clear_block(hit) then
                  if !drain_use[lookup.word] & !refill_use[lookup.word]
                     & !write_use[lookup.word] then
                    action := LOAD_CLEAR;
                    load_use := true;
                  endif;
                elsif !refill_valid() & !drain_refill then
                  action := LOAD_REFILL;
                endif;
              else
            endswitch;
          case STORE:
            for entry : entry_index do
              if entry_valid(entry) & entries[entry].slot = hit then
                store_entry := entry;
                action := STORE_MERGE;
              endif;
            end;
            if action = STALL then
              for entry : entry_index do
                if !entry_valid(entry) then
                  store_entry := entry;
                  action := STORE_NEW;
                endif;
              end;
            endif;
            -- an entry that is all in the bank is replaced without the buffer
            if action = STALL then
              for entry : entry_index do
                if entry_valid(entry) & entries[entry].settled then
                  store_entry := entry;
                  action := STORE_EVICT;
                endif;
              end;
            endif;
            if action = STALL & !buffer_valid() then
              for entry : entry_index do
                if entry != newest_entry then store_entry := entry; endif;
              end;
              action := STORE_EVICT;
            endif;

            -- the fast-clear drain is chosen once, when the entry opens
            if action = STORE_NEW | action = STORE_EVICT then
              opening_fast := fast_clear_block(hit)
                              & (!FAST_CLEAR_AT_OPENING | !FAST_CLEAR_HOLDER_TEST
                                 | (!buffer_holds(hit) & !has_entry(hit)));
            endif;

            -- a fast-clear entry writes a word that it holds no earlier byte
            -- of straight into a free bank, merged over CLEAR_COLOR
            if action = STORE_MERGE then
              fast_store := entries[store_entry].fast
                            & ((lookup.mask[0] & lookup.mask[1])
                               | !word_written(entries[store_entry].data, lookup.word));
            elsif action != STALL then
              fast_store := opening_fast;
            endif;
            direct := fast_store & fast_clear_block(hit) & !buffer_holds(hit)
                      & !drain_use[lookup.word] & !refill_use[lookup.word]
                      & !write_use[lookup.word];

          -- a clear drops the open blocks of its tile, whose bytes it
          -- overwrites, and waits only for the buffer, a refill and the encoder
          case CLEAR_TILE:
            if !buffer_holds(hit) & slots[hit].state != FILL
               & !encoder_holds(hit) then
              action := CLEAR_HIT;
            endif;
        endswitch;
      endif;
    else
      for slot : slot_index do
        if !slot_valid(slot) then chosen := slot; endif;
      end;
      if isundefined(chosen) then
        for slot : slot_index do
          if slot_clean(slot) then chosen := slot; endif;
        end;
        if !isundefined(least_used) then
          if slot_clean(least_used) then chosen := least_used; endif;
        endif;
      endif;
      if !isundefined(chosen) then
        if lookup.kind = CLEAR_TILE then action := MISS_CLEAR; else action := MISS_OPEN; endif;
      endif;
    endif;
  endif;

  -- cleaning pushes open blocks and writes metadata back, but an entry that
  -- was all in the bank and takes a store in this cycle is not dropped,
  -- because the store's bytes would go with it
  if !isundefined(target) then
    if action != STORE_EVICT then
      for entry : entry_index do
        if entry_valid(entry) & entries[entry].slot = target
           & (entries[entry].settled | !buffer_valid())
           & !(entries[entry].settled & action = STORE_MERGE & store_entry = entry) then
          push := entry;
        endif;
      end;
    endif;
    tile := slots[target].tile;
    if slots[target].metadata_dirty & !slots[target].opening
       & !has_entry(target) & !buffer_holds(target) & !encoder_holds(target)
       & slots[target].state != DIRTY & slots[target].state != FILL
       & !region_busy(tile) then
      writeback_code := slots[target].metadata;
      if line_valid() & line_word = word_of(tile) then
        writeback := INTO_LINE;
      elsif fetch_valid() & fetch_word = word_of(tile) then
        writeback := HELD;
      elsif !region_busy(metadata_region(word_of(tile))) then
        writeback := TO_L2;
      endif;
    endif;
  endif;

  -- l2 read port, one request a cycle, the metadata fetch first
  if fetch_valid() & fetch_step = FETCH_READ & read_credits > 0
     & !region_busy(metadata_region(fetch_word)) then
    read_fetch := true;
  elsif refill_valid() & refill.stage = REFILL_READ & read_credits > 0
        & !region_busy(slots[refill.slot].tile) then
    for sector : sector_number do
      if isundefined(read_refill) & !refill.sent[sector]
         & sector < sectors_of(slots[refill.slot].metadata) then
        read_refill := sector;
      endif;
    end;
  endif;

  -- l2 write port, one beat a cycle, metadata lines first, but a line waits a
  -- cycle while a tile's metadata goes into it, as the beat carries the bits
  -- of the cycle's start
  if write_credits > 0 then
    if line_valid() & line_dirty & any_id_free() & writeback != INTO_LINE
       & !region_busy(metadata_region(line_word))
       & ((fetch_valid() & fetch_step = FETCH_WRITEBACK)
          | (flush = FLUSH_CLEAN & no_slots() & !fetch_valid())) then
      write_choice := LINE_WRITE;
    elsif writeback = TO_L2 & any_id_free() then
      write_choice := TILE_WRITE;
    elsif sender_valid()
          & (!isundefined(sender.id) | (any_id_free() & !region_busy(sender.tile))) then
      write_choice := BLOCK_BEAT;
    endif;
  endif;
  if writeback = TO_L2 & write_choice != TILE_WRITE then
    writeback := NO_WRITEBACK;
  endif;

  -- encoder start, which never takes a tile that a clear takes in that cycle,
  -- and which leaves an identifier to a metadata write of the same cycle when
  -- it takes one
  if encoder_valid() then
    for word : word_number do
      if isundefined(encoder_read) & !encoder.read[word] then
        encoder_read := word;
      endif;
    end;
    if !isundefined(encoder_read) then
      if drain_use[encoder_read] | refill_use[encoder_read] | write_use[encoder_read]
         | ((load_use | direct) & lookup.word = encoder_read) then
        undefine encoder_read;
      endif;
    endif;
  elsif !isundefined(target) & !(action = CLEAR_HIT & hit = target) then
    if slots[target].state = DIRTY
       & (ID_AT_FIRST_BEAT
          | (!region_busy(slots[target].tile)
             & (free_ids() > 1
                | (free_ids() = 1 & write_choice != LINE_WRITE & write_choice != TILE_WRITE)))) then
      encoder_start := target;
      if !drain_use[0] & !refill_use[0] & !write_use[0]
         & !((load_use | direct) & lookup.word = 0) then
        encoder_read := 0;
      endif;
    endif;
  endif;

  -- stage 5 merges the bank word with the open blocks and the buffer
  if !isundefined(answer.word) then
    result := answer.data;
    if buffer_holds(answer.slot) then
      for byte : byte_number do
        if !isundefined(buffer.data[answer.word][byte]) then
          result[byte] := buffer.data[answer.word][byte];
        endif;
      end;
    endif;
    for entry : entry_index do
      if entry_valid(entry) & entries[entry].slot = answer.slot then
        for byte : byte_number do
          if !isundefined(entries[entry].data[answer.word][byte]) then
            result[byte] := entries[entry].data[answer.word][byte];
          endif;
        end;
      endif;
    end;
    for byte : byte_number do
      assert answer.expected[byte] = UNKNOWN | result[byte] = answer.expected[byte]
        "load returns other data than the latest store";
    end;
    undefine answer;
  endif;

  -- lookup stage
  switch action
    case LOAD_READ:
      answer.slot := hit;
      answer.word := lookup.word;
      answer.data := banks[hit][lookup.word];
      answer.expected := expected[lookup.tile][lookup.word];
      touch(hit);
      undefine lookup;
    case LOAD_CLEAR:
      load_over_entry := has_entry(hit);
      answer.slot := hit;
      answer.word := lookup.word;
      answer.data := clear_word();
      answer.expected := expected[lookup.tile][lookup.word];
      touch(hit);
      undefine lookup;
    case LOAD_REFILL:
      refill.slot := hit;
      refill.stage := REFILL_WAIT;
      for sector : sector_number do
        refill.sent[sector] := false;
      end;
      for word : word_number do
        refill.written[word] := false;
      end;
      slots[hit].state := FILL;
    case STORE_MERGE, STORE_NEW, STORE_EVICT:
      -- a pick whose entry moves is finished by the buffer, and a word written
      -- back in this cycle stays out of it
      if action = STORE_EVICT & !entries[store_entry].settled then
        move_to_buffer(store_entry);
        if writing & write_entry = store_entry & !fast_clear_block(buffer.slot) then
          undefine buffer.data[write_word];
        endif;
        if !isundefined(pick) & pick = store_entry then
          if !fast_clear_block(buffer.slot) then
            buffer.merged[pick_word] := pick_base;
          endif;
          handover := true;
        endif;
      endif;
      if action != STORE_MERGE then
        open_behind_buffer := buffer_holds(hit) & fast_clear_block(hit);
        open_after_buffer := !buffer_holds(hit) & slots[hit].state = DIRTY
                             & slots[hit].metadata = FAST_CLEAR;
        open_entry_at(store_entry, hit, opening_fast);
      endif;
      store_on_clear_write := writing & picked.fast & write_entry = store_entry
                              & write_word = lookup.word;
      cover writing & write_entry = store_entry & write_word = lookup.word
        "store to the picked word in the cycle of its write";
      cover !isundefined(pick) & pick = store_entry & pick_word = lookup.word
        "store to the picked word in the cycle of its pick";
      stored_entry := store_entry;
      stored_word := lookup.word;
      entries[store_entry].banked[lookup.word] := false;
      for byte : byte_number do
        if lookup.mask[byte] then
          entries[store_entry].data[lookup.word][byte] := lookup.data;
          expected[lookup.tile][lookup.word][byte] := lookup.data;
        endif;
      end;
      if direct then
        banks[hit][lookup.word] := clear_word();
        for byte : byte_number do
          if lookup.mask[byte] then
            banks[hit][lookup.word][byte] := lookup.data;
          endif;
        end;
        entries[store_entry].banked[lookup.word] := true;
      endif;
      newest_entry := store_entry;
      touch(hit);
      undefine lookup;
    case CLEAR_HIT:
      cover !isundefined(pick) & entries[pick].slot = hit "clear in the cycle of a pick";
      cover writing & write_slot = hit "clear in the cycle of an open block's write";
      clear_on_clear_write := writing & write_slot = hit & picked.fast;
      for entry : entry_index do
        if entry_valid(entry) & entries[entry].slot = hit then
          undefine entries[entry];
        endif;
      end;
      slots[hit].metadata := FAST_CLEAR;
      slots[hit].metadata_dirty := true;
      slots[hit].state := ABSENT;
      for word : word_number do
        for byte : byte_number do
          expected[lookup.tile][word][byte] := CLEAR_COLOR;
        end;
      end;
      touch(hit);
      undefine lookup;
    case MISS_CLEAR, MISS_OPEN:
      undefine slots[chosen];
      undefine banks[chosen];
      slots[chosen].tile := lookup.tile;
      slots[chosen].state := ABSENT;
      slots[chosen].opening := false;
      slots[chosen].metadata_dirty := false;
      touch(chosen);
      if action = MISS_CLEAR then
        slots[chosen].metadata := FAST_CLEAR;
        slots[chosen].metadata_dirty := true;
        for word : word_number do
          for byte : byte_number do
            expected[lookup.tile][word][byte] := CLEAR_COLOR;
          end;
        end;
        undefine lookup;
      elsif line_valid() & line_word = word_of(lookup.tile) then
        slots[chosen].metadata := line_codes[half_of(lookup.tile)];
        check_opened(chosen);
      else
        slots[chosen].opening := true;
        fetch_word := word_of(lookup.tile);
        fetch_slot := chosen;
        -- a write-back into the victim in this cycle makes it dirty
        if line_valid() & (line_dirty | writeback = INTO_LINE) then
          fetch_step := FETCH_WRITEBACK;
        else
          undefine line_word;
          undefine line_codes;
          fetch_step := FETCH_READ;
        endif;
      endif;
    else
  endswitch;
  if isundefined(lookup.kind) then
    lookup := incoming;
    undefine incoming;
  endif;

  -- encoder reads, turning the block clean at its first word
  if !isundefined(encoder_start) then
    encoder.slot := encoder_start;
    encoder.tile := slots[encoder_start].tile;
    if !ID_AT_FIRST_BEAT then
      find_free_id(id);
      take_id(id, slots[encoder_start].tile);
      encoder.id := id;
    endif;
    for word : word_number do
      encoder.read[word] := false;
    end;
  endif;
  if !isundefined(encoder_read) then
    first_read := forall word : word_number do !encoder.read[word] end;
    encoder.data[encoder_read] := banks[encoder.slot][encoder_read];
    encoder.read[encoder_read] := true;
    if first_read then
      slots[encoder.slot].state := CLEAN;
    endif;
  elsif encoder_valid() & isundefined(encoder_start) & !sender_valid()
        & forall word : word_number do encoder.read[word] end then
    format := format_of(encoder.data);
    if ID_AT_FIRST_BEAT then
      sender.slot := encoder.slot;
    else
      update_code(encoder.slot, format);
      write_table[encoder.id].beats := sectors_of(format);
      sender.id := encoder.id;
    endif;
    sender.tile := encoder.tile;
    sender.image.format := format;
    sender.image.data := encoder.data;
    sender.sent := 0;
    undefine encoder;
  endif;

  -- drains after the encoder, so that a drain's write leaves the block dirty
  if writing then
    cover !TILE_1_OPEN | (first_read & encoder.slot = write_slot)
      "open block's write in the cycle of the encoder's first read";
    cover refill_valid() & refill.stage = REFILL_WRITE "refill offers words in the cycle of a write";
    cover flush = FLUSH_CLEAN "open block's write during a flush";
    banks[write_slot][write_word] := write_data;
    if !(action = CLEAR_HIT & hit = write_slot) & !write_absent then
      slots[write_slot].state := DIRTY;
    endif;
    if entry_valid(write_entry)
       & !(!isundefined(stored_entry) & stored_entry = write_entry
           & (action != STORE_MERGE | stored_word = write_word)) then
      entries[write_entry].banked[write_word] := true;
    endif;
    undefine picked;
  endif;
  if buffer_valid() then
    for word : word_number do
      if drain_use[word] then
        if word_whole(buffer.data, word) | !isundefined(buffer.merged[word][0]) then
          for byte : byte_number do
            if isundefined(buffer.data[word][byte]) then
              banks[buffer.slot][word][byte] := buffer.merged[word][byte];
            else
              banks[buffer.slot][word][byte] := buffer.data[word][byte];
            endif;
          end;
          undefine buffer.data[word];
          undefine buffer.merged[word];
          drained := true;
        else
          buffer.merged[word] := banks[buffer.slot][word];
        endif;
      endif;
    end;
    if drained then
      buffer_writing := fast_clear_block(buffer.slot);
      slots[buffer.slot].state := DIRTY;
    endif;
    if buffer_empty_after(buffer.data) then
      undefine buffer;
    elsif drain_refill then
      refill.slot := buffer.slot;
      refill.stage := REFILL_WAIT;
      for sector : sector_number do
        refill.sent[sector] := false;
      end;
      for word : word_number do
        refill.written[word] := false;
      end;
      slots[buffer.slot].state := FILL;
    endif;
  endif;
  if !isundefined(push) & entry_valid(push) then
    if entries[push].settled then
      cover true "open block all in the bank dropped without the buffer";
    else
      fast_move := entries[push].fast;
      store_on_move := fast_move & !isundefined(stored_entry) & stored_entry = push;
      move_to_buffer(push);
      if !isundefined(pick) & pick = push then
        fast_handover := entries[push].fast;
        cover true "pick handed to the write-back buffer";
        if !fast_clear_block(buffer.slot) then
          buffer.merged[pick_word] := pick_base;
        endif;
        handover := true;
      endif;
      cover writing & write_entry = push "open block moves in the cycle of its write";
    endif;
    undefine entries[push];
  endif;

  -- open block registers, where a pick whose entry a clear dropped is given up
  for entry : entry_index do
    if entry_valid(entry) & !isundefined(present_now[entry])
       & !(!isundefined(stored_entry) & stored_entry = entry & action != STORE_MERGE) then
      entries[entry].present := present_now[entry];
      entries[entry].settled := settled_now[entry]
                                & !(!isundefined(stored_entry) & stored_entry = entry);
      if !FAST_CLEAR_AT_OPENING then
        entries[entry].fast := fast_now[entry];
      endif;
    endif;
  end;
  if !isundefined(pick) & entry_valid(pick) & !handover then
    cover !TILE_1_OPEN | (encoder_valid() & encoder.slot = entries[pick].slot)
      "pick between the encoder's reads";
    picked.entry := pick;
    picked.word := pick_word;
    picked.base := pick_base;
    picked.fast := entries[pick].fast;
  endif;

  -- a fast-clear block becomes DIRTY once its entry has every word in the bank
  for entry : entry_index do
    if entry_valid(entry) & entries[entry].fast
       & slots[entries[entry].slot].state = ABSENT
       & forall word : word_number do entries[entry].banked[word] end then
      fast_dirty := true;
      slots[entries[entry].slot].state := DIRTY;
    endif;
  end;

  -- refill sequencer
  if refill_valid() & !drain_refill & action != LOAD_REFILL then
    switch refill.stage
      case REFILL_WAIT:
        if !region_busy(slots[refill.slot].tile) then
          if slots[refill.slot].metadata = FAST_CLEAR then
            for word : word_number do
              for byte : byte_number do
                refill.decoded[word][byte] := CLEAR_COLOR;
              end;
            end;
            refill.stage := REFILL_WRITE;
          else
            refill.stage := REFILL_READ;
          endif;
        endif;
      case REFILL_READ:
        if forall sector : sector_number do
             sector >= sectors_of(slots[refill.slot].metadata)
             | !isundefined(refill.landed[sector].format)
           end then
          refill.decoded := decode(slots[refill.slot].metadata,
                                   refill.landed[0], refill.landed[1]);
          undefine refill.landed;
          refill.stage := REFILL_WRITE;
        endif;
      case REFILL_WRITE:
        for word : word_number do
          if refill_use[word] then
            banks[refill.slot][word] := refill.decoded[word];
            refill.written[word] := true;
          endif;
        end;
        if forall word : word_number do refill.written[word] end then
          slots[refill.slot].state := CLEAN;
          undefine refill;
        endif;
    endswitch;
  endif;

  -- metadata write-back, with the bits of the cycle's start, and a clear in
  -- the same cycle keeps the metadata dirty
  if writeback != NO_WRITEBACK then
    tile := slots[target].tile;
    switch writeback
      case INTO_LINE:
        line_codes[half_of(tile)] := writeback_code;
        line_dirty := true;
      case HELD:
        held_metadata[tile] := writeback_code;
      else
    endswitch;
    committed[tile] := writeback_code;
    if !(action = CLEAR_HIT & hit = target) then
      slots[target].metadata_dirty := false;
    endif;
  endif;

  -- l2 read port
  if read_fetch then
    check_read(metadata_region(fetch_word));
    read_requests[FETCH_ID].word := fetch_word;
    read_credits := read_credits - 1;
    fetch_step := FETCH_WAIT;
  elsif !isundefined(read_refill) then
    check_read(slots[refill.slot].tile);
    read_requests[read_refill].tile := slots[refill.slot].tile;
    read_requests[read_refill].sector := read_refill;
    read_credits := read_credits - 1;
    refill.sent[read_refill] := true;
  endif;

  -- l2 write port
  switch write_choice
    case LINE_WRITE:
      find_free_id(id);
      write_line(id, line_image);
      if fetch_valid() & fetch_step = FETCH_WRITEBACK then
        fetch_step := FETCH_READ;
      endif;
    case TILE_WRITE:
      find_free_id(id);
      tile := slots[target].tile;
      undefine beat;
      beat.kind := TILE_METADATA;
      beat.tile := tile;
      beat.codes[half_of(tile)] := committed[tile];
      take_id(id, metadata_region(word_of(tile)));
      write_table[id].beats := 1;
      send_beat(id, 0, beat);
    case BLOCK_BEAT:
      if isundefined(sender.id) then
        find_free_id(id);
        take_id(id, sender.tile);
        write_table[id].beats := sectors_of(sender.image.format);
        sender.id := id;
        update_code(sender.slot, sender.image.format);
        undefine sender.slot;
      endif;
      undefine beat;
      beat.kind := BLOCK_WRITE;
      beat.tile := sender.tile;
      beat.image := sender.image;
      send_beat(sender.id, sender.sent, beat);
      sender.sent := sender.sent + 1;
      if sender.sent = sectors_of(sender.image.format) then
        undefine sender;
      endif;
    else
  endswitch;

  -- flush
  switch flush
    case FLUSH_DRAIN:
      if isundefined(lookup.kind) & isundefined(answer.word)
         & forall core : core_index do isundefined(ports[core].kind) end then
        flush := FLUSH_CLEAN;
      endif;
    case FLUSH_CLEAN:
      for slot : slot_index do
        if slot_clean(slot) & isundefined(chosen) then
          chosen := slot;
        endif;
      end;
      if !isundefined(chosen) then
        undefine slots[chosen];
        undefine banks[chosen];
      elsif no_slots() & !fetch_valid() & line_valid() & !line_dirty then
        undefine line_word;
        undefine line_codes;
      elsif no_slots() & !line_valid() & !fetch_valid() & !refill_valid()
            & !encoder_valid() & !sender_valid()
            & forall other : write_id do id_free(other) end then
        for checked : tile_number do
          assert l2_metadata[checked] = committed[checked]
            "metadata in the l2 after a flush is older than the last write-back";
          image := decode(l2_metadata[checked], l2_blocks[checked][0], l2_blocks[checked][1]);
          for word : word_number do
            for byte : byte_number do
              assert expected[checked][word][byte] = UNKNOWN
                     | image[word][byte] = expected[checked][word][byte]
                "l2 image after a flush does not decode to the stores";
            end;
          end;
        end;
        flush := FLUSH_IDLE;
      endif;
    else
  endswitch;

  -- collisions of the fast-clear drain
  cover !FAST_CLEAR_DRAIN | direct "store writes its word straight into a fast-clear block";
  cover !FAST_CLEAR_DRAIN | (fast_store & !direct)
    "store into a fast-clear block finds its bank taken";
  cover !FAST_CLEAR_DRAIN | clear_pick "pick of a word that no store touched";
  cover !FAST_CLEAR_DRAIN | store_on_clear_write
    "store to a word in the cycle of its write over CLEAR_COLOR";
  cover !FAST_CLEAR_DRAIN | fast_dirty "fast-clear block DIRTY with every word in the bank";
  cover !FAST_CLEAR_DRAIN | fast_move "fast-clear entry moves to the write-back buffer";
  cover !FAST_CLEAR_DRAIN | fast_handover "fast-clear pick handed to the write-back buffer";
  cover !FAST_CLEAR_DRAIN | buffer_writing "buffer writes a fast-clear block without a refill";
  cover !FAST_CLEAR_DRAIN | store_on_move
    "store into a fast-clear entry in the cycle of its move to the buffer";
  cover !FAST_CLEAR_DRAIN | open_behind_buffer
    "store opens a fast-clear block that the buffer holds";
  cover !FAST_CLEAR_DRAIN | open_after_buffer
    "store opens a DIRTY block whose code is still fast-clear";
  cover !FAST_CLEAR_DRAIN | clear_on_clear_write "clear in the cycle of a write over CLEAR_COLOR";
  cover !FAST_CLEAR_DRAIN | load_over_entry
    "load from CLEAR_COLOR under an open block's bytes";
end;

-- l2 port

ruleset id : write_id; sector : sector_number do
  rule "l2 takes write beat"
    !isundefined(write_beats[id][sector].kind)
  ==>
  begin
    alias beat : write_beats[id][sector] do
      switch beat.kind
        case BLOCK_WRITE:
          l2_blocks[beat.tile][sector] := beat.image;
        case TILE_METADATA:
          l2_metadata[beat.tile] := beat.codes[half_of(beat.tile)];
        case WORD_METADATA:
          for tile : tile_number do
            if word_of(tile) = beat.word then
              l2_metadata[tile] := beat.codes[half_of(tile)];
            endif;
          end;
      endswitch;
    end;
    undefine write_beats[id][sector];
    completions[id] := completions[id] + 1;
    assert write_credits < WRITE_CREDITS "write credit beyond the credits spent";
    write_credits := write_credits + 1;
  end;
end;

ruleset id : write_id do
  rule "write completion returns"
    completions[id] > 0
  ==>
  begin
    assert !id_free(id) "completion for a write identifier not in use";
    assert !isundefined(write_table[id].beats) & write_table[id].beats > 0
      "completion beyond the beats of a write";
    completions[id] := completions[id] - 1;
    unfinished[write_table[id].region] := unfinished[write_table[id].region] - 1;
    write_table[id].beats := write_table[id].beats - 1;
    if write_table[id].beats = 0 then
      undefine write_table[id];
    endif;
  end;
end;

-- the l2 returns the read credit with the data, which is one of the orders
-- that it may take
procedure return_read_credit();
begin
  assert read_credits < READ_CREDITS "read credit beyond the credits spent";
  read_credits := read_credits + 1;
end;

rule "metadata fill returns"
  !isundefined(read_requests[FETCH_ID].word)
==>
var
  codes : word_image;
begin
  assert fetch_valid() & fetch_step = FETCH_WAIT "metadata response without a fetch";
  for tile : tile_number do
    if word_of(tile) = fetch_word then
      codes[half_of(tile)] := l2_metadata[tile];
    endif;
  end;
  if fetch_word = 1 then
    codes[1] := FAST_CLEAR;
  endif;
  undefine read_requests[FETCH_ID];
  return_read_credit();
  line_word := fetch_word;
  line_codes := codes;
  line_dirty := false;
  for tile : tile_number do
    if word_of(tile) = fetch_word & !isundefined(held_metadata[tile]) then
      line_codes[half_of(tile)] := held_metadata[tile];
      line_dirty := true;
      undefine held_metadata[tile];
    endif;
  end;
  slots[fetch_slot].metadata := line_codes[half_of(slots[fetch_slot].tile)];
  slots[fetch_slot].opening := false;
  check_opened(fetch_slot);
  undefine fetch_word;
  undefine fetch_slot;
  undefine fetch_step;
end;

ruleset sector : sector_number do
  rule "refill data returns"
    !isundefined(read_requests[sector].tile)
  ==>
  begin
    assert refill_valid() & refill.stage = REFILL_READ & refill.sent[sector]
           & isundefined(refill.landed[sector].format)
      "read data without a refill sector waiting for it";
    refill.landed[sector] := l2_blocks[read_requests[sector].tile][sector];
    undefine read_requests[sector];
    return_read_credit();
  end;
end;

-- properties

-- keeps a finished run from reading as a deadlock
rule "idle"
  requests_left = 0 & requests_done()
==>
begin
  idle_phase := !idle_phase;
end;

invariant "one slot per tile"
  forall first : slot_index do forall second : slot_index do
    first = second | !slot_valid(first) | !slot_valid(second)
    | slots[first].tile != slots[second].tile
  end end;

invariant "a filling block belongs to the refill"
  forall slot : slot_index do
    !slot_valid(slot) | slots[slot].state != FILL
    | (refill_valid() & refill.slot = slot)
  end;

invariant "one open block per block"
  forall first : entry_index do forall second : entry_index do
    first = second | !entry_valid(first) | !entry_valid(second)
    | entries[first].slot != entries[second].slot
  end end;

liveness "requests and flushes complete"
  requests_done();
