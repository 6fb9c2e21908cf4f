module meta_cache_tb;
  import lsu_pkg::*;

  localparam logic [2:0] SLICE = 3'd5;
  localparam int TIMEOUT_CYCLES = 2000;

  typedef struct packed {
    logic [34:0] sector;
    logic [31:0] mask;
    logic [255:0] data;
    int unsigned number;
  } write_t;

  typedef struct packed {
    logic [34:0] sector;
    int unsigned number;
  } fetch_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [31:0] expected;
    bit hit;
    int unsigned accepted;
    int unsigned number;
  } pending_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] meta_base = 32'h0012_3400;
  logic clear_done;
  logic op_valid = 1'b0;
  logic op_ready;
  logic [1:0] op_kind = '0;
  logic [26:0] op_tile = '0;
  logic [31:0] op_bits = '0;
  logic done_valid;
  logic [31:0] done_bits;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [34:0] rd_addr;
  logic fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic wr_valid;
  logic wr_ready = 1'b0;
  logic [34:0] wr_addr;
  logic [31:0] wr_mask;
  logic [255:0] wr_data;

  always #1 clk = !clk;

  meta_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .meta_base(meta_base),
    .slice_id(SLICE),
    .clear_done(clear_done),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_tile(op_tile),
    .op_bits(op_bits),
    .done_valid(done_valid),
    .done_bits(done_bits),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_addr(rd_addr),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(wr_addr),
    .wr_mask(wr_mask),
    .wr_data(wr_data)
  );

  // l2 image and the bits every tile should read
  logic [255:0] l2_sectors [logic [34:0]];
  logic [63:0] coherent [logic [36:0]];
  logic [63:0] flush_image [logic [36:0]];

  // reference cache
  bit [1:0] model_valid [64];
  bit [1:0] model_dirty [64];
  bit [19:0] model_tag [64][2];
  bit model_lru [64];

  write_t expected_writes [$];
  fetch_t expected_fetches [$];
  pending_t pending [$];
  bit flushed_words [logic [36:0]];

  int unsigned offered = 0;
  int unsigned errors = 0;
  int ready_percent = 60;
  int fill_latency_max = 12;
  int fill_countdown = 0;
  logic [34:0] fill_sector;
  int clear_cycles = 0;
  bit clear_watch = 1'b0;
  int idle_cycles = 0;
  int unsigned cycle = 0;
  int hit_latency_min = 1000;
  int hit_latency_max = 0;

  // coverage
  int read_hits = 0;
  int misses_invalid = 0;
  int misses_replace = 0;
  int dirty_victims = 0;
  int writeback_hits = 0;
  int writeback_misses = 0;
  int flush_writes_max = 0;
  int refetches = 0;
  int base_changes = 0;
  int resets = 0;
  int back_to_back = 0;
  int false_hit_bait = 0;

  function automatic logic [255:0] l2_initial(input logic [34:0] sector);
    logic [255:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[32 * lane +: 32] = (sector[31:0] * 32'h9E37_79B1) ^ (lane * 32'h85EB_CA77) ^ {29'd0, sector[34:32]};
    end
    return value;
  endfunction

  function automatic logic [255:0] l2_read(input logic [34:0] sector);
    if (l2_sectors.exists(sector)) begin
      return l2_sectors[sector];
    end
    return l2_initial(sector);
  endfunction

  function automatic logic [63:0] coherent_word(input logic [36:0] word);
    logic [255:0] sector;
    if (coherent.exists(word)) begin
      return coherent[word];
    end
    sector = l2_read(word[36:2]);
    return sector[64 * word[1:0] +: 64];
  endfunction

  function automatic logic [36:0] line_word(input logic [19:0] tag, input logic [5:0] set);
    return {meta_base, 5'd0} + {8'd0, tag, set, SLICE};
  endfunction

  function automatic logic [26:0] make_tile(input logic [19:0] tag, input logic [5:0] set, input logic half);
    return {tag, set, half};
  endfunction

  function automatic logic [31:0] byte_mask(input logic [36:0] word, input bit full, input logic half);
    logic [31:0] mask;
    mask = full ? 32'h0000_00FF : (half ? 32'h0000_00F0 : 32'h0000_000F);
    return mask << (8 * word[1:0]);
  endfunction

  task automatic expect_write(input logic [36:0] word, input bit full, input logic half, input logic [63:0] value);
    write_t entry;
    entry.sector = word[36:2];
    entry.mask = byte_mask(word, full, half);
    entry.data = {4{value}};
    entry.number = offered;
    expected_writes.push_back(entry);
  endtask

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // reference model, run at the cycle an operation is accepted
  task automatic predict(input logic [1:0] kind, input logic [26:0] tile, input logic [31:0] bits, output logic [31:0] result, output bit hit);
    logic [5:0] set;
    logic [19:0] tag;
    logic half;
    logic [36:0] word;
    logic [63:0] value;
    int hit_way;
    int victim;
    int writes;
    fetch_t fetch;

    set = tile[6:1];
    tag = tile[26:7];
    half = tile[0];
    word = line_word(tag, set);
    result = '0;
    hit = 1'b0;

    if (kind == META_OP_FLUSH) begin
      writes = 0;
      for (int s = 0; s < 64; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (model_valid[s][w] && model_dirty[s][w]) begin
            expect_write(line_word(model_tag[s][w], 6'(s)), 1'b1, 1'b0, coherent_word(line_word(model_tag[s][w], 6'(s))));
            flushed_words[line_word(model_tag[s][w], 6'(s))] = 1'b1;
            writes++;
          end
        end
        model_valid[s] = '0;
        model_dirty[s] = '0;
        model_lru[s] = 1'b0;
      end
      if (writes > flush_writes_max) begin
        flush_writes_max = writes;
      end
      flush_image = coherent;
      return;
    end

    hit_way = -1;
    for (int w = 0; w < 2; w++) begin
      if (model_valid[set][w] && model_tag[set][w] == tag) begin
        hit_way = w;
      end
    end

    if (hit_way >= 0) begin
      hit = 1'b1;
      model_lru[set] = !hit_way[0];
      if (kind == META_OP_WRITEBACK) begin
        value = coherent_word(word);
        value[32 * half +: 32] = bits;
        coherent[word] = value;
        model_dirty[set][hit_way] = 1'b1;
        writeback_hits++;
      end else begin
        value = coherent_word(word);
        result = value[32 * half +: 32];
        read_hits++;
      end
      return;
    end

    if (kind == META_OP_WRITEBACK) begin
      value = coherent_word(word);
      value[32 * half +: 32] = bits;
      coherent[word] = value;
      expect_write(word, 1'b0, half, value);
      writeback_misses++;
      return;
    end

    if (!model_valid[set][0]) begin
      victim = 0;
    end else if (!model_valid[set][1]) begin
      victim = 1;
    end else begin
      victim = int'(model_lru[set]);
    end
    if (model_valid[set][victim]) begin
      misses_replace++;
    end else begin
      misses_invalid++;
    end
    if (model_valid[set][victim] && model_dirty[set][victim]) begin
      expect_write(line_word(model_tag[set][victim], set), 1'b1, 1'b0, coherent_word(line_word(model_tag[set][victim], set)));
      dirty_victims++;
    end
    if (flushed_words.exists(word)) begin
      refetches++;
      flushed_words.delete(word);
    end
    fetch.sector = word[36:2];
    fetch.number = offered;
    expected_fetches.push_back(fetch);
    model_valid[set][victim] = 1'b1;
    model_dirty[set][victim] = 1'b0;
    model_tag[set][victim] = tag;
    model_lru[set] = !victim[0];
    value = coherent_word(word);
    result = value[32 * half +: 32];
  endtask

  // operation driver
  // The bench drives on the falling edge and samples on the rising edge. The
  // next operation is offered as soon as the previous one is accepted, so it
  // is taken in the cycle in which the previous one completes.
  task automatic offer(input logic [1:0] kind, input logic [26:0] tile, input logic [31:0] bits);
    pending_t entry;
    if (clk) begin
      @(negedge clk);
    end
    op_valid = 1'b1;
    op_kind = kind;
    op_tile = tile;
    op_bits = bits;
    @(posedge clk);
    while (!op_ready) begin
      @(posedge clk);
    end
    if (done_valid) begin
      back_to_back++;
    end
    offered++;
    entry.kind = kind;
    entry.number = offered;
    entry.accepted = cycle;
    predict(kind, tile, bits, entry.expected, entry.hit);
    pending.push_back(entry);
    @(negedge clk);
    op_valid = 1'b0;
    op_kind = 2'($urandom);
    op_tile = 27'($urandom);
    op_bits = $urandom;
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while (pending.size() != 0 || !op_ready) begin
      @(posedge clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        fail("operations did not complete");
        $finish;
      end
    end
  endtask

  // power-up and reset contents
  // Rows get valid and dirty lines with tags that the bench will ask for, so
  // that a row left uncleared shows as a false hit or a stray write.
  task automatic scramble_arrays(input logic [19:0] bait_tag);
    logic [63:0] row;
    for (int r = 0; r < 128; r++) begin
      row = {$urandom, $urandom};
      if (r < 64) begin
        row[21:0] = {2'b11, bait_tag + 20'(r % 3)};
        row[43:22] = {2'b11, bait_tag + 20'(r % 5)};
        false_hit_bait++;
      end
      dut.u_meta_tags.u_ram.memory[r] = row;
      dut.u_meta_data.u_ram.memory[r] = {$urandom, $urandom};
    end
  endtask

  task automatic apply_reset(input int length, input logic [19:0] bait_tag);
    if (clk) begin
      @(negedge clk);
    end
    op_valid = 1'b0;
    rst_n = 1'b0;
    scramble_arrays(bait_tag);
    repeat (length) @(posedge clk);
    @(negedge clk);
    pending.delete();
    expected_writes.delete();
    expected_fetches.delete();
    coherent.delete();
    flushed_words.delete();
    for (int s = 0; s < 64; s++) begin
      model_valid[s] = '0;
      model_dirty[s] = '0;
      model_lru[s] = 1'b0;
    end
    resets++;
    rst_n = 1'b1;
    clear_watch = 1'b1;
    clear_cycles = 0;
  endtask

  // l2 model
  always @(negedge clk) begin
    rd_ready = $urandom_range(99, 0) < ready_percent;
    wr_ready = $urandom_range(99, 0) < ready_percent;
    fill_valid = fill_countdown == 1;
    fill_data = fill_valid ? l2_read(fill_sector) : {8{$urandom}};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_countdown = 0;
    end else begin
      if (fill_countdown > 0) begin
        fill_countdown--;
      end
      if (rd_valid && rd_ready) begin
        if (fill_countdown != 0) begin
          fail("a second fetch while one is outstanding");
        end
        fill_sector = rd_addr;
        fill_countdown = $urandom_range(fill_latency_max, 1);
      end
    end
  end

  // handshake monitor
  logic held_rd_valid = 1'b0;
  logic [34:0] held_rd_addr;
  logic held_wr_valid = 1'b0;
  logic [34:0] held_wr_addr;
  logic [31:0] held_wr_mask;
  logic [255:0] held_wr_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_rd_valid <= 1'b0;
      held_wr_valid <= 1'b0;
    end else begin
      if (rd_valid && wr_valid) begin
        fail("read and write offered together");
      end
      if (op_ready && (rd_valid || wr_valid)) begin
        fail("ready while a transfer is offered");
      end
      if (held_rd_valid && (!rd_valid || rd_addr !== held_rd_addr)) begin
        fail("read request changed before it was taken");
      end
      if (held_wr_valid && (!wr_valid || wr_addr !== held_wr_addr || wr_mask !== held_wr_mask || wr_data !== held_wr_data)) begin
        fail("write changed before it was taken");
      end
      held_rd_valid <= rd_valid && !rd_ready;
      held_rd_addr <= rd_addr;
      held_wr_valid <= wr_valid && !wr_ready;
      held_wr_addr <= wr_addr;
      held_wr_mask <= wr_mask;
      held_wr_data <= wr_data;

      if (rd_valid && rd_ready) begin
        if (expected_fetches.size() == 0) begin
          fail($sformatf("unexpected fetch of sector %h", rd_addr));
        end else if (expected_fetches[0].sector !== rd_addr) begin
          fail($sformatf("fetch of sector %h, expected %h", rd_addr, expected_fetches[0].sector));
          void'(expected_fetches.pop_front());
        end else begin
          void'(expected_fetches.pop_front());
        end
      end

      if (wr_valid && wr_ready) begin
        int found;
        logic [255:0] bytes;
        found = -1;
        foreach (expected_writes[i]) begin
          if (found < 0 && expected_writes[i].sector == wr_addr && expected_writes[i].mask == wr_mask) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("unexpected write of sector %h mask %h", wr_addr, wr_mask));
        end else begin
          for (int b = 0; b < 32; b++) begin
            bytes[8 * b +: 8] = {8{wr_mask[b]}};
          end
          if ((wr_data & bytes) !== (expected_writes[found].data & bytes)) begin
            fail($sformatf("write of sector %h carries %h, expected %h", wr_addr, wr_data & bytes, expected_writes[found].data & bytes));
          end
          expected_writes.delete(found);
          l2_sectors[wr_addr] = (l2_read(wr_addr) & ~bytes) | (wr_data & bytes);
        end
      end
    end
  end

  // completion checker
  always @(posedge clk) begin
    if (rst_n && done_valid) begin
      if (pending.size() == 0) begin
        fail("completion with no operation outstanding");
      end else begin
        foreach (expected_writes[i]) begin
          if (expected_writes[i].number <= pending[0].number) begin
            fail($sformatf("operation %0d completed before its write of sector %h", pending[0].number, expected_writes[i].sector));
          end
        end
        foreach (expected_fetches[i]) begin
          if (expected_fetches[i].number <= pending[0].number) begin
            fail($sformatf("operation %0d completed before its fetch of sector %h", pending[0].number, expected_fetches[i].sector));
          end
        end
        if (pending[0].kind == META_OP_READ && pending[0].hit) begin
          if (cycle - pending[0].accepted < hit_latency_min) begin
            hit_latency_min = cycle - pending[0].accepted;
          end
          if (cycle - pending[0].accepted > hit_latency_max) begin
            hit_latency_max = cycle - pending[0].accepted;
          end
        end
        if (pending[0].kind == META_OP_READ && done_bits !== pending[0].expected) begin
          fail($sformatf("operation %0d read %h, expected %h", pending[0].number, done_bits, pending[0].expected));
        end
        if (pending[0].kind == META_OP_FLUSH) begin
          foreach (flush_image[word]) begin
            logic [255:0] sector;
            sector = l2_read(word[36:2]);
            if (sector[64 * word[1:0] +: 64] !== flush_image[word]) begin
              fail($sformatf("after the flush word %h holds %h, expected %h", word, sector[64 * word[1:0] +: 64], flush_image[word]));
            end
          end
        end
        void'(pending.pop_front());
      end
    end
  end

  // clear after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({op_ready, clear_done, done_valid, rd_valid, wr_valid})) begin
      fail("a control output is unknown after reset");
    end
    if (rst_n && clear_watch) begin
      if (op_ready) begin
        clear_watch = 1'b0;
        if (clear_cycles < 64) begin
          fail($sformatf("ready after %0d cycles of clearing", clear_cycles));
        end
        if (!clear_done) begin
          fail("ready before the clear is done");
        end
      end else begin
        clear_cycles++;
        if (clear_done) begin
          fail("clear done while not ready");
        end
        if (rd_valid || wr_valid || done_valid) begin
          fail("traffic during the clear");
        end
      end
    end
    if (rst_n && !clear_watch && !clear_done) begin
      fail("clear done fell outside reset");
    end
  end

  // cycle count, stepped on the falling edge so that every sampling process sees one value
  always @(negedge clk) begin
    cycle++;
  end

  // hang watch
  always @(posedge clk) begin
    if (op_ready || !rst_n) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > TIMEOUT_CYCLES) begin
      $fatal(1, "meta_cache_tb: no progress for %0d cycles", idle_cycles);
    end
  end

  // stimulus
  // The whole run is built as a list of steps and played by one loop, so that
  // each driver task is expanded once in a compiled simulation.
  typedef enum int {
    STEP_OPERATION,
    STEP_DRAIN,
    STEP_RESET,
    STEP_BASE,
    STEP_SETTINGS,
    STEP_PAUSE,
    STEP_CHECK
  } step_kind_t;

  typedef enum int {
    CHECK_FIRST_CLEAR,
    CHECK_DIRECTED,
    CHECK_FLUSH,
    CHECK_REFETCH
  } check_t;

  typedef struct {
    step_kind_t kind;
    logic [1:0] operation;
    logic [26:0] tile;
    logic [31:0] bits;
    int first;
    int second;
  } step_t;

  step_t steps [$];
  logic [19:0] tags [8];
  logic [5:0] sets [4];
  logic [19:0] tag_a;
  logic [19:0] tag_b;
  logic [19:0] tag_c;
  logic [19:0] tag_d;
  logic [19:0] tag_e;

  function automatic void add(input step_kind_t kind, input logic [1:0] operation, input logic [26:0] tile, input logic [31:0] bits, input int first, input int second);
    step_t step;
    step.kind = kind;
    step.operation = operation;
    step.tile = tile;
    step.bits = bits;
    step.first = first;
    step.second = second;
    steps.push_back(step);
  endfunction

  function automatic void add_operation(input logic [1:0] operation, input logic [26:0] tile, input logic [31:0] bits);
    add(STEP_OPERATION, operation, tile, bits, 0, 0);
  endfunction

  function automatic void add_single(input logic [1:0] operation, input logic [26:0] tile, input logic [31:0] bits);
    add(STEP_OPERATION, operation, tile, bits, 0, 0);
    add(STEP_DRAIN, '0, '0, '0, 0, 0);
  endfunction

  function automatic void add_random(input int count, input int flush_percent);
    logic [1:0] operation;
    logic [26:0] tile;
    int pick;
    for (int n = 0; n < count; n++) begin
      pick = $urandom_range(99, 0);
      if (pick < flush_percent) begin
        operation = META_OP_FLUSH;
      end else if (pick < 55) begin
        operation = META_OP_READ;
      end else begin
        operation = META_OP_WRITEBACK;
      end
      if ($urandom_range(99, 0) < 60) begin
        tile = make_tile(tags[$urandom_range(2, 0)], sets[$urandom_range(3, 0)], 1'($urandom));
      end else begin
        tile = make_tile(tags[$urandom_range(7, 0)], sets[$urandom_range(3, 0)], 1'($urandom));
      end
      add_operation(operation, tile, $urandom);
    end
  endfunction

  task automatic check(input check_t which);
    case (which)
      CHECK_FIRST_CLEAR: begin
        if (resets != 1 || clear_cycles < 64) begin
          fail("first clear not seen");
        end
      end
      CHECK_DIRECTED: begin
        if (misses_invalid < 2 || misses_replace < 3 || dirty_victims < 1 || writeback_hits < 1 || writeback_misses < 1) begin
          fail("directed cases did not reach every case");
        end
      end
      CHECK_FLUSH: begin
        if (flush_writes_max < 5) begin
          fail($sformatf("flush wrote %0d lines, expected 5", flush_writes_max));
        end
      end
      CHECK_REFETCH: begin
        if (refetches < 5) begin
          fail("flushed lines were not fetched again");
        end
      end
      default: begin
        fail("unknown check");
      end
    endcase
  endtask

  initial begin
    tag_a = 20'h1_2345;
    tag_b = 20'h5_4321;
    tag_c = 20'hA_BCDE;
    tag_d = 20'h0_0F0F;
    tag_e = 20'hF_F0F0;
    for (int i = 0; i < 8; i++) begin
      tags[i] = 20'($urandom);
    end
    tags[0] = tag_a;
    tags[1] = 20'h0_0000;
    sets[0] = 6'd0;
    sets[1] = 6'd9;
    sets[2] = 6'd63;
    sets[3] = 6'($urandom);

    // reset with bait in the tag rows
    add(STEP_RESET, '0, {7'd0, tag_a}, '0, 0, 0);
    add(STEP_DRAIN, '0, '0, '0, 0, 0);
    add(STEP_CHECK, '0, '0, '0, CHECK_FIRST_CLEAR, 0);

    // hit, miss to an invalid way, replacement by LRU
    add_single(META_OP_READ, make_tile(tag_a, 6'd5, 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_a, 6'd5, 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_a, 6'd5, 1'b1), '0);
    add_single(META_OP_READ, make_tile(tag_b, 6'd5, 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_a, 6'd5, 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_c, 6'd5, 1'b1), '0);
    add_single(META_OP_READ, make_tile(tag_b, 6'd5, 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_c, 6'd5, 1'b0), '0);

    // write-back hit and miss, then a dirty victim
    add_single(META_OP_WRITEBACK, make_tile(tag_b, 6'd5, 1'b0), 32'hB0B0_0001);
    add_single(META_OP_WRITEBACK, make_tile(tag_d, 6'd5, 1'b1), 32'hD0D0_0002);
    add_single(META_OP_READ, make_tile(tag_d, 6'd5, 1'b1), '0);
    add_single(META_OP_READ, make_tile(tag_e, 6'd5, 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_d, 6'd5, 1'b1), '0);
    add_single(META_OP_READ, make_tile(tag_b, 6'd5, 1'b0), '0);
    add(STEP_CHECK, '0, '0, '0, CHECK_DIRECTED, 0);

    // several dirty lines, both ways of one set, then a flush and fetches again
    for (int i = 0; i < 3; i++) begin
      add_single(META_OP_READ, make_tile(tags[i + 1], sets[i], 1'b0), '0);
      add_single(META_OP_WRITEBACK, make_tile(tags[i + 1], sets[i], 1'b1), $urandom);
    end
    add_single(META_OP_READ, make_tile(tags[5], sets[0], 1'b1), '0);
    add_single(META_OP_WRITEBACK, make_tile(tags[5], sets[0], 1'b0), $urandom);
    add_single(META_OP_WRITEBACK, make_tile(tag_d, 6'd5, 1'b0), $urandom);
    add_single(META_OP_FLUSH, '0, '0);
    add(STEP_CHECK, '0, '0, '0, CHECK_FLUSH, 0);
    for (int i = 0; i < 3; i++) begin
      add_single(META_OP_READ, make_tile(tags[i + 1], sets[i], 1'b1), '0);
    end
    add_single(META_OP_READ, make_tile(tags[5], sets[0], 1'b0), '0);
    add_single(META_OP_READ, make_tile(tag_d, 6'd5, 1'b1), '0);
    add(STEP_CHECK, '0, '0, '0, CHECK_REFETCH, 0);

    // base changed between flushes
    for (int round = 0; round < 3; round++) begin
      add_single(META_OP_FLUSH, '0, '0);
      add(STEP_BASE, '0, '0, $urandom, 0, 0);
      add_random(40, 0);
      add(STEP_DRAIN, '0, '0, '0, 0, 0);
    end
    add_single(META_OP_FLUSH, '0, '0);

    // random traffic with back-to-back operations and varied l2 latency
    for (int round = 0; round < 6; round++) begin
      add(STEP_SETTINGS, '0, '0, '0, $urandom_range(100, 20), $urandom_range(20, 1));
      add_random(150, 3);
      add(STEP_DRAIN, '0, '0, '0, 0, 0);
    end

    // reset in mid-traffic, with an operation in flight
    for (int round = 0; round < 3; round++) begin
      add_random(20, 2);
      add(STEP_PAUSE, '0, '0, '0, $urandom_range(6, 0), 0);
      add(STEP_RESET, '0, {7'd0, tags[$urandom_range(7, 0)]}, '0, 0, 0);
      add_random(60, 3);
      add(STEP_DRAIN, '0, '0, '0, 0, 0);
    end
    add_single(META_OP_FLUSH, '0, '0);

    foreach (steps[i]) begin
      case (steps[i].kind)
        STEP_OPERATION: begin
          offer(steps[i].operation, steps[i].tile, steps[i].bits);
        end
        STEP_DRAIN: begin
          drain();
        end
        STEP_RESET: begin
          apply_reset(40, steps[i].tile[19:0]);
        end
        STEP_BASE: begin
          @(negedge clk);
          meta_base = steps[i].bits;
          base_changes++;
        end
        STEP_SETTINGS: begin
          ready_percent = steps[i].first;
          fill_latency_max = steps[i].second;
        end
        STEP_PAUSE: begin
          repeat (steps[i].first) @(posedge clk);
        end
        STEP_CHECK: begin
          check(check_t'(steps[i].first));
        end
        default: begin
          fail("unknown step");
        end
      endcase
    end
    repeat (4) @(posedge clk);

    $display("meta_cache_tb: %0d operations, %0d read hits, %0d misses to an invalid way, %0d replacements, %0d dirty victims",
      offered, read_hits, misses_invalid, misses_replace, dirty_victims);
    $display("meta_cache_tb: %0d write-back hits, %0d write-back misses, %0d lines in the largest flush, %0d fetched again",
      writeback_hits, writeback_misses, flush_writes_max, refetches);
    $display("meta_cache_tb: read hits complete in %0d to %0d cycles", hit_latency_min, hit_latency_max);
    $display("meta_cache_tb: %0d base changes, %0d resets, %0d bait rows, %0d operations taken in the completing cycle",
      base_changes, resets, false_hit_bait, back_to_back);
    if (back_to_back == 0 || resets < 4 || false_hit_bait == 0) begin
      fail("random phase did not reach every case");
    end
    if (expected_writes.size() != 0 || expected_fetches.size() != 0) begin
      fail("transfers still expected at the end");
    end
    if (errors != 0) begin
      $fatal(1, "meta_cache_tb: %0d errors", errors);
    end
    $display("meta_cache_tb: 1 passed, 0 failed");
    $finish;
  end

endmodule
