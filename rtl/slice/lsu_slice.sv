module lsu_slice
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] slice_id,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_op,
  input  logic [1:0] req_core,
  input  logic [5:0] req_tag,
  input  logic [26:0] req_tile,
  input  logic [2:0] req_block,
  input  logic [2:0] req_word,
  input  logic [15:0] req_mask,
  input  logic [127:0] req_data,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [1:0] rsp_core,
  output logic [5:0] rsp_tag,
  output logic [127:0] rsp_data,
  output logic l2_rd_req_valid,
  input  logic l2_rd_req_ready,
  output logic [34:0] l2_rd_req_addr,
  output logic [2:0] l2_rd_req_id,
  input  logic l2_rd_rsp_valid,
  input  logic [2:0] l2_rd_rsp_id,
  input  logic [255:0] l2_rd_rsp_data,
  output logic l2_wr_valid,
  input  logic l2_wr_ready,
  output logic [34:0] l2_wr_addr,
  output logic [31:0] l2_wr_mask,
  output logic [2:0] l2_wr_id,
  output logic [255:0] l2_wr_data,
  input  logic l2_wr_done_valid,
  input  logic [2:0] l2_wr_done_id,
  input  logic cfg_valid,
  input  logic [1:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic flush_req,
  output logic flush_done
);

  localparam int REQUEST_BITS = 2 + 2 + 6 + 27 + 3 + 3 + 16 + 128;
  localparam int RESPONSE_BITS = 2 + 6 + 128;
  localparam int READ_BITS = 35 + 3;
  localparam int WRITE_BITS = 35 + 32 + 3 + 256;

  // reset and tied inputs
  // The slice registers its reset once more, and the input port stays in reset until
  // the metadata tag array is cleared, so req_ready comes straight from its register.
  logic slice_rst_n;
  logic input_rst_n;
  logic clear_done;
  logic [2:0] slice_number;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    slice_number <= slice_id;
    input_rst_n <= slice_rst_n && clear_done;
  end

  assign scan_out = '0;

  // request input
  logic head_valid;
  logic head_go;
  logic [REQUEST_BITS-1:0] head_bits;
  logic [1:0] head_op;
  logic [1:0] head_core;
  logic [5:0] head_tag;
  logic [26:0] head_tile;
  logic [2:0] head_block;
  logic [2:0] head_word;
  logic [15:0] head_mask;
  logic [127:0] head_data;

  skid_buffer #(.WIDTH(REQUEST_BITS)) u_request (
    .clk(clk),
    .rst_n(input_rst_n),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data({req_op, req_core, req_tag, req_tile, req_block, req_word, req_mask, req_data}),
    .out_valid(head_valid),
    .out_ready(head_go),
    .out_data(head_bits)
  );

  assign {head_op, head_core, head_tag, head_tile, head_block, head_word, head_mask, head_data} = head_bits;

  // configuration
  logic [31:0] clear_color;
  logic [31:0] meta_base;
  logic flush_active;
  logic flush_complete;

  slice_regs u_regs (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done),
    .clear_color(clear_color),
    .meta_base(meta_base),
    .flush_active(flush_active),
    .flush_complete(flush_complete)
  );

  // lookup
  logic beat_first;
  logic [38:0] beat_tag;
  logic meta_write_valid;
  logic [34:0] meta_write_address;
  logic load_on_bank1;
  logic lookup_bank_request;
  logic encoder_starting;
  logic encoder_busy;
  logic [1:0] encoder_use;
  logic [7:0] hit_slot;
  logic [2:0] hit_index;
  logic load_launch;
  logic store_valid;
  logic store_head;
  logic store_present;
  logic store_absent;
  logic store_accept;
  logic store_through;
  logic whole_mark;
  logic refill_blocked;
  logic drop_mark;
  logic [2:0] drop_slot;
  logic [2:0] drop_block;
  logic [2:0] whole_slot;
  logic [2:0] whole_block;
  logic clear_fire;
  logic lookup_load;
  logic push_allowed;
  logic request_parked;
  logic request_was_parked;
  logic refill_load_request;
  logic miss;
  logic [1:0] load_bank_busy;
  logic response_room;
  logic [7:0] open_slots;
  logic [7:0] buffer_slots;
  logic [2:0] buffer_block;
  logic fill_start;
  logic fill_done;
  logic [2:0] fill_slot;
  logic [2:0] fill_block;
  logic drain_dirty;
  logic early_reserve;
  logic early_bank;
  logic early_mark;
  logic [2:0] early_slot;
  logic [2:0] early_block;
  logic encode_start;
  logic [2:0] encode_slot;
  logic [2:0] encode_block;
  logic [7:0] encode_pending;
  logic code_update;
  logic install;
  logic [2:0] install_slot;
  logic [26:0] install_tile;
  logic [31:0] install_meta;
  logic install_meta_dirty;
  logic release_valid;
  logic [2:0] release_slot;
  logic release_all;
  logic meta_clean;
  logic [2:0] meta_clean_slot;
  logic flush_mode;
  logic [7:0] slot_valid;
  logic [7:0][26:0] slot_tag;
  logic [7:0][31:0] slot_meta;
  logic [7:0][7:0][1:0] slot_state;
  logic [7:0] slot_clean;
  logic victim_valid;
  logic [2:0] victim_index;
  logic [7:0] cleaning_slots;
  logic writeback_valid;
  logic [2:0] writeback_index;
  logic [3:0] beat_code;
  logic coded;
  logic [2:0] coded_slot;
  logic [2:0] coded_block;
  logic [3:0] coded_code;

  slice_lookup u_lookup (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .req_valid(head_valid),
    .req_op(head_op),
    .req_tile(head_tile),
    .req_block(head_block),
    .req_bank(head_word[0] ^ head_word[1]),
    .req_mask_any(|head_mask),
    .go(head_go),
    .hit_slot(hit_slot),
    .hit_index(hit_index),
    .load_launch(load_launch),
    .store_valid(store_valid),
    .store_head(store_head),
    .store_present(store_present),
    .store_absent(store_absent),
    .store_accept(store_accept),
    .store_through(store_through),
    .clear_fire(clear_fire),
    .lookup_load(lookup_load),
    .push_allowed(push_allowed),
    .request_parked(request_parked),
    .refill_load_request(refill_load_request),
    .miss(miss),
    .load_bank_busy(load_bank_busy),
    .response_room(response_room),
    .open_slots(open_slots),
    .buffer_slots(buffer_slots),
    .buffer_block(buffer_block),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .fill_block(fill_block),
    .drain_dirty(drain_dirty),
    .early_mark(early_mark),
    .early_slot(early_slot),
    .early_block(early_block),
    .whole_mark(whole_mark),
    .whole_slot(whole_slot),
    .whole_block(whole_block),
    .drop_mark(drop_mark),
    .drop_slot(drop_slot),
    .drop_block(drop_block),
    .encode_start(encode_start),
    .encode_slot(encode_slot),
    .encode_block(encode_block),
    .encode_pending(encode_pending),
    .encoder_starting(encoder_starting),
    .code_update(coded),
    .code_slot(coded_slot),
    .code_block(coded_block),
    .code(coded_code),
    .install(install),
    .install_slot(install_slot),
    .install_tile(install_tile),
    .install_meta(install_meta),
    .install_meta_dirty(install_meta_dirty),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_all(release_all),
    .meta_clean(meta_clean),
    .meta_clean_slot(meta_clean_slot),
    .flush_mode(flush_mode),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .slot_meta(slot_meta),
    .slot_state(slot_state),
    .slot_clean(slot_clean),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .cleaning_slots(cleaning_slots),
    .writeback_valid(writeback_valid),
    .writeback_index(writeback_index)
  );

  // bank stage
  logic bank_valid;
  logic [1:0] bank_core;
  logic [5:0] bank_tag;
  logic bank_select;
  logic bank_clk;
  logic [1:0][127:0] bank_data;
  logic [15:0] bypass_mask;
  logic [127:0] bypass_data;
  logic [127:0] load_data;
  logic [127:0] load_word;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= load_launch;
    end
  end

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(load_launch),
    .in_reset(!slice_rst_n),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_core <= head_core;
    bank_tag <= head_tag;
  end

  // An open block's word is written back through the load's merge. Its pick waits
  // while a load is in the lookup stage, so it never meets a launching load.
  always_ff @(posedge clk) begin
    if (early_reserve) begin
      bank_select <= early_bank;
    end else if (load_launch) begin
      bank_select <= head_word[0] ^ head_word[1];
    end
  end

  // A load that will be in the lookup stage next cycle is on the request input or,
  // while req_ready is low, in the input's spare register.
  logic spare_load;
  logic load_arriving;

  always_ff @(posedge clk) begin
    if (!input_rst_n) begin
      spare_load <= 1'b0;
    end else if (req_valid && req_ready && head_valid && !head_go) begin
      spare_load <= req_op == OP_LOAD;
    end
  end

  assign load_arriving = (req_valid && req_op == OP_LOAD) || (!req_ready && spare_load);

  // store merge and write-back buffer
  logic drain_merging;
  logic refill_write;
  logic [1:0] drain_use;
  logic [1:0] drain_write;
  logic [1:0][7:0] drain_address;
  logic [1:0][127:0] drain_data;
  logic buffer_refill_request;
  logic pair_valid;

  store_merge u_merge (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .store_valid(store_valid),
    .store_head(store_head),
    .hit_slot(hit_slot),
    .store_tile(head_tile),
    .store_block(head_block),
    .store_word(head_word),
    .store_mask(head_mask),
    .store_data(head_data),
    .store_present(store_present),
    .store_absent(store_absent),
    .store_bank_free(!load_bank_busy[load_on_bank1]),
    .store_accept(store_accept),
    .store_through(store_through),
    .clear_fire(clear_fire),
    .clear_slot(hit_slot),
    .push_allowed(push_allowed),
    .store_parked(request_was_parked),
    .refill_taking(refill_write),
    .refill_offered(pair_valid),
    .load_waiting(lookup_load),
    .load_arriving(load_arriving),
    .cleaning_slots(cleaning_slots),
    .buffer_block(buffer_block),
    .slot_state(slot_state),
    .fill_start(fill_start),
    .fill_slot(fill_slot),
    .fill_block(fill_block),
    .refill_request(buffer_refill_request),
    .whole_mark(whole_mark),
    .whole_slot(whole_slot),
    .whole_block(whole_block),
    .refill_blocked(refill_blocked),
    .drop_mark(drop_mark),
    .drop_slot(drop_slot),
    .drop_block(drop_block),
    .open_slots(open_slots),
    .buffer_slots(buffer_slots),
    .drain_merging(drain_merging),
    .drain_use(drain_use),
    .drain_write(drain_write),
    .drain_address(drain_address),
    .drain_data(drain_data),
    .bank_data(bank_data),
    .merged_word(load_data),
    .drain_dirty(drain_dirty),
    .early_reserve(early_reserve),
    .early_bank(early_bank),
    .early_mark(early_mark),
    .early_slot(early_slot),
    .early_block(early_block),
    .bypass_mask(bypass_mask),
    .bypass_data(bypass_data)
  );

  // load response, the open blocks and the buffer over the bank word
  assign load_word = bank_select ? bank_data[1] : bank_data[0];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      load_data[8*j +: 8] = bypass_mask[j] ? bypass_data[8*j +: 8] : load_word[8*j +: 8];
    end
  end

  // loads in the bank stage and the queue, so that a launched load always has room
  logic [1:0] response_count;
  logic response_taken;

  assign response_taken = rsp_valid && rsp_ready;
  assign response_room = response_count != 2'd3;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      response_count <= '0;
    end else begin
      response_count <= response_count + 2'(load_launch) - 2'(response_taken);
    end
  end

  response_queue #(.WIDTH(RESPONSE_BITS)) u_response (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .in_valid(bank_valid),
    .in_data({bank_core, bank_tag, load_data}),
    .out_valid(rsp_valid),
    .out_ready(rsp_ready),
    .out_data({rsp_core, rsp_tag, rsp_data})
  );

  // refills, misses and metadata
  logic [32:0] refill_region;
  logic [32:0] refill_region_next;
  logic refill_busy;
  logic [29:0] writeback_tile;
  logic tile_busy;
  logic write_table_empty;
  logic unpack_ready;
  logic unpack_start;
  logic [3:0] unpack_code;
  logic [1:0] pair_index;
  logic [255:0] pair_words;
  logic pair_last;
  logic pair_ready;
  logic [7:0] refill_address;
  logic [1:0][127:0] refill_data;
  logic refill_read_valid;
  logic [34:0] refill_read_address;
  logic [1:0] refill_read_id;
  logic refill_read_accept;
  logic meta_op_valid;
  logic meta_op_ready;
  logic [1:0] meta_op_kind;
  logic [26:0] meta_op_tile;
  logic [31:0] meta_op_bits;
  logic meta_done_valid;
  logic [31:0] meta_done_bits;

  refill_sequencer u_sequencer (
    .clk(clk),
    .rst_n(slice_rst_n),
    .slice_id(slice_number),
    .miss(miss),
    .req_op(head_op),
    .req_tile(head_tile),
    .victim_valid(victim_valid),
    .victim_index(victim_index),
    .refill_load_request(refill_load_request),
    .hit_index(hit_index),
    .req_block(head_block),
    .buffer_refill_request(buffer_refill_request),
    .buffer_slots(buffer_slots),
    .buffer_block(buffer_block),
    .refill_blocked(refill_blocked),
    .slot_valid(slot_valid),
    .slot_tag(slot_tag),
    .slot_meta(slot_meta),
    .slot_state(slot_state),
    .slot_clean(slot_clean),
    .open_slots(open_slots),
    .writeback_valid(writeback_valid),
    .writeback_index(writeback_index),
    .refill_region(refill_region),
    .refill_region_next(refill_region_next),
    .refill_busy(refill_busy),
    .writeback_tile(writeback_tile),
    .tile_busy(tile_busy),
    .tile_written((beat_first && beat_tag[32:3] == writeback_tile) || (meta_write_valid && meta_write_address[34:5] == writeback_tile)),
    .write_table_empty(write_table_empty),
    .fill_start(fill_start),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .fill_block(fill_block),
    .start_ready(unpack_ready),
    .start_valid(unpack_start),
    .start_code(unpack_code),
    .pair_valid(pair_valid),
    .pair_index(pair_index),
    .pair_words(pair_words),
    .pair_last(pair_last),
    .pair_ready(pair_ready),
    .drain_merging(drain_merging),
    .refill_write(refill_write),
    .refill_address(refill_address),
    .refill_data(refill_data),
    .read_valid(refill_read_valid),
    .read_address(refill_read_address),
    .read_id(refill_read_id),
    .read_accept(refill_read_accept),
    .op_valid(meta_op_valid),
    .op_ready(meta_op_ready),
    .op_kind(meta_op_kind),
    .op_tile(meta_op_tile),
    .op_bits(meta_op_bits),
    .done_valid(meta_done_valid),
    .done_bits(meta_done_bits),
    .install(install),
    .install_slot(install_slot),
    .install_tile(install_tile),
    .install_meta(install_meta),
    .install_meta_dirty(install_meta_dirty),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_all(release_all),
    .meta_clean(meta_clean),
    .meta_clean_slot(meta_clean_slot),
    .flush_active(flush_active),
    .pipeline_empty(!head_valid && !bank_valid),
    .encoder_busy(encoder_busy),
    .flush_mode(flush_mode),
    .flush_complete(flush_complete)
  );

  // l2 read data and write completions
  logic read_data_valid;
  logic [2:0] read_data_id;
  logic [255:0] read_data;
  logic read_data_clk;
  logic write_done_valid;
  logic [2:0] write_done_id;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      read_data_valid <= 1'b0;
      write_done_valid <= 1'b0;
    end else begin
      read_data_valid <= l2_rd_rsp_valid;
      write_done_valid <= l2_wr_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data_id <= l2_rd_rsp_id;
    write_done_id <= l2_wr_done_id;
  end

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(l2_rd_rsp_valid),
    .in_reset(!slice_rst_n),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= l2_rd_rsp_data;
  end

  block_unpacker u_unpacker (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .start_ready(unpack_ready),
    .start_valid(unpack_start),
    .start_code(unpack_code),
    .clear_color(clear_color),
    .sector_valid(read_data_valid && read_data_id[2] == 1'b0),
    .sector_index(read_data_id[1:0]),
    .sector_data(read_data),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_index(pair_index),
    .pair_words(pair_words),
    .pair_last(pair_last)
  );

  logic meta_read_valid;
  logic meta_read_ready;
  logic [34:0] meta_read_address;
  logic meta_write_ready;
  logic [31:0] meta_write_mask;
  logic [255:0] meta_write_data;

  meta_cache u_meta (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .meta_base(meta_base),
    .slice_id(slice_number),
    .clear_done(clear_done),
    .op_valid(meta_op_valid),
    .op_ready(meta_op_ready),
    .op_kind(meta_op_kind),
    .op_tile(meta_op_tile),
    .op_bits(meta_op_bits),
    .done_valid(meta_done_valid),
    .done_bits(meta_done_bits),
    .rd_valid(meta_read_valid),
    .rd_ready(meta_read_ready),
    .rd_addr(meta_read_address),
    .fill_valid(read_data_valid && read_data_id == READ_ID_META),
    .fill_data(read_data),
    .wr_valid(meta_write_valid),
    .wr_ready(meta_write_ready),
    .wr_addr(meta_write_address),
    .wr_mask(meta_write_mask),
    .wr_data(meta_write_data)
  );

  // bank requests of the lookup and the encoder
  logic [1:0] encoder_bank_free;
  logic [7:0] encoder_address;
  logic capture_ready;
  logic capture_valid;
  logic capture_first;
  logic [PIXELS_PER_CYCLE*32-1:0] capture_words;
  logic [38:0] capture_tag;

  assign load_on_bank1 = head_word[0] ^ head_word[1];
  assign lookup_bank_request = lookup_load || store_valid;

  // A request that waits for its tile or block gives its bank to the encoder, which
  // may be cleaning the slot that the request waits for.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      request_was_parked <= 1'b0;
    end else begin
      request_was_parked <= request_parked;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      encoder_bank_free[b] = !drain_use[b] && !refill_write && !(lookup_bank_request && !request_was_parked && load_on_bank1 == b[0]);
      load_bank_busy[b] = drain_use[b] || refill_write || encoder_use[b];
    end
  end

  encode_reader u_reader (
    .clk(clk),
    .rst_n(slice_rst_n),
    .cleaning_slots(cleaning_slots),
    .slot_state(slot_state),
    .slot_tag(slot_tag),
    .slice_id(slice_number),
    .bank_free(encoder_bank_free),
    .capture_ready(capture_ready),
    .bank_data(bank_data),
    .read_use(encoder_use),
    .read_address(encoder_address),
    .pending_slots(encode_pending),
    .busy(encoder_busy),
    .starting(encoder_starting),
    .encode_start(encode_start),
    .encode_slot(encode_slot),
    .encode_block(encode_block),
    .capture_valid(capture_valid),
    .capture_first(capture_first),
    .capture_words(capture_words),
    .capture_tag(capture_tag)
  );

  logic beat_valid;
  logic beat_ready;
  logic [255:0] beat_data;
  logic [1:0] beat_sector;

  block_packer #(.TAG_BITS(39)) u_packer (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .capture_ready(capture_ready),
    .capture_valid(capture_valid),
    .capture_first(capture_first),
    .capture_words(capture_words),
    .capture_tag(capture_tag),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_sector(beat_sector),
    .beat_last(),
    .beat_code(beat_code),
    .beat_tag(beat_tag)
  );

  // tile banks, drains, then refills, the lookup's request and the encoder
  // A refill's pair waits only for the write half of a drain's read-merge-write, and
  // new drain work waits for the pair. The encoder comes before the lookup's request
  // in the address choice only because it takes the bank of a request that waits.
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [1:0][7:0] bank_address;
  logic [1:0][127:0] bank_write_data;
  logic [7:0] load_address;

  assign load_address = {hit_index, head_block, head_word[2:1]};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = drain_use[b] || refill_write || (lookup_bank_request && load_on_bank1 == b[0]) || encoder_use[b];
      if (drain_use[b]) begin
        bank_write[b] = drain_write[b];
      end else if (refill_write) begin
        bank_write[b] = 1'b1;
      end else begin
        bank_write[b] = store_through && load_on_bank1 == b[0];
      end

      // A drain that only reads leaves the data free, so the data is chosen by the
      // drain's write, which is settled earlier than its use of the bank.
      if (drain_write[b]) begin
        bank_write_data[b] = drain_data[b];
      end else if (refill_write) begin
        bank_write_data[b] = refill_data[b];
      end else begin
        bank_write_data[b] = head_data;
      end
      if (drain_use[b]) begin
        bank_address[b] = drain_address[b];
      end else if (refill_write) begin
        bank_address[b] = refill_address;
      end else if (encoder_use[b]) begin
        bank_address[b] = encoder_address;
      end else begin
        bank_address[b] = load_address;
      end
    end
  end

  tile_bank u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_data[0])
  );

  tile_bank u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_data[1])
  );

  // write table
  // One region check serves the metadata cache and the refills, and one the encoded
  // blocks. The shared check's region is chosen a cycle ahead into a register, from
  // addresses that hold still while they wait. The metadata cache never waits with a
  // fetch and a write at once. Its request takes the check from the cycle after it
  // appears and goes on the result a cycle later, and a refill uses the check's
  // result of the cycle before. An allocation in the cycle of a check is taken into
  // its result.
  logic [1:0][32:0] query_region;
  logic [1:0] query_busy;
  logic alloc_valid;
  logic [32:0] alloc_region;
  logic [2:0] alloc_count;
  logic alloc_free;
  logic [2:0] alloc_id;
  logic beat_continue;
  logic query_meta_read;
  logic query_meta_write;
  logic [32:0] query_shared;
  logic meta_read_clear;
  logic meta_write_clear;
  logic refill_region_free;

  always_ff @(posedge clk) begin
    if (meta_read_valid) begin
      query_shared <= meta_read_address[34:2];
    end else if (meta_write_valid) begin
      query_shared <= meta_write_address[34:2];
    end else begin
      query_shared <= refill_region_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      query_meta_read <= 1'b0;
      query_meta_write <= 1'b0;
      meta_read_clear <= 1'b0;
      meta_write_clear <= 1'b0;
      refill_region_free <= 1'b0;
    end else begin
      meta_read_clear <= query_meta_read && meta_read_valid && !query_busy[0] && !(beat_first && beat_tag[32:0] == meta_read_address[34:2]);
      meta_write_clear <= query_meta_write && meta_write_valid && !query_busy[0] && alloc_free && !alloc_valid;
      query_meta_read <= meta_read_valid;
      query_meta_write <= meta_write_valid && !meta_read_valid;
      refill_region_free <= !query_meta_read && !query_meta_write && !meta_read_valid && !meta_write_valid
                         && !query_busy[0] && !(beat_first && beat_tag[32:0] == refill_region);
    end
  end

  assign beat_first = beat_valid && beat_sector == 2'd0;
  assign beat_continue = beat_valid && beat_sector != 2'd0;
  assign query_region[0] = query_shared;
  assign query_region[1] = beat_tag[32:0];
  assign refill_busy = !refill_region_free;

  write_table #(.QUERIES(2)) u_writes (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_region(alloc_region),
    .alloc_count(alloc_count),
    .alloc_free(alloc_free),
    .alloc_id(alloc_id),
    .done_valid(write_done_valid),
    .done_id(write_done_id),
    .query_region(query_region),
    .query_busy(query_busy),
    .tile_address(writeback_tile),
    .tile_busy(tile_busy),
    .empty(write_table_empty)
  );

  // l2 read requests, a metadata fetch ahead of refill sectors
  logic read_in_valid;
  logic read_in_ready;
  logic meta_read_go;
  logic [READ_BITS-1:0] read_in_bits;

  assign meta_read_go = meta_read_valid && meta_read_clear;
  assign read_in_valid = meta_read_go || refill_read_valid;
  assign read_in_bits = meta_read_go ? {meta_read_address, READ_ID_META} : {refill_read_address, 1'b0, refill_read_id};
  assign meta_read_ready = meta_read_go && read_in_ready;
  assign refill_read_accept = !meta_read_go && refill_read_valid && read_in_ready;

  skid_buffer #(.WIDTH(READ_BITS)) u_read_request (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .in_valid(read_in_valid),
    .in_ready(read_in_ready),
    .in_data(read_in_bits),
    .out_valid(l2_rd_req_valid),
    .out_ready(l2_rd_req_ready),
    .out_data({l2_rd_req_addr, l2_rd_req_id})
  );

  // l2 writes, a block's later beats first, then metadata, then a new block
  logic choose_meta;
  logic choose_beat;
  logic write_in_valid;
  logic write_in_ready;
  logic write_taken;
  logic [2:0] block_write_id;
  logic [2:0] write_id;
  logic [2:0] beat_count;
  logic [WRITE_BITS-1:0] write_in_bits;

  assign choose_meta = !beat_continue && meta_write_valid && meta_write_clear;
  assign choose_beat = beat_continue || (!query_meta_write && beat_first && alloc_free && !query_busy[1]);
  assign write_in_valid = choose_meta || choose_beat;
  assign write_taken = write_in_valid && write_in_ready;
  assign beat_ready = choose_beat && write_in_ready;
  assign meta_write_ready = choose_meta && write_in_ready;
  assign beat_count = (beat_code == META_RAW) ? 3'd4 : beat_code[2:0];

  assign alloc_valid = write_taken && (choose_meta || beat_first);
  assign alloc_region = choose_meta ? meta_write_address[34:2] : beat_tag[32:0];
  assign alloc_count = choose_meta ? 3'd1 : beat_count;
  assign write_id = beat_continue ? block_write_id : alloc_id;
  assign code_update = write_taken && choose_beat && beat_first;

  always_ff @(posedge clk) begin
    if (code_update) begin
      block_write_id <= alloc_id;
    end
  end

  // The block's code reaches its slot a cycle after the first beat is taken. Until
  // then the slot still counts the encode, so it is neither written back nor cleared.
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      coded <= 1'b0;
    end else begin
      coded <= code_update;
    end
  end

  always_ff @(posedge clk) begin
    coded_slot <= beat_tag[38:36];
    coded_block <= beat_tag[35:33];
    coded_code <= beat_code;
  end

  assign write_in_bits = choose_meta ? {meta_write_address, meta_write_mask, write_id, meta_write_data}
                                     : {beat_tag[32:0], beat_sector, 32'hFFFF_FFFF, write_id, beat_data};

  skid_buffer #(.WIDTH(WRITE_BITS)) u_write (
    .clk(clk),
    .rst_n(slice_rst_n),
    .scan_en(scan_en),
    .in_valid(write_in_valid),
    .in_ready(write_in_ready),
    .in_data(write_in_bits),
    .out_valid(l2_wr_valid),
    .out_ready(l2_wr_ready),
    .out_data({l2_wr_addr, l2_wr_mask, l2_wr_id, l2_wr_data})
  );

endmodule
