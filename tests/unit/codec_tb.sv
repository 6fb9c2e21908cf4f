module codec_tb;
  import lsu_pkg::*;

  localparam int GROUP_BITS = PIXELS_PER_CYCLE * 32;
  localparam int GROUPS = 1024 / GROUP_BITS;
  localparam int TAG_BITS = 39;
  localparam int TIMEOUT_CYCLES = 5000;

  typedef struct packed {
    logic [3:0] code;
    logic [1023:0] image;
  } encoded_t;

  typedef struct packed {
    logic [1023:0] block;
    logic [TAG_BITS-1:0] tag;
  } capture_t;

  typedef struct packed {
    encoded_t encoded;
    logic [1023:0] block;
    logic [TAG_BITS-1:0] tag;
  } expect_t;

  typedef struct packed {
    logic [3:0] code;
    logic [1023:0] image;
    logic [31:0] clear;
    logic [1023:0] block;
  } refill_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic capture_ready;
  logic capture_valid = 1'b0;
  logic capture_first = 1'b0;
  logic [GROUP_BITS-1:0] capture_words = '0;
  logic [TAG_BITS-1:0] capture_tag = '0;
  logic beat_valid;
  logic beat_ready = 1'b0;
  logic [255:0] beat_data;
  logic [1:0] beat_sector;
  logic beat_last;
  logic [3:0] beat_code;
  logic [TAG_BITS-1:0] beat_tag;

  logic start_ready;
  logic start_valid = 1'b0;
  logic [3:0] start_code = '0;
  logic [31:0] clear_color = '0;
  logic sector_valid = 1'b0;
  logic [1:0] sector_index = '0;
  logic [255:0] sector_data = '0;
  logic pair_valid;
  logic pair_ready = 1'b0;
  logic [1:0] pair_index;
  logic [255:0] pair_words;
  logic pair_last;

  always #5 clk = !clk;

  block_packer #(
    .TAG_BITS(TAG_BITS)
  ) u_packer (
    .clk(clk),
    .rst_n(rst_n),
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
    .beat_last(beat_last),
    .beat_code(beat_code),
    .beat_tag(beat_tag)
  );

  block_unpacker u_unpacker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_ready(start_ready),
    .start_valid(start_valid),
    .start_code(start_code),
    .clear_color(clear_color),
    .sector_valid(sector_valid),
    .sector_index(sector_index),
    .sector_data(sector_data),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair_index(pair_index),
    .pair_words(pair_words),
    .pair_last(pair_last)
  );

  // random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // reference encoder
  function automatic int channel_width(input logic [1023:0] block, input int c);
    int low;
    int high;
    logic [7:0] difference;
    low = 0;
    high = 0;
    for (int j = 0; j < 32; j++) begin
      difference = block[32*j+8*c +: 8] - block[8*c +: 8];
      if (int'($signed(difference)) < low) begin
        low = int'($signed(difference));
      end
      if (int'($signed(difference)) > high) begin
        high = int'($signed(difference));
      end
    end
    if (low == 0 && high == 0) begin
      return 0;
    end
    for (int w = 1; w < 8; w++) begin
      if (low >= -(1 << (w - 1)) && high <= (1 << (w - 1)) - 1) begin
        return w;
      end
    end
    return 8;
  endfunction

  function automatic int sectors_of(input logic [3:0] code);
    if (code == 4'd0) begin
      return 0;
    end
    if (code <= 4'd4) begin
      return int'(code);
    end
    return 4;
  endfunction

  function automatic encoded_t encode(input logic [1023:0] block);
    encoded_t result;
    int widths [4];
    int sum;
    int position;
    logic [7:0] difference;
    result.image = '0;
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      widths[c] = channel_width(block, c);
      sum = sum + widths[c];
    end
    if (sum >= 31) begin
      result.code = 4'd8;
      result.image = block;
      return result;
    end
    result.code = 4'((64 + 32 * sum + 255) / 256);
    result.image[31:0] = block[31:0];
    for (int c = 0; c < 4; c++) begin
      result.image[32+4*c +: 4] = 4'(widths[c]);
    end
    position = 64;
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < 32; j++) begin
        difference = block[32*j+8*c +: 8] - block[8*c +: 8];
        for (int b = 0; b < widths[c]; b++) begin
          result.image[position] = difference[b];
          position++;
        end
      end
    end
    return result;
  endfunction

  // reference decoder
  function automatic logic [1023:0] decode(input logic [3:0] code, input logic [1023:0] image, input logic [31:0] clear);
    logic [1023:0] result;
    int width;
    int position;
    logic [7:0] field;
    if (code == 4'd0) begin
      for (int j = 0; j < 32; j++) begin
        result[32*j +: 32] = clear;
      end
      return result;
    end
    if (code > 4'd4) begin
      return image;
    end
    position = 64;
    for (int c = 0; c < 4; c++) begin
      width = int'(image[32+4*c +: 4]);
      for (int j = 0; j < 32; j++) begin
        field = '0;
        for (int b = 0; b < 8; b++) begin
          if (b < width) begin
            field[b] = image[position + b];
          end else if (width > 0) begin
            field[b] = image[position + width - 1];
          end
        end
        result[32*j+8*c +: 8] = image[8*c +: 8] + field;
        position = position + width;
      end
    end
    return result;
  endfunction

  // block generators
  function automatic logic [1023:0] block_of_widths(input int widths [4]);
    logic [1023:0] block;
    logic [7:0] base;
    int low;
    int high;
    int extreme;
    int difference;
    for (int c = 0; c < 4; c++) begin
      base = 8'(random32());
      low = (widths[c] == 0) ? 0 : -(1 << (widths[c] - 1));
      high = (widths[c] == 0) ? 0 : (1 << (widths[c] - 1)) - 1;
      extreme = 1 + random_below(31);
      block[8*c +: 8] = base;
      for (int j = 1; j < 32; j++) begin
        difference = low + random_below(high - low + 1);
        if (j == extreme && widths[c] > 0) begin
          difference = (widths[c] > 1 && chance(50)) ? high : low;
        end
        block[32*j+8*c +: 8] = base + 8'(difference);
      end
    end
    return block;
  endfunction

  function automatic logic [1023:0] block_of_sum(input int sum);
    int widths [4];
    int c;
    widths = '{0, 0, 0, 0};
    for (int s = 0; s < sum; s++) begin
      c = random_below(4);
      while (widths[c] == 8) begin
        c = (c + 1) % 4;
      end
      widths[c]++;
    end
    return block_of_widths(widths);
  endfunction

  function automatic logic [1023:0] random_block();
    logic [1023:0] block;
    for (int k = 0; k < 32; k++) begin
      block[32*k +: 32] = random32();
    end
    return block;
  endfunction

  function automatic logic [1023:0] mixed_block();
    int widths [4];
    case (random_below(4))
      0: return random_block();
      1: return block_of_sum(random_below(33));
      default: begin
        for (int c = 0; c < 4; c++) begin
          widths[c] = random_below(9);
        end
        return block_of_widths(widths);
      end
    endcase
  endfunction

  // traffic state
  capture_t capture_queue [$];
  expect_t expect_queue [$];
  refill_t refill_queue [$];
  refill_t pair_queue [$];
  int sector_order [$];
  capture_t capturing;
  refill_t refilling;
  bit capture_busy = 1'b0;
  int capture_group = 0;
  int beat_count = 0;
  logic [1023:0] beat_image;
  int pair_count = 0;
  bit start_cycle = 1'b0;
  bit round_trip = 1'b1;

  int group_gap_percent = 0;
  int block_gap_percent = 0;
  int beat_ready_percent = 100;
  int pair_ready_percent = 100;
  int sector_gap_percent = 0;

  int cycle = 0;
  int reset_cycles = 0;
  int errors = 0;
  int blocks_packed = 0;
  int blocks_unpacked = 0;
  int code_count [16];
  int first_cycles [$];
  int latency_first_cycle = -1;
  int latency = -1;
  int unpack_latency_compressed = -1;
  int unpack_latency_raw = -1;
  int last_sector_cycle = 0;
  bit last_sector_raw = 1'b0;
  bit last_sector_seen = 1'b0;

  logic held_beat = 1'b0;
  logic [255:0] held_beat_data;
  logic [1:0] held_beat_sector;
  logic [3:0] held_beat_code;
  logic held_pair = 1'b0;
  logic [255:0] held_pair_words;
  logic [1:0] held_pair_index;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("codec_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic add_block(input logic [1023:0] block);
    capture_t item;
    logic [31:0] high;
    high = random32();
    item.block = block;
    item.tag = {high[6:0], random32()};
    capture_queue.push_back(item);
  endtask

  task automatic add_refill(input logic [3:0] code, input logic [1023:0] image, input logic [31:0] clear, input logic [1023:0] block);
    refill_t item;
    item.code = code;
    item.image = image;
    item.clear = clear;
    item.block = block;
    refill_queue.push_back(item);
  endtask

  // one cycle of traffic: ready first, then valid, then the checks before the next edge
  // Inputs change just after the rising edge, because the clock-gate model takes its
  // enable at the falling edge.
  always begin
    @(posedge clk);
    #1;
    beat_ready = rst_n && chance(beat_ready_percent);
    pair_ready = rst_n && chance(pair_ready_percent);
    #1;
    drive_packer();
    drive_unpacker();
    #2;
    if (rst_n) begin
      check_packer();
      check_unpacker();
      check_known();
      reset_cycles = 0;
    end else begin
      check_quiet();
      reset_cycles++;
    end
    cycle++;
  end

  task automatic check_known();
    if ($isunknown({capture_ready, beat_valid, start_ready, pair_valid})) begin
      fail("a control output is unknown");
    end
    if (beat_valid && $isunknown({beat_sector, beat_last, beat_code, beat_tag, beat_data})) begin
      fail("a beat is unknown");
    end
    if (pair_valid && $isunknown({pair_index, pair_last, pair_words})) begin
      fail("a pair is unknown");
    end
  endtask

  // after the first edge in reset no port offers or takes anything
  task automatic check_quiet();
    if (reset_cycles > 0 && {capture_ready, beat_valid, start_ready, pair_valid} !== 4'b0000) begin
      fail("a handshake is open in reset");
    end
  endtask

  task automatic clear_traffic();
    capture_queue.delete();
    expect_queue.delete();
    refill_queue.delete();
    pair_queue.delete();
    sector_order.delete();
    capture_busy = 1'b0;
    beat_count = 0;
    pair_count = 0;
    start_cycle = 1'b0;
    held_beat = 1'b0;
    held_pair = 1'b0;
    last_sector_seen = 1'b0;
  endtask

  task automatic drive_packer();
    encoded_t encoded;
    expect_t item;
    capture_valid = 1'b0;
    capture_first = 1'b0;
    if (capture_busy) begin
      if (!chance(group_gap_percent)) begin
        capture_valid = 1'b1;
        capture_words = capturing.block[GROUP_BITS*capture_group +: GROUP_BITS];
        capture_group++;
        capture_busy = capture_group < GROUPS;
      end
    end else if (rst_n && capture_queue.size() > 0 && capture_ready && !chance(block_gap_percent)) begin
      capturing = capture_queue.pop_front();
      encoded = encode(capturing.block);
      item.encoded = encoded;
      item.block = capturing.block;
      item.tag = capturing.tag;
      expect_queue.push_back(item);
      capture_valid = 1'b1;
      capture_first = 1'b1;
      capture_tag = capturing.tag;
      capture_words = capturing.block[GROUP_BITS-1:0];
      capture_group = 1;
      capture_busy = 1'b1;
      first_cycles.push_back(cycle);
      if (latency_first_cycle < 0 && !beat_valid) begin
        latency_first_cycle = cycle;
      end
    end
  endtask

  task automatic check_packer();
    expect_t item;
    refill_t refill;
    logic [1023:0] filler;
    if (held_beat && (beat_data !== held_beat_data || beat_sector !== held_beat_sector || beat_code !== held_beat_code || !beat_valid)) begin
      fail("beat changed while it waited");
    end
    held_beat = beat_valid && !beat_ready;
    held_beat_data = beat_data;
    held_beat_sector = beat_sector;
    held_beat_code = beat_code;
    if (!(beat_valid && beat_ready)) begin
      return;
    end
    if (expect_queue.size() == 0) begin
      fail("beat without a block");
      return;
    end
    item = expect_queue[0];
    if (beat_count == 0 && latency < 0 && latency_first_cycle >= 0) begin
      latency = cycle - latency_first_cycle;
    end
    if (beat_sector !== 2'(beat_count)) begin
      fail($sformatf("beat sector %0d, expected %0d", beat_sector, beat_count));
    end
    if (beat_code !== item.encoded.code) begin
      fail($sformatf("code %0d, expected %0d", beat_code, item.encoded.code));
    end
    if (beat_tag !== item.tag) begin
      fail("beat tag differs");
    end
    if (beat_data !== item.encoded.image[256*beat_count +: 256]) begin
      fail($sformatf("sector %0d of a code %0d block differs", beat_count, item.encoded.code));
    end
    if (beat_last !== (beat_count == sectors_of(item.encoded.code) - 1)) begin
      fail("beat_last misplaced");
    end
    beat_image[256*beat_count +: 256] = beat_data;
    beat_count++;
    if (beat_last) begin
      void'(expect_queue.pop_front());
      blocks_packed++;
      code_count[beat_code]++;
      beat_count = 0;
      if (round_trip) begin
        filler = random_block();
        for (int s = sectors_of(beat_code); s < 4; s++) begin
          beat_image[256*s +: 256] = filler[256*s +: 256];
        end
        refill.code = beat_code;
        refill.image = beat_image;
        refill.clear = random32();
        refill.block = item.block;
        refill_queue.push_back(refill);
      end
    end
  endtask

  task automatic drive_unpacker();
    int count;
    int swap;
    int index;
    start_valid = 1'b0;
    sector_valid = 1'b0;
    if (start_cycle) begin
      start_cycle = 1'b0;
    end else if (sector_order.size() > 0) begin
      if (!chance(sector_gap_percent)) begin
        index = sector_order.pop_front();
        sector_valid = 1'b1;
        sector_index = 2'(index);
        sector_data = refilling.image[256*index +: 256];
        if (sector_order.size() == 0) begin
          last_sector_cycle = cycle;
          last_sector_raw = sectors_of(refilling.code) == 4 && refilling.code > 4'd4;
          last_sector_seen = 1'b1;
        end
      end
    end else if (rst_n && refill_queue.size() > 0 && start_ready && !chance(block_gap_percent)) begin
      refilling = refill_queue.pop_front();
      start_valid = 1'b1;
      start_code = refilling.code;
      clear_color = refilling.clear;
      start_cycle = 1'b1;
      pair_queue.push_back(refilling);
      count = sectors_of(refilling.code);
      for (int s = 0; s < count; s++) begin
        sector_order.push_back(s);
      end
      for (int s = count - 1; s > 0; s--) begin
        swap = random_below(s + 1);
        index = sector_order[s];
        sector_order[s] = sector_order[swap];
        sector_order[swap] = index;
      end
    end
  endtask

  task automatic check_unpacker();
    refill_t item;
    logic [1023:0] expected;
    if (held_pair && (pair_words !== held_pair_words || pair_index !== held_pair_index || !pair_valid)) begin
      fail("pair changed while it waited");
    end
    held_pair = pair_valid && !pair_ready;
    held_pair_words = pair_words;
    held_pair_index = pair_index;
    if (!(pair_valid && pair_ready)) begin
      return;
    end
    if (pair_queue.size() == 0) begin
      fail("pair without a refill");
      return;
    end
    item = pair_queue[0];
    if (pair_count == 0 && last_sector_seen) begin
      if (last_sector_raw && unpack_latency_raw < 0) begin
        unpack_latency_raw = cycle - last_sector_cycle;
      end
      if (!last_sector_raw && unpack_latency_compressed < 0) begin
        unpack_latency_compressed = cycle - last_sector_cycle;
      end
      last_sector_seen = 1'b0;
    end
    expected = decode(item.code, item.image, item.clear);
    if (expected != item.block) begin
      fail("reference decode differs from the block");
    end
    if (pair_index !== 2'(pair_count)) begin
      fail($sformatf("pair index %0d, expected %0d", pair_index, pair_count));
    end
    if (pair_last !== (pair_count == 3)) begin
      fail("pair_last misplaced");
    end
    if (pair_words !== item.block[256*pair_count +: 256]) begin
      fail($sformatf("pair %0d of a code %0d refill differs", pair_count, item.code));
    end
    pair_count++;
    if (pair_count == 4) begin
      void'(pair_queue.pop_front());
      blocks_unpacked++;
      pair_count = 0;
    end
  endtask

  task automatic drain(input string phase);
    int start;
    start = cycle;
    while (capture_queue.size() > 0 || capture_busy || expect_queue.size() > 0
           || refill_queue.size() > 0 || sector_order.size() > 0 || pair_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT_CYCLES * 20) begin
        $fatal(1, "codec_tb: phase %s made no progress", phase);
      end
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic set_traffic(input int group_gap, input int block_gap, input int beat_ready_chance, input int pair_ready_chance, input int sector_gap);
    group_gap_percent = group_gap;
    block_gap_percent = block_gap;
    beat_ready_percent = beat_ready_chance;
    pair_ready_percent = pair_ready_chance;
    sector_gap_percent = sector_gap;
  endtask

  // blocks sent back to back with beat_ready held 1 must start every GROUPS cycles
  task automatic full_rate(input string name, input int count, input int kind);
    int interval;
    int worst;
    int total;
    set_traffic(0, 0, 100, 100, 0);
    first_cycles.delete();
    for (int n = 0; n < count; n++) begin
      case (kind)
        0: add_block(random_block());
        1: add_block(block_of_sum(23 + random_below(8)));
        2: add_block(block_of_sum(random_below(7)));
        default: add_block(mixed_block());
      endcase
    end
    drain(name);
    worst = 0;
    total = 0;
    for (int n = 1; n < first_cycles.size(); n++) begin
      interval = first_cycles[n] - first_cycles[n-1];
      total = total + interval;
      if (interval > worst) begin
        worst = interval;
      end
      if (interval != GROUPS) begin
        fail($sformatf("%s: block %0d started %0d cycles after the one before", name, n, interval));
      end
    end
    $display("codec_tb: %s: %0d blocks, %0d.%02d cycles a block, worst %0d",
             name, first_cycles.size(), total / (first_cycles.size() - 1), (100 * total / (first_cycles.size() - 1)) % 100, worst);
  endtask

  initial begin
    int seed;
    int widths [4];
    logic [1023:0] block;
    encoded_t encoded;
    logic [31:0] pixel;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 64'(seed) ^ (64'(seed) << 32);
    end
    for (int n = 0; n < 16; n++) begin
      code_count[n] = 0;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // latency of one block through an empty packer
    set_traffic(0, 0, 100, 100, 0);
    add_block(random_block());
    drain("latency");

    // all pixels equal
    set_traffic(0, 20, 100, 100, 0);
    for (int n = 0; n < 20; n++) begin
      pixel = random32();
      for (int j = 0; j < 32; j++) begin
        block[32*j +: 32] = pixel;
      end
      add_block(block);
    end
    drain("equal");

    // every width in every channel
    set_traffic(10, 10, 80, 80, 10);
    for (int a = 0; a <= 8; a++) begin
      for (int b = 0; b <= 8; b++) begin
        widths = '{a, b, (a + b) % 9, (2 * a + b) % 9};
        block = block_of_widths(widths);
        for (int c = 0; c < 4; c++) begin
          if (channel_width(block, c) != widths[c]) begin
            fail("generated block has the wrong width");
          end
        end
        add_block(block);
      end
    end
    drain("widths");

    // every width sum, with the sector boundaries and the raw fallback
    set_traffic(0, 10, 90, 90, 20);
    for (int sum = 0; sum <= 32; sum++) begin
      for (int n = 0; n < 4; n++) begin
        block = block_of_sum(sum);
        encoded = encode(block);
        if (encoded.code != ((sum >= 31) ? 4'd8 : 4'((sum + 9) / 8))) begin
          fail($sformatf("reference code %0d for sum %0d", encoded.code, sum));
        end
        add_block(block);
      end
    end
    drain("sums");

    // differences that wrap around
    set_traffic(0, 0, 100, 100, 0);
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 32; j++) begin
        block[32*j +: 32] = (j == 0) ? 32'h0000_0000 : 32'hffff_ffff;
      end
      if (n == 1) begin
        block = ~block;
      end
      if (n == 2) begin
        for (int j = 0; j < 32; j++) begin
          block[32*j +: 32] = (j == 0) ? 32'h0000_0000 : 32'h8080_8080;
        end
      end
      if (n == 3) begin
        for (int j = 0; j < 32; j++) begin
          block[32*j +: 32] = (j == 0) ? 32'h8080_8080 : 32'h7f7f_7f7f;
        end
      end
      if (n == 0 && encode(block).code != 4'd1) begin
        fail("pixel 0 = 0 and the rest 255 should need one sector");
      end
      add_block(block);
    end
    drain("wrap");

    // random blocks
    set_traffic(20, 20, 70, 70, 30);
    for (int n = 0; n < 100; n++) begin
      add_block(random_block());
      add_block(mixed_block());
    end
    drain("random");

    // fast clear and the reserved codes, straight into the unpacker
    set_traffic(0, 10, 70, 70, 30);
    for (int n = 0; n < 40; n++) begin
      pixel = random32();
      for (int j = 0; j < 32; j++) begin
        block[32*j +: 32] = pixel;
      end
      add_refill(4'd0, random_block(), pixel, block);
      block = random_block();
      add_refill(4'(5 + random_below(11)), block, random32(), block);
    end
    drain("clear");

    // full rate
    full_rate("full rate, raw", 64, 0);
    full_rate("full rate, 4 sectors", 64, 1);
    full_rate("full rate, 1 sector", 64, 2);
    full_rate("full rate, mixed", 128, 3);

    // backpressure on every side
    set_traffic(30, 30, 40, 40, 40);
    for (int n = 0; n < 100; n++) begin
      add_block(mixed_block());
    end
    drain("backpressure");

    // reset in mid-traffic, then traffic from the first ready cycle
    set_traffic(10, 0, 60, 60, 10);
    for (int n = 0; n < 60; n++) begin
      add_block(mixed_block());
    end
    repeat (97) @(negedge clk);
    rst_n = 1'b0;
    clear_traffic();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    set_traffic(0, 0, 100, 100, 0);
    for (int n = 0; n < 20; n++) begin
      add_block(mixed_block());
    end
    drain("reset");

    // round trip
    set_traffic(10, 10, 85, 85, 15);
    for (int n = 0; n < 400; n++) begin
      add_block(mixed_block());
    end
    drain("round trip");

    $display("codec_tb: PIXELS_PER_CYCLE %0d, %0d blocks packed, %0d refills unpacked", PIXELS_PER_CYCLE, blocks_packed, blocks_unpacked);
    $display("codec_tb: codes packed: 1:%0d 2:%0d 3:%0d 4:%0d raw:%0d", code_count[1], code_count[2], code_count[3], code_count[4], code_count[8]);
    $display("codec_tb: packer latency %0d cycles from the first group to the first beat", latency);
    $display("codec_tb: unpacker latency %0d cycles compressed, %0d raw, from the last sector to the first pair",
             unpack_latency_compressed, unpack_latency_raw);
    if (latency != GROUPS + 5) begin
      fail($sformatf("packer latency %0d, expected %0d", latency, GROUPS + 5));
    end
    if (code_count[1] == 0 || code_count[2] == 0 || code_count[3] == 0 || code_count[4] == 0 || code_count[8] == 0) begin
      fail("a code was never packed");
    end
    if (errors > 0) begin
      $fatal(1, "codec_tb: %0d errors", errors);
    end
    $display("codec_tb: 1 passed, 0 failed");
    $finish;
  end

  // watchdog
  initial begin
    #(10 * TIMEOUT_CYCLES * 100);
    $fatal(1, "codec_tb: time limit reached");
  end

endmodule
