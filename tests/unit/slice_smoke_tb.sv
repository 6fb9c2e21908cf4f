module slice_smoke_tb;
  import lsu_pkg::*;

  localparam logic [2:0] SLICE = 3'd5;
  localparam logic [31:0] CLEAR_COLOR = 32'h1122_3344;
  localparam logic [31:0] META_BASE = 32'h8000_0000;
  localparam int STALL_LIMIT = 20000;

  typedef struct packed {
    logic [5:0] tag;
    logic [1:0] core;
    logic [127:0] data;
  } response_t;

  typedef struct packed {
    int unsigned due;
    logic [2:0] id;
    logic [255:0] data;
  } read_t;

  typedef struct packed {
    int unsigned due;
    logic [2:0] id;
    logic [34:0] address;
    logic [31:0] mask;
    logic [255:0] data;
  } write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [1:0] req_op = '0;
  logic [1:0] req_core = '0;
  logic [5:0] req_tag = '0;
  logic [26:0] req_tile = '0;
  logic [2:0] req_block = '0;
  logic [2:0] req_word = '0;
  logic [15:0] req_mask = '0;
  logic [127:0] req_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [1:0] rsp_core;
  logic [5:0] rsp_tag;
  logic [127:0] rsp_data;
  logic l2_rd_req_valid;
  logic l2_rd_req_ready = 1'b0;
  logic [34:0] l2_rd_req_addr;
  logic [2:0] l2_rd_req_id;
  logic l2_rd_rsp_valid = 1'b0;
  logic [2:0] l2_rd_rsp_id = '0;
  logic [255:0] l2_rd_rsp_data = '0;
  logic l2_wr_valid;
  logic l2_wr_ready = 1'b0;
  logic [34:0] l2_wr_addr;
  logic [31:0] l2_wr_mask;
  logic [2:0] l2_wr_id;
  logic [255:0] l2_wr_data;
  logic l2_wr_done_valid = 1'b0;
  logic [2:0] l2_wr_done_id = '0;
  logic cfg_valid = 1'b0;
  logic [1:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic flush_req = 1'b0;
  logic flush_done;

  always #1 clk = !clk;

  lsu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_id(SLICE),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_core(req_core),
    .req_tag(req_tag),
    .req_tile(req_tile),
    .req_block(req_block),
    .req_word(req_word),
    .req_mask(req_mask),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_core(rsp_core),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_ready(l2_rd_req_ready),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_id(l2_rd_req_id),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_id(l2_rd_rsp_id),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_mask(l2_wr_mask),
    .l2_wr_id(l2_wr_id),
    .l2_wr_data(l2_wr_data),
    .l2_wr_done_valid(l2_wr_done_valid),
    .l2_wr_done_id(l2_wr_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done)
  );

  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  int unsigned errors = 0;
  int unsigned checked_loads = 0;

  // knobs of the L2 model and the core side
  int read_ready_percent = 70;
  int write_ready_percent = 70;
  int response_ready_percent = 80;
  int read_latency_min = 2;
  int read_latency_max = 30;
  int done_latency_min = 2;
  int done_latency_max = 24;

  // reference image, keyed by {tile, block, word}; an absent key reads as CLEAR_COLOR
  logic [127:0] image [logic [32:0]];
  response_t expected [$];

  // l2 model state
  logic [255:0] memory [logic [34:0]];
  int region_beats [logic [32:0]];
  logic [2:0] region_id [logic [32:0]];
  read_t reads [$];
  write_t writes [$];
  int unsigned sector_reads = 0;
  int unsigned beats_written = 0;
  int code_seen [16];

  // store rate window
  bit measuring = 1'b0;
  int unsigned window_stores = 0;
  int unsigned window_first = 0;
  int unsigned window_last = 0;

  // encode window, over the first sectors of block writes
  bit encoding = 1'b0;
  int unsigned encode_blocks = 0;
  int unsigned encode_first = 0;
  int unsigned encode_last = 0;

  // a reset in mid-traffic cuts the driver short
  bit cut = 1'b0;

  int unsigned taken = 0;
  int unsigned load_taken_at = 0;
  int unsigned presented = 0;
  logic [5:0] next_tag = '0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("0 passed, 1 failed");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic [127:0] word_value(input logic [32:0] key);
    if (image.exists(key)) begin
      return image[key];
    end
    return {4{CLEAR_COLOR}};
  endfunction

  function automatic logic [255:0] sector_value(input logic [34:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return '0;
  endfunction

  // request transfers and the reference model
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && req_valid && req_ready) begin
      logic [32:0] key;
      logic [127:0] value;
      response_t entry;
      key = {req_tile, req_block, req_word};
      taken++;
      if (taken > presented) begin
        fail("a request was taken twice");
      end
      last_progress = cycle;
      case (req_op)
        OP_LOAD: begin
          load_taken_at = cycle;
          entry.tag = req_tag;
          entry.core = req_core;
          entry.data = word_value(key);
          expected.push_back(entry);
        end
        OP_STORE: begin
          value = word_value(key);
          for (int j = 0; j < 16; j++) begin
            if (req_mask[j]) begin
              value[8*j +: 8] = req_data[8*j +: 8];
            end
          end
          if (req_mask != 16'd0) begin
            image[key] = value;
          end
          if (measuring) begin
            if (window_stores == 0) begin
              window_first = cycle;
            end
            window_last = cycle;
            window_stores++;
          end
        end
        OP_CLEAR: begin
          for (int k = 0; k < 64; k++) begin
            image.delete({req_tile, 6'(k)});
          end
        end
        default: begin
        end
      endcase
    end
    if (rst_n && rsp_valid && rsp_ready) begin
      response_t entry;
      last_progress = cycle;
      if (expected.size() == 0) begin
        fail("response without a load");
      end else begin
        entry = expected.pop_front();
        checked_loads++;
        if (entry.tag != rsp_tag || entry.core != rsp_core || entry.data != rsp_data) begin
          fail($sformatf("load tag %0d returned %h, expected tag %0d data %h", rsp_tag, rsp_data, entry.tag, entry.data));
        end
      end
    end
    if (rst_n && $isunknown({req_ready, rsp_valid, l2_rd_req_valid, l2_wr_valid, flush_done})) begin
      fail("a control output is unknown");
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      $display("head valid %b op %0d tile %h block %0d word %0d hit %b go %b miss state %0d refill state %0d flush state %0d",
               dut.head_valid, dut.head_op, dut.head_tile, dut.head_block, dut.head_word, dut.hit_slot, dut.head_go,
               dut.u_sequencer.miss_state, dut.u_sequencer.refill_state, dut.u_sequencer.flush_state);
      $display("slots valid %b clean %b quiet %b meta dirty %b cleaning %b open %b buffer %b victim %b/%0d",
               dut.slot_valid, dut.slot_clean, dut.u_lookup.slot_quiet, dut.u_lookup.slot_meta_dirty, dut.cleaning_slots, dut.open_slots,
               dut.buffer_slots, dut.victim_valid, dut.victim_index);
      for (int s = 0; s < 8; s++) begin
        $display("slot %0d tag %h states %b encoding %0d", s, dut.slot_tag[s], dut.slot_state[s], dut.u_lookup.encode_count[s]);
      end
      $display("op held %b kind %0d meta state %0d writeback %b/%0d tile busy %b table %b",
               dut.u_sequencer.op_held, dut.meta_op_kind, dut.u_meta.state, dut.writeback_valid, dut.writeback_index,
               dut.tile_busy, dut.u_writes.entry_valid);
      $display("0 passed, 1 failed");
      $fatal(1, "no progress for %0d cycles, %0d loads outstanding", STALL_LIMIT, expected.size());
    end
  end

  // l2 model
  always @(posedge clk) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      region_beats.delete();
      l2_rd_rsp_valid <= 1'b0;
      l2_wr_done_valid <= 1'b0;
    end else begin
      int pick;
      if (l2_rd_req_valid && l2_rd_req_ready) begin
        read_t entry;
        if (region_beats.exists(l2_rd_req_addr[34:2]) && region_beats[l2_rd_req_addr[34:2]] > 0) begin
          fail($sformatf("read of sector %h while a write to its region is incomplete", l2_rd_req_addr));
        end
        entry.due = cycle + $urandom_range(read_latency_max, read_latency_min);
        entry.id = l2_rd_req_id;
        entry.data = sector_value(l2_rd_req_addr);
        reads.push_back(entry);
        sector_reads++;
      end
      if (l2_wr_valid && l2_wr_ready) begin
        write_t entry;
        logic [32:0] region;
        region = l2_wr_addr[34:2];
        if (region_beats.exists(region) && region_beats[region] > 0 && region_id[region] != l2_wr_id) begin
          fail($sformatf("write of sector %h while another write to its region is incomplete", l2_wr_addr));
        end
        if (!region_beats.exists(region)) begin
          region_beats[region] = 0;
        end
        region_beats[region] = region_beats[region] + 1;
        region_id[region] = l2_wr_id;
        entry.due = cycle + $urandom_range(done_latency_max, done_latency_min);
        entry.id = l2_wr_id;
        entry.address = l2_wr_addr;
        entry.mask = l2_wr_mask;
        entry.data = l2_wr_data;
        writes.push_back(entry);
        beats_written++;
        if (encoding && l2_wr_mask == 32'hFFFF_FFFF && l2_wr_addr[1:0] == 2'd0) begin
          if (encode_blocks == 0) begin
            encode_first = cycle;
          end
          encode_last = cycle;
          encode_blocks++;
        end
      end

      pick = -1;
      for (int i = 0; i < reads.size(); i++) begin
        if (pick < 0 && reads[i].due <= cycle) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        l2_rd_rsp_valid <= 1'b1;
        l2_rd_rsp_id <= reads[pick].id;
        l2_rd_rsp_data <= reads[pick].data;
        reads.delete(pick);
      end else begin
        l2_rd_rsp_valid <= 1'b0;
      end

      pick = -1;
      for (int i = 0; i < writes.size(); i++) begin
        if (pick < 0 && writes[i].due <= cycle) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        logic [255:0] value;
        value = sector_value(writes[pick].address);
        for (int j = 0; j < 32; j++) begin
          if (writes[pick].mask[j]) begin
            value[8*j +: 8] = writes[pick].data[8*j +: 8];
          end
        end
        memory[writes[pick].address] = value;
        region_beats[writes[pick].address[34:2]] = region_beats[writes[pick].address[34:2]] - 1;
        l2_wr_done_valid <= 1'b1;
        l2_wr_done_id <= writes[pick].id;
        writes.delete(pick);
      end else begin
        l2_wr_done_valid <= 1'b0;
      end

      l2_rd_req_ready <= $urandom_range(99, 0) < read_ready_percent;
      l2_wr_ready <= $urandom_range(99, 0) < write_ready_percent;
    end
  end

  always @(posedge clk) begin
    rsp_ready <= $urandom_range(99, 0) < response_ready_percent;
  end

  // metadata codes of the blocks written, and how often the slice took each path
  int unsigned through_writes = 0;
  int unsigned whole_marks = 0;
  int unsigned drop_marks = 0;
  int unsigned buffer_moves = 0;
  int unsigned refills = 0;
  int unsigned misses = 0;
  int unsigned clears = 0;
  int unsigned writebacks = 0;

  always @(posedge clk) begin
    if (dut.code_update) begin
      code_seen[dut.beat_code]++;
    end
    through_writes += dut.store_through;
    whole_marks += dut.whole_mark;
    drop_marks += dut.drop_mark;
    buffer_moves += dut.u_merge.move;
    refills += dut.fill_start;
    misses += dut.install;
    clears += dut.clear_fire;
    writebacks += dut.meta_clean;
  end

  // driver
  // Requests and configuration writes reach the slice from registers at the rising
  // edge, as from the top, so that every enable into a clock gate holds still while
  // the clock is low. The bench itself steps on the falling edge.
  typedef struct packed {
    logic [1:0] op;
    logic [1:0] core;
    logic [5:0] tag;
    logic [26:0] tile;
    logic [2:0] block;
    logic [2:0] word;
    logic [15:0] mask;
    logic [127:0] data;
  } request_t;

  request_t requests [$];
  logic config_next = 1'b0;
  logic [1:0] config_address = '0;
  logic [31:0] config_value = '0;

  always @(posedge clk) begin
    if (cut) begin
      req_valid <= 1'b0;
    end else if (!req_valid || req_ready) begin
      if (requests.size() != 0) begin
        request_t head;
        head = requests.pop_front();
        req_valid <= 1'b1;
        req_op <= head.op;
        req_core <= head.core;
        req_tag <= head.tag;
        req_tile <= head.tile;
        req_block <= head.block;
        req_word <= head.word;
        req_mask <= head.mask;
        req_data <= head.data;
      end else begin
        req_valid <= 1'b0;
      end
    end
    cfg_valid <= config_next;
    cfg_addr <= config_address;
    cfg_data <= config_value;
  end

  // A request is queued at most one ahead of the one offered, so that requests follow
  // each other without a gap while the slice takes them.
  task automatic send(input logic [1:0] op, input logic [26:0] tile, input logic [2:0] block, input logic [2:0] word,
                      input logic [15:0] mask, input logic [127:0] data, input logic [1:0] core);
    request_t entry;
    while (requests.size() != 0 && !cut) begin
      @(negedge clk);
    end
    entry.op = op;
    entry.core = core;
    entry.tag = next_tag;
    entry.tile = tile;
    entry.block = block;
    entry.word = word;
    entry.mask = mask;
    entry.data = data;
    next_tag = next_tag + 6'd1;
    presented++;
    if (!cut) begin
      requests.push_back(entry);
    end
  endtask

  task automatic drain_requests();
    while ((requests.size() != 0 || req_valid) && !cut) begin
      @(negedge clk);
    end
  endtask

  task automatic idle(input int cycles);
    drain_requests();
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_loads();
    drain_requests();
    while (expected.size() != 0 && !cut) begin
      @(negedge clk);
    end
  endtask

  task automatic configure(input logic [1:0] address, input logic [31:0] value);
    config_next = 1'b1;
    config_address = address;
    config_value = value;
    @(negedge clk);
    config_next = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic flush();
    int unsigned start;
    wait_loads();
    start = cycle;
    flush_req = 1'b1;
    while (!flush_done) begin
      @(negedge clk);
      last_progress = cycle;
      if (cycle - start > 200000) begin
        $display("0 passed, 1 failed");
        $fatal(1, "flush did not finish");
      end
    end
    flush_req = 1'b0;
    while (flush_done) begin
      @(negedge clk);
    end
    if (writes.size() != 0) begin
      fail("flush done with writes outstanding");
    end
    $display("flush took %0d cycles", cycle - start);
  endtask

  // pixel data in a few styles, so that blocks compress to every sector count
  function automatic logic [127:0] pixels(input int style);
    logic [127:0] value;
    logic [7:0] spread;
    case (style)
      0: spread = 8'h00;
      1: spread = 8'h03;
      2: spread = 8'h0F;
      3: spread = 8'h3F;
      default: spread = 8'hFF;
    endcase
    for (int j = 0; j < 16; j++) begin
      value[8*j +: 8] = 8'h80 + 8'(j % 4) * 8'h10 + (8'($urandom) & spread);
    end
    return value;
  endfunction

  function automatic logic [15:0] random_mask();
    case ($urandom_range(5, 0))
      0: return 16'hFFFF;
      1: return 16'hFFFF;
      2: return 16'h000F << (4 * $urandom_range(3, 0));
      3: return 16'h0001 << $urandom_range(15, 0);
      4: return 16'($urandom);
      default: return 16'h00FF << (8 * $urandom_range(1, 0));
    endcase
  endfunction

  function automatic logic [26:0] tile_of(input int index);
    // pairs share a metadata word, and every fourth tile aliases another's metadata set
    return {1'b0, 19'(index / 4 * 5 + 1), 6'(index % 4 == 3 ? 2 : index % 4 * 9), 1'(index % 2)};
  endfunction

  task automatic random_traffic(input int count, input int tiles, input int clear_percent, input int full_percent);
    for (int i = 0; i < count && !cut; i++) begin
      int tile;
      int kind;
      tile = $urandom_range(tiles - 1, 0);
      kind = $urandom_range(99, 0);
      if (kind < clear_percent) begin
        send(OP_CLEAR, tile_of(tile), 3'($urandom), 3'($urandom), '0, '0, 2'($urandom));
      end else if (kind < 45) begin
        send(OP_LOAD, tile_of(tile), 3'($urandom), 3'($urandom), '0, '0, 2'($urandom));
      end else if (kind < 47) begin
        send(2'd3, tile_of(tile), 3'($urandom), 3'($urandom), '1, '1, 2'($urandom));
      end else if (kind < 49) begin
        send(OP_STORE, tile_of(tile), 3'($urandom), 3'($urandom), '0, '1, 2'($urandom));
      end else begin
        send(OP_STORE, tile_of(tile), 3'($urandom), 3'($urandom),
             ($urandom_range(99, 0) < full_percent) ? 16'hFFFF : random_mask(), pixels(tile % 5), 2'($urandom));
      end
    end
    wait_loads();
  endtask

  task automatic read_back();
    foreach (image[key]) begin
      send(OP_LOAD, key[32:6], key[5:3], key[2:0], '0, '0, 2'd0);
    end
    wait_loads();
  endtask

  // Reset in mid-traffic at the interface's minimum length. The L2 model drops what it
  // holds, and the image starts again from an empty memory, since data being written
  // when the reset came is undefined.
  task automatic reset_in_traffic(input int after);
    fork
      random_traffic(100000, 12, 1, 50);
      begin
        repeat (after) @(negedge clk);
        cut = 1'b1;
      end
    join
    requests.delete();
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    presented = taken;
    repeat (40) @(negedge clk);
    expected.delete();
    image.delete();
    memory.delete();
    cut = 1'b0;
    rst_n = 1'b1;
    // the slice registers its reset once more, so the configuration waits two cycles
    repeat (2) @(negedge clk);
    configure(CFG_CLEAR_COLOR, CLEAR_COLOR);
    configure(CFG_META_BASE, META_BASE);
  endtask

  task automatic start_window();
    measuring = 1'b1;
    window_stores = 0;
  endtask

  task automatic end_window(input string name);
    real rate;
    idle(1);
    measuring = 1'b0;
    rate = real'(window_stores - 1) / real'(window_last - window_first);
    $display("store rate %s: %0d stores from cycle %0d to %0d, rate %0.3f", name, window_stores, window_first, window_last, rate);
    if (window_last - window_first != window_stores - 1) begin
      fail($sformatf("store rate %s below 1.0", name));
    end
  endtask

  task automatic fast_l2();
    read_ready_percent = 100;
    write_ready_percent = 100;
    response_ready_percent = 100;
    read_latency_min = 2;
    read_latency_max = 6;
  endtask

  task automatic slow_l2();
    read_ready_percent = 70;
    write_ready_percent = 70;
    response_ready_percent = 80;
    read_latency_min = 2;
    read_latency_max = 30;
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (!req_ready) begin
      @(negedge clk);
    end
    $display("ready %0d cycles after reset", cycle - 8);
    configure(CFG_CLEAR_COLOR, CLEAR_COLOR);
    configure(CFG_META_BASE, META_BASE);

    // round trips in six tiles
    random_traffic(1000, 6, 0, 0);
    $display("round trips: %0d loads checked", checked_loads);

    // fully written blocks, then a clear behind stores
    for (int w = 0; w < 8; w++) begin
      send(OP_STORE, tile_of(0), 3'd6, 3'(w), 16'hFFFF, pixels(1), 2'd1);
    end
    for (int w = 0; w < 8; w++) begin
      send(OP_LOAD, tile_of(0), 3'd6, 3'(w), '0, '0, 2'd1);
    end
    send(OP_STORE, tile_of(2), 3'd1, 3'd3, 16'h0F0F, pixels(4), 2'd2);
    send(OP_CLEAR, tile_of(2), 3'd0, 3'd0, '0, '0, 2'd2);
    send(OP_LOAD, tile_of(2), 3'd1, 3'd3, '0, '0, 2'd2);
    send(OP_STORE, tile_of(2), 3'd1, 3'd3, 16'h00F0, pixels(4), 2'd2);
    send(OP_LOAD, tile_of(2), 3'd1, 3'd3, '0, '0, 2'd2);
    wait_loads();

    // more tiles than slots, with clears
    random_traffic(2000, 20, 2, 0);
    $display("many tiles: %0d loads checked", checked_loads);

    // flush and read everything back through the codec
    flush();
    read_back();
    $display("read back: %0d loads checked, %0d sector reads", checked_loads, sector_reads);
    random_traffic(1000, 12, 1, 0);
    flush();
    read_back();

    // mostly whole words, so that blocks fill through the store path
    fast_l2();
    random_traffic(1500, 10, 1, 70);
    slow_l2();
    random_traffic(800, 10, 1, 70);
    flush();
    read_back();
    flush();

    // resets in mid-traffic, then a request that waits for the port to be ready again
    for (int r = 0; r < 3; r++) begin
      reset_in_traffic($urandom_range(3000, 200));
      random_traffic(400, 12, 1, 50);
      flush();
      read_back();
    end
    $display("after resets: %0d loads checked", checked_loads);

    // encode rate, whole blocks of six tiles written and then flushed
    flush();
    fast_l2();
    done_latency_max = 24;
    for (int t = 0; t < 6; t++) begin
      for (int i = 0; i < 64; i++) begin
        send(OP_STORE, tile_of(50 + t), 3'(i / 8), 3'(i % 8), 16'hFFFF, pixels((t + i / 8) % 5), 2'd0);
      end
    end
    encoding = 1'b1;
    flush();
    encoding = 1'b0;
    $display("encode: %0d blocks from cycle %0d to %0d, %0.2f cycles a block", encode_blocks, encode_first, encode_last,
             real'(encode_last - encode_first) / real'(encode_blocks - 1));
    read_back();

    // (a) resident tiles, each core storing whole blocks of its own tile
    for (int streams = 2; streams <= 4; streams += 2) begin
      for (int k = 0; k < streams; k++) begin
        send(OP_LOAD, tile_of(30 + k), 3'd0, 3'd0, '0, '0, 2'(k));
      end
      wait_loads();
      start_window();
      for (int i = 0; i < 64 * streams; i++) begin
        send(OP_STORE, tile_of(30 + i % streams), 3'((i / streams) / 8), 3'((i / streams) % 8), 16'hFFFF, pixels(2), 2'(i % streams));
      end
      end_window(streams == 2 ? "(a) two cores" : "(a) four cores");
      flush();
    end

    // (b) all tiles resident and present, one pixel to words 0, 2, 4 and 6 of each block
    for (int t = 0; t < 8; t++) begin
      for (int b = 0; b < 8; b++) begin
        send(OP_LOAD, tile_of(40 + t), 3'(b), 3'd0, '0, '0, 2'd0);
      end
    end
    wait_loads();
    idle(200);
    start_window();
    for (int i = 0; i < 256; i++) begin
      send(OP_STORE, tile_of(40 + (i / 32) % 8), 3'((i / 4) % 8), 3'(2 * (i % 4)), 16'h000F << (4 * (i % 4)), pixels(3), 2'd0);
    end
    end_window("(b) alternate words");

    // load hit, from the cycle a load is taken at the slice's port to the first cycle
    // its response is valid: the input register, the lookup and the bank stage
    begin
      int unsigned taken_at;
      int unsigned valid_at;
      idle(20);
      response_ready_percent = 100;
      send(OP_LOAD, tile_of(41), 3'd2, 3'd1, '0, '0, 2'd1);
      while (taken != presented) begin
        @(negedge clk);
      end
      taken_at = load_taken_at;
      while (!rsp_valid) begin
        @(negedge clk);
      end
      valid_at = cycle;
      wait_loads();
      $display("load hit: taken in cycle %0d, response valid in cycle %0d, %0d cycles", taken_at, valid_at, valid_at - taken_at);
      if (valid_at - taken_at != 3) begin
        fail("load hit is not 3 cycles at the slice's ports");
      end
    end

    // (c) back-to-back stores to one block
    start_window();
    for (int i = 0; i < 128; i++) begin
      send(OP_STORE, tile_of(41), 3'd5, 3'($urandom), random_mask() | 16'h0001, pixels(3), 2'd3);
    end
    end_window("(c) one block");
    wait_loads();
    flush();
    slow_l2();
    read_back();

    $display("codes written: clear %0d, 1 sector %0d, 2 %0d, 3 %0d, 4 %0d, raw %0d",
             code_seen[0], code_seen[1], code_seen[2], code_seen[3], code_seen[4], code_seen[8]);
    $display("%0d loads checked, %0d sector reads, %0d beats written", checked_loads, sector_reads, beats_written);
    $display("%0d stores through, %0d whole marks, %0d whole drops, %0d buffer loads, %0d refills, %0d tiles opened, %0d clears, %0d metadata write-backs",
             through_writes, whole_marks, drop_marks, buffer_moves, refills, misses, clears, writebacks);
    if (errors != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $display("1 passed, 0 failed");
    $finish;
  end

endmodule
