const
  CORE_COUNT : 2;
  TILE_COUNT : 3;
  SLOT_COUNT : 2;
  BYTE_COUNT : 2;
  WRITE_IDS : 2;
  READ_CREDITS : 2;
  WRITE_CREDITS : 2;
  FETCH_ID : 2;
  REQUEST_LIMIT : 4;
  CLEAR_COLOR : 0;
  INITIAL_COLOR : 1;

  -- false takes the block's write identifier at the encoder's read
  ID_AT_FIRST_BEAT : true;

  -- a byte decoded through the wrong metadata code
  JUNK : 2;

  -- an expected byte that a core reset left undefined
  UNKNOWN : 2;

type
  core_index : scalarset(CORE_COUNT);
  slot_index : scalarset(SLOT_COUNT);
  write_id : scalarset(WRITE_IDS);
  tile_number : 0..TILE_COUNT-1;
  byte_number : 0..BYTE_COUNT-1;
  word_number : 0..1;
  half_number : 0..1;
  sector_number : 0..1;
  sector_count : 0..2;
  region_number : 0..TILE_COUNT+1;
  read_id : 0..FETCH_ID;
  bit : 0..1;
  value : 0..2;

  request_kind : enum {LOAD, STORE, CLEAR_TILE};
  metadata_code : enum {FAST_CLEAR, ONE_SECTOR, TWO_SECTORS};
  block_state : enum {ABSENT, FILL, CLEAN, DIRTY};
  write_kind : enum {BLOCK_WRITE, TILE_METADATA, WORD_METADATA};
  fetch_stage : enum {FETCH_WRITEBACK, FETCH_READ, FETCH_WAIT};
  flush_stage : enum {FLUSH_IDLE, FLUSH_DRAIN, FLUSH_CLEAN};

  request : record
    kind : request_kind;
    tile : tile_number;
    mask : array [byte_number] of boolean;
    data : bit;
  end;

  block_image : record
    format : metadata_code;
    data : array [byte_number] of value;
  end;

  word_image : array [half_number] of metadata_code;

  slot_entry : record
    tile : tile_number;
    opening : boolean;
    metadata : metadata_code;
    metadata_dirty : boolean;
    state : block_state;
    bank : array [byte_number] of value;
    held : array [byte_number] of bit;
  end;

  write_entry : record
    region : region_number;
    beats : sector_count;
  end;

  write_beat : record
    kind : write_kind;
    tile : tile_number;
    word : word_number;
    image : block_image;
    codes : word_image;
  end;

  read_request : record
    tile : tile_number;
    sector : sector_number;
    word : word_number;
  end;

var
  ports : array [core_index] of request;
  lookup : request;
  flush : flush_stage;

  slots : array [slot_index] of slot_entry;

  line_word : word_number;
  line_codes : word_image;
  line_dirty : boolean;
  fetch_word : word_number;
  fetch_slot : slot_index;
  fetch_step : fetch_stage;
  held_metadata : array [tile_number] of metadata_code;

  refill_slot : slot_index;
  refill_sent : array [sector_number] of boolean;
  refill_data : array [sector_number] of block_image;

  packer_slot : slot_index;
  packer_tile : tile_number;
  packer_image : block_image;
  packer_id : write_id;
  packer_sent : sector_count;

  write_table : array [write_id] of write_entry;
  read_credits : 0..READ_CREDITS;
  write_credits : 0..WRITE_CREDITS;

  read_requests : array [read_id] of read_request;
  write_beats : array [write_id] of array [sector_number] of write_beat;
  completions : array [write_id] of 0..2;
  l2_blocks : array [tile_number] of array [sector_number] of block_image;
  l2_metadata : array [tile_number] of metadata_code;

  expected : array [tile_number] of array [byte_number] of value;
  committed : array [tile_number] of metadata_code;
  unfinished : array [region_number] of 0..4;
  resets_left : 0..1;
  requests_left : 0..REQUEST_LIMIT;
  idle_phase : boolean;

function word_of(tile : tile_number) : word_number;
begin
  if tile < 2 then return 0; else return 1; endif;
end;

function half_of(tile : tile_number) : half_number;
begin
  if tile = 1 then return 1; else return 0; endif;
end;

function metadata_region(word : word_number) : region_number;
begin
  return TILE_COUNT + word;
end;

function sectors_of(code : metadata_code) : sector_count;
begin
  switch code
    case FAST_CLEAR: return 0;
    case ONE_SECTOR: return 1;
    else return 2;
  endswitch;
end;

function format_of(data : array [byte_number] of value) : metadata_code;
begin
  if data[0] = data[1] then return ONE_SECTOR; else return TWO_SECTORS; endif;
end;

-- a two-sector block decodes only when both sectors come from one write
function decode(code : metadata_code; first : block_image; second : block_image;
                byte : byte_number) : value;
begin
  switch code
    case FAST_CLEAR:
      return CLEAR_COLOR;
    case ONE_SECTOR:
      if first.format = ONE_SECTOR then return first.data[byte]; endif;
      return JUNK;
    else
      if first.format = TWO_SECTORS & second.format = TWO_SECTORS
         & first.data[0] = second.data[0] & first.data[1] = second.data[1] then
        return first.data[byte];
      endif;
      return JUNK;
  endswitch;
end;

function l2_decode(tile : tile_number; byte : byte_number) : value;
begin
  return decode(l2_metadata[tile], l2_blocks[tile][0], l2_blocks[tile][1], byte);
end;

function waiting(kind : request_kind) : boolean;
begin
  return !isundefined(lookup.kind) & lookup.kind = kind;
end;

function slot_valid(slot : slot_index) : boolean;
begin
  return !isundefined(slots[slot].tile);
end;

function holds_bytes(slot : slot_index) : boolean;
begin
  return exists byte : byte_number do !isundefined(slots[slot].held[byte]) end;
end;

-- the packer holds the slot only while the block's code is not yet in it
function packer_holds(slot : slot_index) : boolean;
begin
  return !isundefined(packer_slot) & packer_slot = slot;
end;

function slot_clean(slot : slot_index) : boolean;
begin
  return slot_valid(slot)
         & !slots[slot].opening
         & (slots[slot].state = ABSENT | slots[slot].state = CLEAN)
         & !holds_bytes(slot)
         & !packer_holds(slot)
         & !slots[slot].metadata_dirty;
end;

function tile_open(tile : tile_number) : boolean;
begin
  return exists slot : slot_index do slot_valid(slot) & slots[slot].tile = tile end;
end;

function all_slots_taken() : boolean;
begin
  return forall slot : slot_index do slot_valid(slot) end;
end;

function cleaning_allowed() : boolean;
begin
  return all_slots_taken() | flush = FLUSH_CLEAN;
end;

function region_busy(region : region_number) : boolean;
begin
  return exists id : write_id do
    !isundefined(write_table[id].region) & write_table[id].region = region
  end;
end;

function id_free(id : write_id) : boolean;
begin
  return isundefined(write_table[id].region);
end;

function refill_idle() : boolean;
begin
  return isundefined(refill_slot);
end;

function fetch_idle() : boolean;
begin
  return isundefined(fetch_word);
end;

function packer_idle() : boolean;
begin
  return isundefined(packer_tile);
end;

function line_valid() : boolean;
begin
  return !isundefined(line_word);
end;

function reads_in_flight() : 0..FETCH_ID+1;
var
  count : 0..FETCH_ID+1;
begin
  count := 0;
  for id : read_id do
    if !isundefined(read_requests[id].word) | !isundefined(read_requests[id].tile) then
      count := count + 1;
    endif;
  end;
  return count;
end;

function beats_in_flight() : 0..2*WRITE_IDS;
var
  count : 0..2*WRITE_IDS;
begin
  count := 0;
  for id : write_id do
    for sector : sector_number do
      if !isundefined(write_beats[id][sector].kind) then
        count := count + 1;
      endif;
    end;
  end;
  return count;
end;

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

procedure start_refill(slot : slot_index);
begin
  refill_slot := slot;
  slots[slot].state := FILL;
  for sector : sector_number do
    refill_sent[sector] := false;
  end;
  undefine refill_data;
end;

procedure start_metadata(slot : slot_index);
var
  tile : tile_number;
begin
  tile := slots[slot].tile;
  slots[slot].opening := true;
  if line_valid() & line_word = word_of(tile) then
    slots[slot].metadata := line_codes[half_of(tile)];
    slots[slot].opening := false;
    check_opened(slot);
  else
    fetch_word := word_of(tile);
    fetch_slot := slot;
    if line_valid() & line_dirty then
      fetch_step := FETCH_WRITEBACK;
    else
      undefine line_word;
      undefine line_codes;
      fetch_step := FETCH_READ;
    endif;
  endif;
end;

procedure send_write(id : write_id; region : region_number; beats : sector_count);
begin
  check_write(region);
  write_table[id].region := region;
  write_table[id].beats := beats;
end;

procedure send_beat(id : write_id; sector : sector_number; beat : write_beat);
begin
  write_beats[id][sector] := beat;
  write_credits := write_credits - 1;
  unfinished[write_table[id].region] := unfinished[write_table[id].region] + 1;
end;

procedure write_line(id : write_id);
var
  beat : write_beat;
begin
  undefine beat;
  beat.kind := WORD_METADATA;
  beat.word := line_word;
  beat.codes := line_codes;
  send_write(id, metadata_region(line_word), 1);
  send_beat(id, 0, beat);
  line_dirty := false;
end;

procedure reset_slice();
begin
  undefine ports;
  undefine lookup;
  flush := FLUSH_IDLE;
  undefine slots;
  undefine line_word;
  undefine line_codes;
  line_dirty := false;
  undefine fetch_word;
  undefine fetch_slot;
  undefine fetch_step;
  undefine held_metadata;
  undefine refill_slot;
  undefine refill_sent;
  undefine refill_data;
  undefine packer_slot;
  undefine packer_tile;
  undefine packer_image;
  undefine packer_id;
  undefine packer_sent;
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

-- a reset in the first step leads to the run without a reset, whose states
-- the liveness property checks
startstate
begin
  reset_slice();
  resets_left := 1;
  requests_left := REQUEST_LIMIT;
  idle_phase := false;
  for tile : tile_number do
    for sector : sector_number do
      l2_blocks[tile][sector].format := TWO_SECTORS;
      l2_blocks[tile][sector].data[0] := INITIAL_COLOR;
      l2_blocks[tile][sector].data[1] := CLEAR_COLOR;
    end;
  end;
  l2_blocks[0][0].format := ONE_SECTOR;
  l2_blocks[0][0].data[1] := INITIAL_COLOR;
  l2_metadata[0] := ONE_SECTOR;
  l2_metadata[1] := FAST_CLEAR;
  l2_metadata[2] := TWO_SECTORS;
  for tile : tile_number do
    committed[tile] := l2_metadata[tile];
    for byte : byte_number do
      expected[tile][byte] := l2_decode(tile, byte);
    end;
  end;
end;

-- core requests

function port_free(core : core_index) : boolean;
begin
  return isundefined(ports[core].kind) & flush = FLUSH_IDLE & requests_left > 0;
end;

ruleset core : core_index; tile : tile_number do
  rule "core load"
    port_free(core)
  ==>
  begin
    ports[core].kind := LOAD;
    ports[core].tile := tile;
    requests_left := requests_left - 1;
  end;
end;

-- tile 2 is only loaded, to take a slot and evict the metadata line
ruleset core : core_index; tile : 0..1 do
  rule "core clear"
    port_free(core)
  ==>
  begin
    ports[core].kind := CLEAR_TILE;
    ports[core].tile := tile;
    requests_left := requests_left - 1;
  end;
end;

-- stores of the whole block or of byte 0, to tiles 0 and 1
ruleset core : core_index; tile : 0..1; whole : boolean; data : bit do
  rule "core store"
    port_free(core)
  ==>
  begin
    ports[core].kind := STORE;
    ports[core].tile := tile;
    ports[core].mask[0] := true;
    ports[core].mask[1] := whole;
    ports[core].data := data;
    requests_left := requests_left - 1;
  end;
end;

ruleset core : core_index do
  rule "slice accepts request"
    !isundefined(ports[core].kind) & isundefined(lookup.kind)
  ==>
  begin
    lookup := ports[core];
    undefine ports[core];
  end;
end;

-- lookup stage

ruleset slot : slot_index do
  rule "load hit"
    waiting(LOAD) & slot_valid(slot) & slots[slot].tile = lookup.tile
    & !slots[slot].opening
    & (slots[slot].state = CLEAN | slots[slot].state = DIRTY)
  ==>
  var
    result : value;
  begin
    for byte : byte_number do
      if isundefined(slots[slot].held[byte]) then
        result := slots[slot].bank[byte];
      else
        result := slots[slot].held[byte];
      endif;
      assert expected[lookup.tile][byte] = UNKNOWN | result = expected[lookup.tile][byte]
        "load returns other data than the latest store";
    end;
    undefine lookup;
  end;

  rule "load starts refill"
    waiting(LOAD) & slot_valid(slot) & slots[slot].tile = lookup.tile
    & !slots[slot].opening & slots[slot].state = ABSENT & refill_idle()
  ==>
  begin
    start_refill(slot);
  end;

  rule "store hit"
    waiting(STORE) & slot_valid(slot) & slots[slot].tile = lookup.tile
    & !slots[slot].opening
  ==>
  begin
    for byte : byte_number do
      if lookup.mask[byte] then
        slots[slot].held[byte] := lookup.data;
        expected[lookup.tile][byte] := lookup.data;
      endif;
    end;
    undefine lookup;
  end;

  rule "clear hit"
    waiting(CLEAR_TILE) & slot_valid(slot) & slots[slot].tile = lookup.tile
    & !slots[slot].opening & !holds_bytes(slot) & slots[slot].state != FILL
    & !packer_holds(slot)
  ==>
  begin
    slots[slot].metadata := FAST_CLEAR;
    slots[slot].metadata_dirty := true;
    slots[slot].state := ABSENT;
    undefine slots[slot].bank;
    for byte : byte_number do
      expected[lookup.tile][byte] := CLEAR_COLOR;
    end;
    undefine lookup;
  end;

  rule "miss takes slot"
    !isundefined(lookup.kind) & !tile_open(lookup.tile)
    & (!slot_valid(slot) | slot_clean(slot))
  ==>
  begin
    undefine slots[slot];
    slots[slot].tile := lookup.tile;
    slots[slot].opening := false;
    slots[slot].metadata_dirty := false;
    slots[slot].state := ABSENT;
    if lookup.kind = CLEAR_TILE then
      slots[slot].metadata := FAST_CLEAR;
      slots[slot].metadata_dirty := true;
      for byte : byte_number do
        expected[lookup.tile][byte] := CLEAR_COLOR;
      end;
      undefine lookup;
    else
      start_metadata(slot);
    endif;
  end;
end;

-- metadata cache

-- a victim stays present until the write that carries its bits is in the
-- table, and not a cycle longer, so that no write-back merges into a line
-- that has already left
ruleset id : write_id do
  rule "metadata victim written back"
    !fetch_idle() & fetch_step = FETCH_WRITEBACK & id_free(id) & write_credits > 0
    & !region_busy(metadata_region(line_word))
  ==>
  begin
    write_line(id);
    undefine line_word;
    undefine line_codes;
    fetch_step := FETCH_READ;
  end;
end;

rule "metadata fetch sent"
  !fetch_idle() & fetch_step = FETCH_READ & read_credits > 0
  & !region_busy(metadata_region(fetch_word))
==>
begin
  check_read(metadata_region(fetch_word));
  read_requests[FETCH_ID].word := fetch_word;
  read_credits := read_credits - 1;
  fetch_step := FETCH_WAIT;
end;

-- refills

rule "refill of fast-clear block"
  !refill_idle() & slots[refill_slot].metadata = FAST_CLEAR
  & !region_busy(slots[refill_slot].tile)
==>
begin
  for byte : byte_number do
    slots[refill_slot].bank[byte] := CLEAR_COLOR;
  end;
  slots[refill_slot].state := CLEAN;
  undefine refill_slot;
  undefine refill_sent;
end;

ruleset sector : sector_number do
  rule "refill read sent"
    !refill_idle() & sector < sectors_of(slots[refill_slot].metadata)
    & !refill_sent[sector] & read_credits > 0
    & !region_busy(slots[refill_slot].tile)
  ==>
  begin
    check_read(slots[refill_slot].tile);
    read_requests[sector].tile := slots[refill_slot].tile;
    read_requests[sector].sector := sector;
    read_credits := read_credits - 1;
    refill_sent[sector] := true;
  end;
end;

-- store merge drains

ruleset slot : slot_index do
  rule "held bytes drain"
    slot_valid(slot) & holds_bytes(slot) & !slots[slot].opening
    & (slots[slot].state = CLEAN | slots[slot].state = DIRTY
       | (slots[slot].state = ABSENT
          & forall byte : byte_number do !isundefined(slots[slot].held[byte]) end))
  ==>
  begin
    for byte : byte_number do
      if !isundefined(slots[slot].held[byte]) then
        slots[slot].bank[byte] := slots[slot].held[byte];
      endif;
    end;
    undefine slots[slot].held;
    slots[slot].state := DIRTY;
  end;

  rule "partial drain starts refill"
    slot_valid(slot) & holds_bytes(slot) & !slots[slot].opening
    & slots[slot].state = ABSENT & refill_idle()
    & exists byte : byte_number do isundefined(slots[slot].held[byte]) end
  ==>
  begin
    start_refill(slot);
  end;
end;

-- cleaning

procedure update_code(slot : slot_index; format : metadata_code);
begin
  if slots[slot].metadata != format then
    slots[slot].metadata := format;
    slots[slot].metadata_dirty := true;
  endif;
end;

procedure take_block(slot : slot_index);
begin
  packer_tile := slots[slot].tile;
  packer_image.format := format_of(slots[slot].bank);
  packer_image.data := slots[slot].bank;
  packer_sent := 0;
  slots[slot].state := CLEAN;
end;

-- the table covers the block from the read that turns it clean
ruleset slot : slot_index; id : write_id do
  rule "encoder reads dirty block with identifier"
    !ID_AT_FIRST_BEAT
    & cleaning_allowed() & slot_valid(slot) & slots[slot].state = DIRTY & packer_idle()
    & id_free(id) & !region_busy(slots[slot].tile)
  ==>
  begin
    take_block(slot);
    send_write(id, packer_tile, sectors_of(packer_image.format));
    packer_id := id;
    update_code(slot, packer_image.format);
  end;
end;

-- the slot stays unclean from the read until the first beat takes an
-- identifier and brings the code into the slot
ruleset slot : slot_index do
  rule "encoder reads dirty block"
    ID_AT_FIRST_BEAT
    & cleaning_allowed() & slot_valid(slot) & slots[slot].state = DIRTY & packer_idle()
  ==>
  begin
    take_block(slot);
    packer_slot := slot;
  end;
end;

ruleset slot : slot_index do
  rule "metadata into line"
    cleaning_allowed() & slot_valid(slot) & slots[slot].metadata_dirty
    & !slots[slot].opening & !holds_bytes(slot) & !packer_holds(slot)
    & slots[slot].state != DIRTY & slots[slot].state != FILL
    & !region_busy(slots[slot].tile)
    & line_valid() & line_word = word_of(slots[slot].tile)
  ==>
  begin
    line_codes[half_of(slots[slot].tile)] := slots[slot].metadata;
    line_dirty := true;
    committed[slots[slot].tile] := slots[slot].metadata;
    slots[slot].metadata_dirty := false;
  end;

  rule "metadata held for fetch"
    cleaning_allowed() & slot_valid(slot) & slots[slot].metadata_dirty
    & !slots[slot].opening & !holds_bytes(slot) & !packer_holds(slot)
    & slots[slot].state != DIRTY & slots[slot].state != FILL
    & !region_busy(slots[slot].tile)
    & !(line_valid() & line_word = word_of(slots[slot].tile))
    & !fetch_idle() & fetch_word = word_of(slots[slot].tile)
  ==>
  begin
    held_metadata[slots[slot].tile] := slots[slot].metadata;
    committed[slots[slot].tile] := slots[slot].metadata;
    slots[slot].metadata_dirty := false;
  end;
end;

ruleset slot : slot_index; id : write_id do
  rule "metadata written to l2"
    cleaning_allowed() & slot_valid(slot) & slots[slot].metadata_dirty
    & !slots[slot].opening & !holds_bytes(slot) & !packer_holds(slot)
    & slots[slot].state != DIRTY & slots[slot].state != FILL
    & !region_busy(slots[slot].tile)
    & !(line_valid() & line_word = word_of(slots[slot].tile))
    & !(!fetch_idle() & fetch_word = word_of(slots[slot].tile))
    & id_free(id) & write_credits > 0
    & !region_busy(metadata_region(word_of(slots[slot].tile)))
  ==>
  var
    beat : write_beat;
  begin
    undefine beat;
    beat.kind := TILE_METADATA;
    beat.tile := slots[slot].tile;
    beat.codes[half_of(slots[slot].tile)] := slots[slot].metadata;
    send_write(id, metadata_region(word_of(slots[slot].tile)), 1);
    send_beat(id, 0, beat);
    committed[slots[slot].tile] := slots[slot].metadata;
    slots[slot].metadata_dirty := false;
  end;
end;

-- packer

procedure send_block_beat();
var
  beat : write_beat;
begin
  undefine beat;
  beat.kind := BLOCK_WRITE;
  beat.tile := packer_tile;
  beat.image := packer_image;
  send_beat(packer_id, packer_sent, beat);
  packer_sent := packer_sent + 1;
  if packer_sent = sectors_of(packer_image.format) then
    undefine packer_tile;
    undefine packer_image;
    undefine packer_id;
    undefine packer_sent;
  endif;
end;

ruleset id : write_id do
  rule "first block beat takes identifier"
    !packer_idle() & isundefined(packer_id) & id_free(id) & write_credits > 0
    & !region_busy(packer_tile)
  ==>
  begin
    send_write(id, packer_tile, sectors_of(packer_image.format));
    packer_id := id;
    update_code(packer_slot, packer_image.format);
    undefine packer_slot;
    send_block_beat();
  end;
end;

rule "block beat sent"
  !packer_idle() & !isundefined(packer_id) & write_credits > 0
==>
begin
  send_block_beat();
end;

-- flush

rule "flush written"
  flush = FLUSH_IDLE & requests_left > 0
==>
begin
  flush := FLUSH_DRAIN;
  requests_left := requests_left - 1;
end;

rule "flush reaches slice"
  flush = FLUSH_DRAIN & isundefined(lookup.kind)
  & forall core : core_index do isundefined(ports[core].kind) end
==>
begin
  flush := FLUSH_CLEAN;
end;

ruleset slot : slot_index do
  rule "flush releases slot"
    flush = FLUSH_CLEAN & slot_clean(slot)
  ==>
  begin
    undefine slots[slot];
  end;
end;

rule "flush drops clean line"
  flush = FLUSH_CLEAN & fetch_idle() & line_valid() & !line_dirty
  & forall slot : slot_index do !slot_valid(slot) end
==>
begin
  undefine line_word;
  undefine line_codes;
end;

ruleset id : write_id do
  rule "flush writes dirty line"
    flush = FLUSH_CLEAN & fetch_idle() & line_valid() & line_dirty
    & (forall slot : slot_index do !slot_valid(slot) end)
    & id_free(id) & write_credits > 0 & !region_busy(metadata_region(line_word))
  ==>
  begin
    write_line(id);
    undefine line_word;
    undefine line_codes;
  end;
end;

rule "flush done"
  flush = FLUSH_CLEAN & !line_valid() & fetch_idle() & refill_idle() & packer_idle()
  & (forall slot : slot_index do !slot_valid(slot) end)
  & (forall id : write_id do id_free(id) end)
==>
begin
  for tile : tile_number do
    assert l2_metadata[tile] = committed[tile]
      "metadata in the l2 after a flush is older than the last write-back";
    for byte : byte_number do
      assert expected[tile][byte] = UNKNOWN | l2_decode(tile, byte) = expected[tile][byte]
        "l2 image after a flush does not decode to the stores";
    end;
  end;
  flush := FLUSH_IDLE;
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
    assert write_table[id].beats > 0 "completion beyond the beats of a write";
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
  assert !fetch_idle() & fetch_step = FETCH_WAIT "metadata response without a fetch";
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
    assert !refill_idle() & refill_sent[sector] & isundefined(refill_data[sector].format)
      "read data without a refill sector waiting for it";
    refill_data[sector] := l2_blocks[read_requests[sector].tile][sector];
    undefine read_requests[sector];
    return_read_credit();
    if forall other : sector_number do
         other >= sectors_of(slots[refill_slot].metadata)
         | !isundefined(refill_data[other].format)
       end then
      for byte : byte_number do
        slots[refill_slot].bank[byte] :=
          decode(slots[refill_slot].metadata, refill_data[0], refill_data[1], byte);
      end;
      slots[refill_slot].state := CLEAN;
      undefine refill_slot;
      undefine refill_sent;
      undefine refill_data;
    endif;
  end;
end;

-- core reset

rule "core reset"
  resets_left > 0
==>
var
  lost : array [tile_number] of boolean;
begin
  for tile : tile_number do
    lost[tile] := !isundefined(held_metadata[tile])
                  | (!packer_idle() & packer_tile = tile)
                  | region_busy(tile)
                  | region_busy(metadata_region(word_of(tile)))
                  | (line_valid() & line_dirty & line_word = word_of(tile));
  end;
  for slot : slot_index do
    if slot_valid(slot) & !slot_clean(slot) then
      lost[slots[slot].tile] := true;
    endif;
  end;
  for tile : tile_number do
    if lost[tile] then
      for byte : byte_number do
        expected[tile][byte] := UNKNOWN;
      end;
    endif;
  end;
  reset_slice();
  for tile : tile_number do
    committed[tile] := l2_metadata[tile];
  end;
  resets_left := 0;
end;

-- properties

function requests_done() : boolean;
begin
  return isundefined(lookup.kind) & flush = FLUSH_IDLE
         & forall core : core_index do isundefined(ports[core].kind) end;
end;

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
    | (!refill_idle() & refill_slot = slot)
  end;

invariant "credits are conserved"
  read_credits + reads_in_flight() = READ_CREDITS
  & write_credits + beats_in_flight() = WRITE_CREDITS;

liveness "requests and flushes complete"
  resets_left > 0 | requests_done();
