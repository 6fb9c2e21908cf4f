module veldt_lsu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lsu_ref_pkg::*;
  import lsu_bench_pkg::*;

  // clocks and resets

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  real period_ns = 0.909;
  real register_period_ns = 10.0;
  realtime clock_high;
  realtime clock_low;
  realtime register_high;
  realtime register_low;
  realtime register_phase;
  bit clocks_ready = 1'b0;

  initial begin
    int period_ps;
    int register_ps;
    int seed_value;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    period_ps = int'(period_ns * 1000.0);
    clock_high = (period_ps / 2) * 1ps;
    clock_low = (period_ps - period_ps / 2) * 1ps;

    // The register clock runs up to 0.4% slow and with a phase from the
    // seed, so that its edges walk over every phase of clk.
    register_ps = 10000 + (seed_value * 7) % 41;
    register_period_ns = register_ps / 1000.0;
    register_high = (register_ps / 2) * 1ps;
    register_low = (register_ps - register_ps / 2) * 1ps;
    register_phase = ((seed_value * 2371) % 9000 + 500) * 1ps;
    clocks_ready = 1'b1;
  end

  initial begin
    wait (clocks_ready);
    forever begin
      #(clock_low) clk = 1'b1;
      #(clock_high) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_ready);
    #(register_phase);
    forever begin
      #(register_low) reg_clk = 1'b1;
      #(register_high) reg_clk = 1'b0;
    end
  end

  always @(negedge clk) begin
    cycle++;
  end

  // ports of the design

  logic         req_valid [4];
  logic         req_ready [4];
  logic [1:0]   req_op [4];
  logic [35:0]  req_addr [4];
  logic [15:0]  req_mask [4];
  logic [127:0] req_data [4];
  logic [5:0]   req_tag [4];
  logic         rsp_valid [4];
  logic         rsp_ready [4];
  logic [5:0]   rsp_tag [4];
  logic [127:0] rsp_data [4];

  logic         l2_rd_req_valid;
  logic [34:0]  l2_rd_req_addr;
  logic [5:0]   l2_rd_req_id;
  logic         l2_rd_req_credit;
  logic         l2_rd_rsp_valid;
  logic [5:0]   l2_rd_rsp_id;
  logic [255:0] l2_rd_rsp_data;
  logic         l2_wr_valid;
  logic [34:0]  l2_wr_addr;
  logic [31:0]  l2_wr_mask;
  logic [5:0]   l2_wr_id;
  logic [255:0] l2_wr_data;
  logic         l2_wr_credit;
  logic         l2_wr_done_valid;
  logic [5:0]   l2_wr_done_id;

  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  veldt_lsu dut (
    .core0_req_valid  (req_valid[0]),
    .core0_req_ready  (req_ready[0]),
    .core0_req_op     (req_op[0]),
    .core0_req_addr   (req_addr[0]),
    .core0_req_mask   (req_mask[0]),
    .core0_req_data   (req_data[0]),
    .core0_req_tag    (req_tag[0]),
    .core0_rsp_valid  (rsp_valid[0]),
    .core0_rsp_ready  (rsp_ready[0]),
    .core0_rsp_tag    (rsp_tag[0]),
    .core0_rsp_data   (rsp_data[0]),
    .core1_req_valid  (req_valid[1]),
    .core1_req_ready  (req_ready[1]),
    .core1_req_op     (req_op[1]),
    .core1_req_addr   (req_addr[1]),
    .core1_req_mask   (req_mask[1]),
    .core1_req_data   (req_data[1]),
    .core1_req_tag    (req_tag[1]),
    .core1_rsp_valid  (rsp_valid[1]),
    .core1_rsp_ready  (rsp_ready[1]),
    .core1_rsp_tag    (rsp_tag[1]),
    .core1_rsp_data   (rsp_data[1]),
    .core2_req_valid  (req_valid[2]),
    .core2_req_ready  (req_ready[2]),
    .core2_req_op     (req_op[2]),
    .core2_req_addr   (req_addr[2]),
    .core2_req_mask   (req_mask[2]),
    .core2_req_data   (req_data[2]),
    .core2_req_tag    (req_tag[2]),
    .core2_rsp_valid  (rsp_valid[2]),
    .core2_rsp_ready  (rsp_ready[2]),
    .core2_rsp_tag    (rsp_tag[2]),
    .core2_rsp_data   (rsp_data[2]),
    .core3_req_valid  (req_valid[3]),
    .core3_req_ready  (req_ready[3]),
    .core3_req_op     (req_op[3]),
    .core3_req_addr   (req_addr[3]),
    .core3_req_mask   (req_mask[3]),
    .core3_req_data   (req_data[3]),
    .core3_req_tag    (req_tag[3]),
    .core3_rsp_valid  (rsp_valid[3]),
    .core3_rsp_ready  (rsp_ready[3]),
    .core3_rsp_tag    (rsp_tag[3]),
    .core3_rsp_data   (rsp_data[3]),
    .l2_rd_req_valid  (l2_rd_req_valid),
    .l2_rd_req_addr   (l2_rd_req_addr),
    .l2_rd_req_id     (l2_rd_req_id),
    .l2_rd_req_credit (l2_rd_req_credit),
    .l2_rd_rsp_valid  (l2_rd_rsp_valid),
    .l2_rd_rsp_id     (l2_rd_rsp_id),
    .l2_rd_rsp_data   (l2_rd_rsp_data),
    .l2_wr_valid      (l2_wr_valid),
    .l2_wr_addr       (l2_wr_addr),
    .l2_wr_mask       (l2_wr_mask),
    .l2_wr_id         (l2_wr_id),
    .l2_wr_data       (l2_wr_data),
    .l2_wr_credit     (l2_wr_credit),
    .l2_wr_done_valid (l2_wr_done_valid),
    .l2_wr_done_id    (l2_wr_done_id),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // bench models

  l2_model u_l2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req_valid  (l2_rd_req_valid),
    .rd_req_addr   (l2_rd_req_addr),
    .rd_req_id     (l2_rd_req_id),
    .rd_req_credit (l2_rd_req_credit),
    .rd_rsp_valid  (l2_rd_rsp_valid),
    .rd_rsp_id     (l2_rd_rsp_id),
    .rd_rsp_data   (l2_rd_rsp_data),
    .wr_valid      (l2_wr_valid),
    .wr_addr       (l2_wr_addr),
    .wr_mask       (l2_wr_mask),
    .wr_id         (l2_wr_id),
    .wr_data       (l2_wr_data),
    .wr_credit     (l2_wr_credit),
    .wr_done_valid (l2_wr_done_valid),
    .wr_done_id    (l2_wr_done_id)
  );

  core_port u_core0 (
    .core      (0),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid[0]),
    .req_ready (req_ready[0]),
    .req_op    (req_op[0]),
    .req_addr  (req_addr[0]),
    .req_mask  (req_mask[0]),
    .req_data  (req_data[0]),
    .req_tag   (req_tag[0]),
    .rsp_valid (rsp_valid[0]),
    .rsp_ready (rsp_ready[0]),
    .rsp_tag   (rsp_tag[0]),
    .rsp_data  (rsp_data[0])
  );

  core_port u_core1 (
    .core      (1),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid[1]),
    .req_ready (req_ready[1]),
    .req_op    (req_op[1]),
    .req_addr  (req_addr[1]),
    .req_mask  (req_mask[1]),
    .req_data  (req_data[1]),
    .req_tag   (req_tag[1]),
    .rsp_valid (rsp_valid[1]),
    .rsp_ready (rsp_ready[1]),
    .rsp_tag   (rsp_tag[1]),
    .rsp_data  (rsp_data[1])
  );

  core_port u_core2 (
    .core      (2),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid[2]),
    .req_ready (req_ready[2]),
    .req_op    (req_op[2]),
    .req_addr  (req_addr[2]),
    .req_mask  (req_mask[2]),
    .req_data  (req_data[2]),
    .req_tag   (req_tag[2]),
    .rsp_valid (rsp_valid[2]),
    .rsp_ready (rsp_ready[2]),
    .rsp_tag   (rsp_tag[2]),
    .rsp_data  (rsp_data[2])
  );

  core_port u_core3 (
    .core      (3),
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid[3]),
    .req_ready (req_ready[3]),
    .req_op    (req_op[3]),
    .req_addr  (req_addr[3]),
    .req_mask  (req_mask[3]),
    .req_data  (req_data[3]),
    .req_tag   (req_tag[3]),
    .rsp_valid (rsp_valid[3]),
    .rsp_ready (rsp_ready[3]),
    .rsp_tag   (rsp_tag[3]),
    .rsp_data  (rsp_data[3])
  );

  register_master u_register (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // run settings

  string test_name = "workload";
  int seed = 1;
`ifdef REVISION_B
  bit revision_b = 1'b1;
`else
  bit revision_b = 1'b0;
`endif
  int watchdog_cycles = 0;
  random_source source;
  traffic_source traffic;
  bit [31:0] meta_base = '0;
  bit [31:0] clear_color = '0;
  bit minimum_base = 1'b0;
  bit minimum_base_changing = 1'b0;

  // sector-0 writes of the encode phase
  bit encode_window = 1'b0;
  int encode_slice = 0;
  longint encode_times [$];

  always @(posedge clk) begin
    if (encode_window && rst_n === 1'b1 && l2_wr_valid === 1'b1 && l2_wr_id[5:3] == 3'(encode_slice) &&
        l2_wr_addr[1:0] == 2'd0 && l2_wr_mask == 32'hFFFF_FFFF) begin
      encode_times.push_back(cycle);
    end
  end

  // addresses

  function automatic bit [29:0] tile_at(int slice, int tag);
    return tile_from_tag(27'(tag), 3'(slice));
  endfunction

  function automatic bit [35:0] word_at(bit [29:0] tile, int block, int word);
    return word_in_tile(tile, block, word);
  endfunction

  function automatic void port_settings(int gap, int ready);
    for (int core = 0; core < 4; core++) begin
      gap_percent[core] = gap;
      ready_percent[core] = ready;
    end
  endfunction

  function automatic int holding_ports();
    return int'(u_core0.holding) + int'(u_core1.holding) + int'(u_core2.holding) + int'(u_core3.holding);
  endfunction

  function automatic int queued_requests();
    return requests[0].size() + requests[1].size() + requests[2].size() + requests[3].size();
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // until every queued request is accepted and every load has its response
  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (queued_requests() > 0 || holding_ports() > 0 || board.outstanding_loads() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d requests queued, %0d presented and %0d loads outstanding after %0d cycles",
                       queued_requests(), holding_ports(), board.outstanding_loads(), limit));
        break;
      end
    end
  endtask

  task automatic wait_result(int core, int order, output logic [127:0] data, input int limit = 20000);
    int waited;
    waited = 0;
    while (!board.results[core].exists(order)) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("core %0d load %0d gets no response in %0d cycles", core, order, limit));
        data = 'x;
        return;
      end
    end
    data = board.results[core][order];
  endtask

  function automatic void drop_cores();
    for (int core = 0; core < 4; core++) begin
      requests[core].delete();
    end
    u_core0.drop_all();
    u_core1.drop_all();
    u_core2.drop_all();
    u_core3.drop_all();
    board.core_reset();
  endfunction

  // registers

  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_FLUSHED = 32'h2;
  localparam bit [31:0] STATUS_REJECTED = 32'h4;

  task automatic write_register(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    bit completed;
    u_register.access(1'b1, address, data, ignored, completed);
    if (!completed) begin
      fail($sformatf("register write at %h did not complete", address));
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit completed;
    u_register.access(1'b0, address, 32'h0, data, completed);
    if (!completed) begin
      fail($sformatf("register read at %h did not complete", address));
    end
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // A new base puts other metadata under the changed blocks, so the image
  // that the two revisions share starts again.
  task automatic set_meta_base(bit [31:0] value);
    write_register(REGISTER_META_BASE, value);
    meta_base = value;
    u_l2.meta_base = value;
    board.changed_blocks.delete();
  endtask

  task automatic set_clear_color(bit [31:0] value);
    write_register(REGISTER_CLEAR_COLOR, value);
    clear_color = value;
  endtask

  task automatic set_minimum_base(bit value);
    longint started;
    started = cycle;
    write_register(REGISTER_CTRL, {30'h0, value, 1'b0});
    if (value != minimum_base) begin
      board.minimum_base_change(started, value);
    end
    minimum_base = value;
    if (value) begin
      image_comparable = 1'b0;
    end
  endtask

  // The model takes the L2 image as its new start. Stores that the design
  // still holds would be lost from it, so this follows a flush, which has
  // emptied the record of stored blocks, or a core reset, which loses them.
  function automatic void resync();
    if (board.stored_blocks.size() > 0) begin
      fail("the model restarts from the L2 image while stores are not flushed, a bench fault");
    end
    u_l2.written_sectors.delete();
    u_l2.written_at.delete();
    board.resync(u_l2.image, meta_base, clear_color, revision_b);
  endfunction

  // Writes CTRL.FLUSH and reads STATUS until BUSY is 0 and FLUSHED is 1.
  task automatic flush(int limit = 10000);
    bit [31:0] status;
    longint started;
    started = cycle;
    write_register(REGISTER_CTRL, {30'h0, minimum_base, 1'b1});
    do begin
      read_register(REGISTER_STATUS, status);
      if (cycle - started > limit) begin
        fail($sformatf("flush not done after %0d cycles, STATUS %h", limit, status));
        return;
      end
    end while ((status & (STATUS_BUSY | STATUS_FLUSHED)) != STATUS_FLUSHED);
  endtask

  // With CTRL.MIN_BASE at 0 revision B must leave revision A's L2 image.
  // After every flush, until the bit is first set or rst_n first falls in
  // the run, the bench prints a digest of the image that the requests
  // define: for every block that a store or CLEAR changed since the run
  // began, in address order, its metadata code and the sectors that the
  // code reads. The order of the writes and the sectors past a block's code
  // can differ between two designs that are both right, so neither is in
  // the digest. The project's image comparison runs both revisions and
  // compares the lines.
  bit image_comparable = 1'b1;
  int image_lines = 0;

  function automatic bit [63:0] digest_byte(bit [63:0] digest, bit [7:0] value);
    return (digest ^ 64'(value)) * 64'h0000_0100_0000_01B3;
  endfunction

  function automatic void print_image();
    bit [63:0] digest;
    int blocks;
    if (!image_comparable) begin
      return;
    end
    digest = 64'hCBF2_9CE4_8422_2325;
    blocks = 0;
    foreach (board.changed_blocks[block_address]) begin
      bit [3:0] code;
      bit [47:0] label;
      block_t stored;
      int sector_count;
      code = code_in_image(u_l2.image, meta_base, block_address);
      sector_count = code == CODE_FAST_CLEAR ? 0 : (code <= 4'd4 ? int'(code) : 4);
      stored = u_l2.image.read_block(block_address);
      label = {3'b000, block_address, 8'(code)};
      for (int index = 0; index < 6; index++) begin
        digest = digest_byte(digest, label[8 * index +: 8]);
      end
      for (int index = 0; index < 32 * sector_count; index++) begin
        digest = digest_byte(digest, stored[8 * index +: 8]);
      end
      blocks++;
    end
    $display("IMAGE %0d %s: %0d blocks, digest %h", image_lines, phase, blocks, digest);
    image_lines++;
  endfunction

  // the flush and image check that end every run
  task automatic flush_and_check();
    string saved;
    saved = phase;
    wait_idle();
    phase = {saved, ", flush"};
    flush();
    phase = {saved, ", image check"};
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    board.stored_blocks.delete();
    phase = saved;
    print_image();
    resync();
  endtask

  // resets

  realtime core_reset_length;
  realtime register_reset_length;

  function automatic void reset_lengths();
    realtime by_clock;
    realtime by_register;
    by_clock = 40 * (clock_high + clock_low);
    by_register = 3 * (register_high + register_low);
    core_reset_length = (by_clock > by_register ? by_clock : by_register) + 10ps;
    register_reset_length = 4 * (register_high + register_low) + 10ps;
  endfunction

  // until the core ports take requests again after a core reset
  task automatic wait_ready_after_reset(int limit = 400);
    int waited;
    waited = 0;
    while (req_ready[0] !== 1'b1 || req_ready[1] !== 1'b1 || req_ready[2] !== 1'b1 || req_ready[3] !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("core ports not ready %0d cycles after rst_n rose", limit));
        return;
      end
    end
  endtask

  // settings of a run and its start from power-on

  task automatic start_run(bit [31:0] base, bit [31:0] colour);
    reset_lengths();
    port_settings(0, 100);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(core_reset_length + register_reset_length);
    reg_rst_n = 1'b1;
    #(register_period_ns * 1.3ns);
    rst_n = 1'b1;
    @(posedge clk);
    wait_ready_after_reset();
    if (base != 32'h0) begin
      set_meta_base(base);
    end
    if (colour != 32'h0) begin
      set_clear_color(colour);
    end
    resync();
  endtask

  // ending

  task automatic finish_run();
    $display("bench: %0d cycles, %0d requests accepted, %0d loads checked, %0d not checkable", cycle,
             board.accepted_requests, board.loads_checked, board.loads_unchecked);
    $display("bench: %0d register accesses, %0d dropped by reg_rst_n", u_register.accesses, u_register.dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first at %s", errors, first_error);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    source = new(64'(seed) ^ 64'h5EED_0000);
    traffic = new(source, revision_b);
    for (int core = 0; core < 4; core++) begin
      port_random[core] = new(64'(seed) * 64'd131 + 64'(core));
      next_order[core] = 0;
      present_in_reset[core] = 1'b0;
    end
    board = new();
    u_l2.seed(64'(seed));
    wait (clocks_ready);
    if (watchdog_cycles == 0) begin
      watchdog_cycles = 30000;
    end
    $display("bench: test %s, seed %0d, revision %s, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed,
             revision_b ? "B" : "A", period_ns, register_period_ns);

    run_test();
    finish_run();
  end

  // A run ends at the watchdog, or 2000 cycles after its first error, which
  // is enough to show what followed from it.
  longint first_error_cycle = -1;

  always @(posedge clk) begin
    if (errors > 0 && first_error_cycle < 0) begin
      first_error_cycle = cycle;
    end
    if (watchdog_cycles > 0 && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: the run is still going after %0d cycles", watchdog_cycles));
      finish_run();
    end else if (first_error_cycle >= 0 && cycle - first_error_cycle >= 2000) begin
      finish_run();
    end
  end

  function automatic real lower(real first, real second);
    return first < second ? first : second;
  endfunction

  // workload

  task automatic resident_stores(bit [29:0] tiles [4], int cores, output real rate);
    board.start_rate();
    for (int block = 0; block < 8; block++) begin
      for (int word = 0; word < 8; word++) begin
        for (int core = 0; core < cores; core++) begin
          void'(traffic.store(core, word_at(tiles[core], block, word), 16'hFFFF, traffic.themed_word(tiles[core])));
        end
      end
    end
    wait_idle();
    rate = board.stop_rate();
    cycles(40);
  endtask

  task automatic run_workload();
    bit [29:0] resident [4];
    bit [29:0] alternate_tiles [4];
    bit [29:0] encoded [7];
    real two_cores;
    real four_cores;
    real alternate;
    real new_tiles;
    real encode;
    int slice;
    int count;
    logic [127:0] data;

    slice = 0;
    phase = "workload, start";
    start_run(32'h8000_0000, 32'h40C0_2080);
`ifdef REVISION_B
    set_minimum_base(1'b1);
`endif

    // resident stores, two and then four cores, one tile each
    phase = "workload, resident stores";
    for (int core = 0; core < 4; core++) begin
      resident[core] = tile_at(slice, 'h40 + core);
      void'(traffic.clear(core, resident[core]));
    end
    wait_idle();
    cycles(100);
    resident_stores(resident, 2, two_cores);
    resident_stores(resident, 4, four_cores);
    $display("workload: resident stores at %0.3f with two cores and %0.3f with four", two_cores, four_cores);
    $display("FIGURE store_rate %0.3f", lower(two_cores, four_cores));

    // one pixel in words 0, 2, 4 and 6 of a present block, then the next
    // block; core k takes word 2k, so the four stores of a block are
    // consecutive at the slice
    phase = "workload, alternate words";
    for (int tile = 0; tile < 4; tile++) begin
      alternate_tiles[tile] = tile_at(slice, 'h60 + tile);
      for (int block = 0; block < 8; block++) begin
        for (int word = 0; word < 8; word++) begin
          void'(traffic.store(word % 2 == 0 ? word / 2 : 0, word_at(alternate_tiles[tile], block, word), 16'hFFFF,
                              traffic.themed_word(alternate_tiles[tile])));
        end
      end
    end
    wait_idle();
    cycles(40);
    board.start_rate();
    for (int tile = 0; tile < 4; tile++) begin
      for (int block = 0; block < 8; block++) begin
        for (int core = 0; core < 4; core++) begin
          void'(traffic.store(core, word_at(alternate_tiles[tile], block, 2 * core), 16'h000F << (4 * source.below(4)),
                              traffic.themed_word(alternate_tiles[tile])));
        end
      end
    end
    wait_idle();
    alternate = board.stop_rate();
    $display("FIGURE store_rate_alternate %0.3f", alternate);

    // two streams through new tiles while evictions run
    phase = "workload, new tiles";
    board.start_rate();
    for (int core = 0; core < 2; core++) begin
      for (int index = 0; index < 3; index++) begin
        bit [29:0] tile;
        tile = tile_at(slice, 'h80 + 8 * core + index);
        for (int word = 0; word < 64; word++) begin
          void'(traffic.store(core, {tile, 6'(word)}, 16'hFFFF, traffic.themed_word(tile)));
        end
      end
    end
    wait_idle();
    new_tiles = board.stop_rate();
    $display("FIGURE store_rate_new_tiles %0.3f", new_tiles);
    flush_and_check();

    // encode phase, seven tiles of dirty raw and four-sector blocks
    phase = "workload, encode";
    for (int index = 0; index < 7; index++) begin
      encoded[index] = tile_at(slice, 'hC0 + index);
      for (int block = 0; block < 8; block++) begin
`ifdef REVISION_B
        traffic.store_block(index % 4, block_in_tile(encoded[index], block),
                            (block + index) % 2 == 0 ? traffic.raw_block() : traffic.narrowed_four_sector_block());
`else
        traffic.store_block(index % 4, block_in_tile(encoded[index], block),
                            (block + index) % 2 == 0 ? traffic.raw_block() : traffic.four_sector_block());
`endif
      end
    end
    wait_idle();
    cycles(100);
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = 4;
    u_l2.done_delay_min = 2;
    u_l2.done_delay_max = 24;
    encode_times.delete();
    encode_slice = slice;
    encode_window = 1'b1;
    flush();
    encode_window = 1'b0;
    count = encode_times.size();
    if (count != 56) begin
      fail($sformatf("the flush writes sector 0 of %0d blocks, expected the 56 dirty ones", count));
    end
    if (count > 1) begin
      encode = real'(encode_times[count - 1] - encode_times[0]) / real'(count - 1);
      $display("FIGURE encode_cycles %0.3f", encode);
    end
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    board.stored_blocks.delete();
    resync();
    u_l2.credit_delay_max = 8;
    u_l2.done_delay_max = 40;

    // uncontended loads to present blocks, refilled first
    phase = "workload, load hits";
    for (int index = 0; index < 4; index++) begin
      for (int word = 0; word < 16; word++) begin
        void'(traffic.load(index, word_at(encoded[index], word / 8, word % 8)));
      end
    end
    wait_idle();
    cycles(50);
    board.start_latency();
    for (int index = 0; index < 32; index++) begin
      int core;
      int order;
      core = index % 4;
      order = traffic.load(core, word_at(encoded[source.below(4)], source.below(2), source.below(8)));
      wait_result(core, order, data);
    end

    // loads that take their bytes from an open block
    for (int index = 0; index < 4; index++) begin
      bit [35:0] address;
      int order;
      address = word_at(encoded[index % 4], index % 2, source.below(8));
      void'(traffic.store(0, address, traffic.random_mask(), source.word()));
      wait_idle();
      cycles(30);
      order = traffic.load(1, address);
      wait_result(1, order, data);
    end
    board.latency_window = 1'b0;
    $display("FIGURE load_hit_cycles %0d", board.latency_largest);
    if (board.latency_count != 36) begin
      fail($sformatf("%0d load latencies measured, expected 36", board.latency_count));
    end

    phase = "workload, encode after a stall";
    encode_after_stall(5);

    load_behind_store(0);

    phase = "workload, end";
    flush_and_check();

    // Sign-off judges the other figures. This one has no goal there, and is
    // judged last so that a miss does not cut the figures short.
    if (alternate < 1.0) begin
      fail($sformatf("alternate-word stores at %0.3f a cycle, below 1.0", alternate));
    end
  endtask

  // A flush of sixteen one-sector blocks while the L2 holds every
  // completion stops at eight write identifiers, with more blocks in the
  // packer and the encoder waiting for it. Once the completions return, the
  // slice must go on at its encode rate of one block every 8 cycles. The
  // first block read after the stall also needs its own read, so two
  // blocks may be up to 16 cycles apart, and no more.
  task automatic encode_after_stall(int slice);
    int one_bit [4] = '{1, 1, 1, 1};
    longint released;
    longint previous;
    longint largest;
    int waited;

    for (int index = 0; index < 16; index++) begin
      traffic.store_block(index % 4, block_in_tile(tile_at(slice, 'hD00 + 2 * (index / 8)), index % 8),
                          width_block(one_bit));
    end
    wait_idle();
    cycles(50);
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = 1;
    u_l2.done_delay_min = 1;
    u_l2.done_delay_max = 1;
    u_l2.hold_done = 1'b1;
    encode_times.delete();
    encode_slice = slice;
    encode_window = 1'b1;
    write_register(REGISTER_CTRL, {30'h0, minimum_base, 1'b1});
    waited = 0;
    while (u_l2.writes_outstanding(3'(slice)) < 8 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    cycles(60);
    $display("workload: slice %0d holds %0d write identifiers and has written %0d blocks when completions return",
             slice, u_l2.writes_outstanding(3'(slice)), encode_times.size());
    if (u_l2.writes_outstanding(3'(slice)) != 8) begin
      fail($sformatf("slice %0d has %0d writes outstanding while every completion is held, expected 8", slice,
                     u_l2.writes_outstanding(3'(slice))));
    end
    released = cycle;
    u_l2.hold_done = 1'b0;
    flush();
    encode_window = 1'b0;

    previous = -1;
    largest = 0;
    foreach (encode_times[index]) begin
      if (encode_times[index] > released) begin
        if (previous >= 0 && encode_times[index] - previous > largest) begin
          largest = encode_times[index] - previous;
        end
        previous = encode_times[index];
      end
    end
    $display("workload: after the stall slice %0d writes blocks at most %0d cycles apart", slice, largest);
    if (encode_times.size() != 16) begin
      fail($sformatf("the flush writes sector 0 of %0d blocks in slice %0d, expected 16", encode_times.size(), slice));
    end
    if (largest > 16) begin
      fail($sformatf("after the stall slice %0d writes two blocks %0d cycles apart, above 16", slice, largest));
    end
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    board.stored_blocks.delete();
    resync();
    u_l2.credit_delay_max = 8;
    u_l2.done_delay_min = 2;
    u_l2.done_delay_max = 40;
  endtask

  // A load that follows a one-pixel store to its word from the same core,
  // one to three cycles behind it at the port, meets the drain of that
  // store's open block. It must still answer within the load-hit limit.
  // Stores to a tile of another slice set the distance.
  task automatic load_behind_store(int slice);
    bit [29:0] tile;
    bit [29:0] spacer;
    int largest;

    phase = "workload, load behind a store";
    tile = tile_at(slice, 'hE0);
    spacer = tile_at(slice ^ 1, 'hE0);
    void'(traffic.clear(0, tile));
    void'(traffic.clear(0, spacer));
    for (int word = 0; word < 16; word++) begin
      void'(traffic.load(0, word_at(tile, word / 8, word % 8)));
    end
    wait_idle();
    cycles(40);

    largest = 0;
    for (int distance = 1; distance <= 3; distance++) begin
      for (int word = 0; word < 2; word++) begin
        int store_order;
        int load_order;
        logic [127:0] data;
        store_order = traffic.store(0, word_at(tile, word, word), 16'h000F << (4 * distance), source.word());
        for (int index = 1; index < distance; index++) begin
          void'(traffic.store(0, word_at(spacer, 0, index), 16'hFFFF, source.word()));
        end
        board.start_latency();
        load_order = traffic.load(0, word_at(tile, word, word));
        wait_result(0, load_order, data);
        board.latency_window = 1'b0;
        $display("workload: load %0d cycles behind a store to word %0d answers in %0d cycles",
                 board.accepted_at[0][load_order] - board.accepted_at[0][store_order], word, board.latency_largest);
        if (board.latency_largest > largest) begin
          largest = int'(board.latency_largest);
        end
        cycles(30);
      end
    end
    if (largest > 8) begin
      fail($sformatf("a load behind a store to its word answers in %0d cycles, above 8", largest));
    end
  endtask

  // random traffic

  // Random requests of every core over the tiles, each tile written only by
  // the core that owns it in this epoch and read by every core.
  function automatic void random_requests(bit [29:0] tiles [$], int epoch, int count);
    bit [35:0] recent [4][$];
    for (int core = 0; core < 4; core++) begin
      bit [29:0] own [$];
      foreach (tiles[index]) begin
        if ((index + epoch) % 4 == core) begin
          own.push_back(tiles[index]);
        end
      end
      for (int request = 0; request < count; request++) begin
        int draw;
        bit [29:0] tile;
        bit [35:0] address;
        draw = source.below(100);
        tile = own[source.below(own.size())];
        address = word_at(tile, source.chance(60) ? source.below(4) : source.below(8), source.below(8));
        if (draw < 38) begin
          bit [29:0] any;
          any = tiles[source.below(tiles.size())];
          void'(traffic.load(core, word_at(any, source.chance(60) ? source.below(4) : source.below(8),
                                           source.below(8))));
        end else if (draw < 46) begin
          int other;
          other = source.below(4);
          if (recent[other].size() > 0) begin
            void'(traffic.load(core, recent[other][source.below(recent[other].size())]));
          end
        end else if (draw < 80) begin
          void'(traffic.store(core, address, traffic.random_mask(),
                              source.chance(70) ? traffic.themed_word(tile) : source.word()));
          recent[core].push_back(address);
          if (recent[core].size() > 8) begin
            void'(recent[core].pop_front());
          end
        end else if (draw < 84) begin
          block_t block;
          for (int word = 0; word < 8; word++) begin
            block[128 * word +: 128] = traffic.themed_word(tile);
          end
          traffic.store_block(core, address[35:3], block);
        end else if (draw < 86) begin
          void'(traffic.clear(core, tile));
        end else if (draw < 87) begin
          void'(traffic.send(core, OP_RESERVED, address, source.next()[15:0], source.word(), 1'b0));
        end else begin
          void'(traffic.load(core, address));
        end
      end
    end
  endfunction

  function automatic void random_settings();
    u_l2.read_latency_min = source.between(2, 8);
    u_l2.read_latency_max = u_l2.read_latency_min + source.between(4, 30);
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = source.between(1, 12);
    u_l2.done_delay_min = source.between(1, 5);
    u_l2.done_delay_max = u_l2.done_delay_min + source.between(2, 60);
    for (int core = 0; core < 4; core++) begin
      gap_percent[core] = source.below(25);
      ready_percent[core] = source.between(70, 100);
    end
  endfunction

  task automatic run_random();
    bit [29:0] tiles [$];
    int slices [3];
    int epochs;
    int count;
    phase = "random, start";
    start_run(32'h8000_0000 | (source.next() & 32'h7EFF_FFFF), source.next());
    set_minimum_base(seed % 2 == 0);
    slices[0] = seed % 8;
    slices[1] = (seed + 3) % 8;
    slices[2] = (seed + 5) % 8;

    // twelve tiles in one slice, two metadata words of them in one set
    tiles.push_back(tile_at(slices[0], 'h10));
    tiles.push_back(tile_at(slices[0], 'h11));
    tiles.push_back(tile_at(slices[0], 'h12));
    tiles.push_back(tile_at(slices[0], 'h13));
    tiles.push_back(tile_at(slices[0], 'h90));
    tiles.push_back(tile_at(slices[0], 'h91));
    tiles.push_back(tile_at(slices[0], 'h110));
    tiles.push_back(tile_at(slices[0], 'h111));
    tiles.push_back(tile_at(slices[0], 'h20));
    tiles.push_back(tile_at(slices[0], 'h21));
    tiles.push_back(tile_at(slices[0], 'h22));
    tiles.push_back(tile_at(slices[0], 'h23));
    for (int index = 0; index < 10; index++) begin
      tiles.push_back(tile_at(slices[1], 'h30 + index));
    end
    for (int index = 0; index < 4; index++) begin
      tiles.push_back(tile_at(slices[2], 'h50 + index));
    end
    foreach (tiles[index]) begin
      if (source.chance(60)) begin
        traffic.preload_tile(u_l2.image, meta_base, tiles[index]);
      end
    end
    resync();

    epochs = 2;
    count = 45;
    void'($value$plusargs("requests=%d", count));
    for (int epoch = 0; epoch < epochs; epoch++) begin
      phase = $sformatf("random, epoch %0d", epoch);
      random_settings();
      random_requests(tiles, epoch, count);
      wait_idle(count * 200);
      flush_and_check();
    end
    phase = "random, end";
    if (board.loads_checked < count) begin
      fail($sformatf("only %0d loads were checked", board.loads_checked));
    end
  endtask

  // directed ordering and hazards

  task automatic run_ordering();
    bit [29:0] warm;
    bit [29:0] cold;
    bit [29:0] refilled;
    bit [29:0] cleared;
    bit [29:0] rewritten [8];
    bit [29:0] kept [10];
    bit [29:0] whole_tiles [8];
    bit [29:0] evicted [12];
    bit [29:0] held [8];
    int earlier;

    phase = "ordering, start";
    start_run(32'h9000_0100, 32'h1122_3344);
    warm = tile_at(2, 'h200);
    cold = tile_at(2, 'h201);
    refilled = tile_at(5, 'h210);
    cleared = tile_at(2, 'h202);
    traffic.preload_tile(u_l2.image, meta_base, warm);
    traffic.preload_tile(u_l2.image, meta_base, cold);
    traffic.preload_tile(u_l2.image, meta_base, refilled);
    traffic.preload_tile(u_l2.image, meta_base, cleared);
    for (int slice = 0; slice < 8; slice++) begin
      held[slice] = tile_at(slice, 'h238);
      traffic.preload_tile(u_l2.image, meta_base, held[slice]);
    end
    resync();
    for (int word = 0; word < 64; word++) begin
      void'(traffic.load(word % 4, {warm, 6'(word)}));
    end
    wait_idle();

    // one core, one word, on a hit and on a miss
    phase = "ordering, one core";
    for (int index = 0; index < 4; index++) begin
      bit [35:0] address;
      address = word_at(index < 2 ? warm : cold, index, source.below(8));
      void'(traffic.store(0, address, traffic.random_mask(), source.word()));
      void'(traffic.load(0, address));
      void'(traffic.store(0, address, traffic.random_mask(), source.word()));
      void'(traffic.store(0, address, traffic.random_mask(), source.word()));
      void'(traffic.load(0, address));
      void'(traffic.load(0, address));
      void'(traffic.store(0, address, 16'hFFFF, source.word()));
      void'(traffic.load(0, address ^ 36'h1));
      void'(traffic.store(0, address ^ 36'h1, traffic.random_mask(), source.word()));
      void'(traffic.load(0, address));
      void'(traffic.load(0, address ^ 36'h1));
    end
    wait_idle();

    // a load and a store of one word from two cores in the same cycle
    phase = "ordering, load against store";
    for (int index = 0; index < 10; index++) begin
      bit [35:0] address;
      int writer;
      address = word_at(index % 2 == 0 ? warm : cold, index % 8, 4 + index % 4);
      writer = 1 + index % 3;
      void'(traffic.store(writer, address, source.chance(50) ? 16'h0FF0 : traffic.random_mask(), source.word()));
      void'(traffic.load((writer + 1 + index % 2) % 4, address));
      if (index % 3 == 0) begin
        void'(traffic.load((writer + 2) % 4, address));
      end
      wait_idle();
    end

    // two stores of one word from two cores in the same cycle
    phase = "ordering, store against store";
    for (int index = 0; index < 6; index++) begin
      bit [35:0] address;
      word_t base;
      word_t first;
      word_t second;
      word_t after_first;
      word_t after_second;
      bit [15:0] mask_one;
      bit [15:0] mask_three;
      word_t data_one;
      word_t data_three;
      int order_one;
      int order_three;
      int order_zero;
      logic [127:0] seen;
      address = word_at(refilled, index % 8, index / 8);
      base = board.view.read(address);
      mask_one = index % 2 == 0 ? 16'h00FF : source.next()[15:0];
      mask_three = index % 2 == 0 ? 16'h0FF0 : source.next()[15:0];
      data_one = source.word();
      data_three = source.word();
      after_first = merge_bytes(base, mask_one, data_one);
      after_second = merge_bytes(base, mask_three, data_three);
      first = merge_bytes(after_first, mask_three, data_three);
      second = merge_bytes(after_second, mask_one, data_one);
      void'(traffic.store(1, address, mask_one, data_one));
      void'(traffic.store(3, address, mask_three, data_three));
      order_one = traffic.probe(1, address);
      order_three = traffic.probe(3, address);
      wait_result(1, order_one, seen);
      if (seen !== after_first && seen !== first && seen !== second) begin
        fail($sformatf("core 1 reads %h after its store to %h, which is no order of the two stores", seen, address));
      end
      wait_result(3, order_three, seen);
      if (seen !== after_second && seen !== first && seen !== second) begin
        fail($sformatf("core 3 reads %h after its store to %h, which is no order of the two stores", seen, address));
      end
      order_zero = traffic.probe(0, address);
      wait_result(0, order_zero, seen);
      if (seen !== first && seen !== second) begin
        fail($sformatf("word %h holds %h after stores from cores 1 and 3, expected %h or %h", address, seen, first,
                       second));
      end else begin
        board.settle(address, seen);
      end
    end
    wait_idle();

    // stores and loads while their block is refilled
    phase = "ordering, refill";
    flush_and_check();
    u_l2.read_latency_min = 60;
    u_l2.read_latency_max = 90;
    earlier = u_l2.block_reads[5];
    for (int block = 0; block < 4; block++) begin
      void'(traffic.load(0, word_at(refilled, block, 0)));
      void'(traffic.store(0, word_at(refilled, block, 1), traffic.random_mask(), source.word()));
      void'(traffic.load(0, word_at(refilled, block, 1)));
      void'(traffic.store(1, word_at(refilled, block, 2), traffic.random_mask(), source.word()));
      void'(traffic.load(1, word_at(refilled, block, 2)));
      void'(traffic.load(2, word_at(refilled, block, 5)));
      void'(traffic.store(0, word_at(refilled, block, 0), traffic.random_mask(), source.word()));
      void'(traffic.load(0, word_at(refilled, block, 0)));
      void'(traffic.load(3, word_at(refilled, block, 1)));
    end
    wait_idle();
    if (u_l2.block_reads[5] == earlier) begin
      fail("the refill case read no sector from the L2");
    end

    u_l2.read_latency_min = 4;
    u_l2.read_latency_max = 30;

    // evictions while the L2 holds every completion back
    phase = "ordering, held completions";
    for (int index = 0; index < 12; index++) begin
      evicted[index] = tile_at(0, 'h240 + index);
    end
    u_l2.hold_done = 1'b1;
    for (int index = 0; index < 12; index++) begin
      block_t block;
      for (int word = 0; word < 8; word++) begin
        block[128 * word +: 128] = traffic.themed_word(evicted[index]);
      end
      traffic.store_block(index % 4, block_in_tile(evicted[index], index % 8), block);
      void'(traffic.store(index % 4, word_at(evicted[index], (index + 1) % 8, 3), traffic.random_mask(),
                          source.word()));
    end
    cycles(300);
    if (u_l2.outstanding_writes() == 0) begin
      fail("no write is outstanding while the L2 holds its completions");
    end
    $display("ordering: %0d write beats held back, %0d requests still queued", u_l2.outstanding_writes(),
             queued_requests() + holding_ports());

    // loads of the written blocks wait for their completions
    for (int index = 0; index < 12; index++) begin
      void'(traffic.load((index + 1) % 4, word_at(evicted[index], index % 8, index % 8)));
      void'(traffic.load((index + 2) % 4, word_at(evicted[index], (index + 1) % 8, 3)));
    end
    cycles(200);
    u_l2.hold_done = 1'b0;
    wait_idle();

    // a flush while every completion is held fills the write table
    for (int index = 4; index < 12; index++) begin
      for (int block = 4; block < 6; block++) begin
        traffic.store_block(index % 4, block_in_tile(evicted[index], block), traffic.four_sector_block());
      end
    end
    wait_idle();
    u_l2.hold_done = 1'b1;
    write_register(REGISTER_CTRL, {30'h0, minimum_base, 1'b1});
    cycles(300);
    earlier = u_l2.writes_outstanding(0);
    if (earlier != 8) begin
      fail($sformatf("slice 0 has %0d writes outstanding while every completion is held, expected 8", earlier));
    end
    u_l2.hold_done = 1'b0;
    flush();

    // One block write held while the rest of its tile completes keeps the
    // tile from being evicted, so a later load of that block hits.
    phase = "ordering, one completion held";
    for (int index = 0; index < 10; index++) begin
      kept[index] = tile_at(0, 'h260 + index);
    end
    u_l2.hold_done_id = 3;
    for (int block = 0; block < 4; block++) begin
      traffic.store_block(0, block_in_tile(kept[0], block), traffic.four_sector_block());
    end
    traffic.store_block(1, block_in_tile(kept[1], 0), traffic.four_sector_block());
    wait_idle();
    for (int index = 2; index < 8; index++) begin
      void'(traffic.load(index % 4, word_at(kept[index], 0, 0)));
    end
    wait_idle();
    cycles(150);
    if (!(u_l2.write_ids[6'd3].incomplete > 0 && u_l2.write_ids[6'd3].region[32:3] == kept[0])) begin
      $display("ordering: write identifier 3 of slice 0 holds no block of the kept tile");
    end
    traffic.store_block(2, block_in_tile(kept[2], 1), traffic.four_sector_block());
    void'(traffic.load(2, word_at(kept[0], 7, 0)));
    wait_idle();
    cycles(150);
    for (int index = 1; index < 10; index++) begin
      void'(traffic.load(index % 4, word_at(kept[index], 0, 0)));
    end
    wait_idle();
    for (int block = 0; block < 4; block++) begin
      void'(traffic.load(3, word_at(kept[0], block, 1)));
    end
    wait_idle();
    u_l2.hold_done_id = -1;
    flush();

    // Four whole blocks finish in consecutive cycles, the last one in a tile
    // that a load then leaves least recently used, so that cleaning pushes
    // its open block before the block has been marked dirty.
    phase = "ordering, whole blocks";
    for (int index = 0; index < 8; index++) begin
      whole_tiles[index] = tile_at(0, 'h270 + index);
      void'(traffic.load(0, word_at(whole_tiles[index], 7, 0)));
    end
    wait_idle();
    cycles(20);
    for (int block = 0; block < 4; block++) begin
      for (int word = 0; word < 7; word++) begin
        void'(traffic.store(0, word_at(whole_tiles[block < 3 ? 0 : 6], block < 3 ? block : 1, word), 16'hFFFF,
                            traffic.themed_word(whole_tiles[0])));
      end
    end
    for (int block = 0; block < 4; block++) begin
      void'(traffic.store(0, word_at(whole_tiles[block < 3 ? 0 : 6], block < 3 ? block : 1, 7), 16'hFFFF,
                          traffic.themed_word(whole_tiles[0])));
    end
    void'(traffic.load(0, word_at(whole_tiles[0], 7, 1)));
    wait_idle();
    cycles(20);
    for (int word = 0; word < 8; word++) begin
      void'(traffic.load(1, word_at(whole_tiles[6], 1, word)));
    end
    wait_idle();

    // A block stored again while its first write is incomplete is written
    // again only after that write's completion.
    phase = "ordering, rewrite";
    for (int index = 0; index < 8; index++) begin
      rewritten[index] = tile_at(0, 'h250 + index);
    end
    u_l2.hold_done = 1'b1;
    for (int block = 0; block < 6; block++) begin
      traffic.store_block(0, block_in_tile(rewritten[0], block), traffic.four_sector_block());
    end
    wait_idle();
    for (int index = 1; index < 8; index++) begin
      void'(traffic.clear(index % 4, rewritten[index]));
    end
    wait_idle();
    cycles(200);
    begin
      bit [32:0] region;
      region = block_in_tile(rewritten[0], 3);
      if (u_l2.write_ids[6'd3].incomplete > 0 && u_l2.write_ids[6'd3].region[32:3] == rewritten[0]) begin
        region = u_l2.write_ids[6'd3].region;
      end
      void'(traffic.store(0, {region, 3'd2}, 16'hFFFF, source.word()));
    end
    wait_idle();
    write_register(REGISTER_CTRL, {30'h0, minimum_base, 1'b1});
    cycles(200);
    u_l2.hold_done = 1'b0;
    flush();

    // responses out of order by tag
    phase = "ordering, tags";
    earlier = board.out_of_order;
    u_l2.read_latency_min = 40;
    u_l2.read_latency_max = 60;
    for (int index = 0; index < 2; index++) begin
      void'(traffic.load(2, word_at(tile_at(7, 'h220 + index), index, 0)));
      for (int word = 0; word < 6; word++) begin
        void'(traffic.load(2, word_at(warm, word, index)));
      end
    end
    wait_idle();
    u_l2.read_latency_min = 4;
    u_l2.read_latency_max = 30;
    $display("ordering: %0d responses returned ahead of an older load", board.out_of_order - earlier);

    // A core that holds its responses fills the egress, the column and the
    // slice's response queue, which then drains with no load behind it.
    phase = "ordering, held responses";
    for (int slice = 0; slice < 8; slice++) begin
      int core;
      core = slice % 4;
      void'(traffic.load(core, word_at(held[slice], 0, 0)));
      wait_idle();
      ready_percent[core] = 0;
      for (int word = 0; word < 8; word++) begin
        void'(traffic.load(core, word_at(held[slice], 0, word)));
      end
      cycles(60);
      ready_percent[core] = 100;
      wait_idle();
    end

    // fast clear, stores over it and clears over stores
    phase = "ordering, clear";
    for (int word = 0; word < 64; word += 5) begin
      void'(traffic.store(3, {cleared, 6'(word)}, traffic.random_mask(), source.word()));
    end
    void'(traffic.clear(3, cleared));
    for (int word = 0; word < 64; word += 7) begin
      void'(traffic.load(3, {cleared, 6'(word)}));
    end
    for (int word = 0; word < 64; word += 3) begin
      void'(traffic.store(3, {cleared, 6'(word)}, traffic.random_mask(), source.word()));
      void'(traffic.load(3, {cleared, 6'(word)}));
    end
    traffic.store_block(3, block_in_tile(cleared, 6), traffic.four_sector_block());
    for (int word = 0; word < 64; word += 4) begin
      void'(traffic.load(3, {cleared, 6'(word)}));
    end
    wait_idle();
    for (int word = 0; word < 64; word++) begin
      void'(traffic.load(word % 4, {cleared, 6'(word)}));
    end
    void'(traffic.clear(1, tile_at(4, 'h230)));
    void'(traffic.store(1, word_at(tile_at(4, 'h230), 2, 2), 16'hF00F, source.word()));
    void'(traffic.load(1, word_at(tile_at(4, 'h230), 2, 2)));
    void'(traffic.load(1, word_at(tile_at(4, 'h230), 3, 2)));
    wait_idle();

    phase = "ordering, end";
    flush_and_check();
    clear_over_drain(3);
    store_during_refill();
  endtask

  // A whole-word store into a block whose refill reads sectors, in each
  // cycle of that refill. A load starts the refill, and the store follows
  // it 0 to N cycles later at the port, where N is the latency of such a
  // load, set by whole-word stores into a tile of the next slice. In slice
  // 0 core 0 sends the load and the store, and in slice 2 core 1 sends the
  // load and core 2 the store. The refill must not write over the stored
  // word. Revision B refills no fast-clear block for a load, so the blocks
  // are compressed or raw. Seven tiles in each slice leave the eighth slot
  // free, so nothing is cleaned. Every 55 distances a flush closes the
  // tiles, which then open again with every block ABSENT.
  task automatic store_during_refill();
    bit [29:0] tiles [2][7];
    bit [29:0] spacers [2];
    int loaders [2] = '{0, 1};
    int storers [2] = '{0, 2};
    logic [127:0] data;
    int order;
    int span;

    phase = "ordering, store during a refill";
    for (int lane = 0; lane < 2; lane++) begin
      spacers[lane] = tile_at(2 * lane + 1, 'h2E8);
      for (int index = 0; index < 7; index++) begin
        tiles[lane][index] = tile_at(2 * lane, 'h2E0 + index);
        for (int block = 0; block < 8; block++) begin
          bit [32:0] block_address;
          encoding_t encoding;
          block_address = block_in_tile(tiles[lane][index], block);
          if (block % 2 == 0) begin
            traffic.preload_block(u_l2.image, meta_base, block_address, 2);
          end else begin
            encoding = codec::encode_block(traffic.four_sector_block(), revision_b);
            u_l2.image.place_block(meta_base, block_address, encoding.code, encoding.stream);
          end
        end
        board.checked_tiles[tiles[lane][index]] = 1'b1;
      end
    end
    resync();
    u_l2.read_latency_min = 2;
    u_l2.read_latency_max = 2;

    for (int first = 0; first == 0 || first <= span; first += 55) begin
      if (first > 0) begin
        flush_and_check();
      end

      // A store with an empty mask opens each tile and leaves every block
      // ABSENT.
      for (int lane = 0; lane < 2; lane++) begin
        void'(traffic.clear(storers[lane], spacers[lane]));
        for (int index = 0; index < 7; index++) begin
          void'(traffic.store(storers[lane], word_at(tiles[lane][index], 0, 0), 16'h0000, source.word()));
        end
      end
      wait_idle();
      cycles(100);

      // the sweep's span, from a raw block's refill in slice 0
      if (first == 0) begin
        order = traffic.load(0, word_at(tiles[0][6], 7, 1));
        wait_result(0, order, data);
        span = int'(cycle - board.accepted_at[0][order]);
        $display("ordering: a load that refills a raw block answers %0d cycles after its acceptance", span);
        wait_idle();
      end

      for (int distance = first; distance <= span && distance < first + 55; distance++) begin
        for (int lane = 0; lane < 2; lane++) begin
          bit [35:0] stored;
          stored = word_at(tiles[lane][(distance - first) / 8], (distance - first) % 8, (distance + 5 * lane) % 8);
          void'(traffic.load(loaders[lane], {stored[35:3], 3'(stored[2:0] + 3'd4)}));
          for (int index = 0; index < distance; index++) begin
            void'(traffic.store(storers[lane], word_at(spacers[lane], index / 8 % 8, index % 8), 16'hFFFF,
                                source.word()));
          end
          void'(traffic.store(storers[lane], stored, 16'hFFFF, source.word()));
          void'(traffic.load(storers[lane], stored));
          void'(traffic.load(3, stored));
        end
        wait_idle();
      end
      for (int distance = first; distance <= span && distance < first + 55; distance++) begin
        for (int lane = 0; lane < 2; lane++) begin
          void'(traffic.load(distance % 4, word_at(tiles[lane][(distance - first) / 8], (distance - first) % 8,
                                                   (distance + 5 * lane) % 8)));
        end
      end
      wait_idle();
    end
    u_l2.read_latency_min = 4;
    u_l2.read_latency_max = 30;
    flush_and_check();
  endtask

  // A one-pixel store into a present block is drained while its block stays
  // open, and a CLEAR of the tile that takes effect in the cycle of that
  // drain's write must still leave the block fast-cleared. That cycle is not
  // seen at the ports, so the CLEAR follows the store at 0 to 5 requests,
  // first stores to another open tile of the slice and then stores to a
  // tile of another slice, which leave the slice idle in between.
  task automatic clear_over_drain(int slice);
    bit [29:0] cleared [6];
    bit [29:0] spacers [2];

    phase = "ordering, clear over a drain";
    spacers[0] = tile_at(slice, 'h2D0);
    spacers[1] = tile_at(slice ^ 1, 'h2D0);
    for (int index = 0; index < 6; index++) begin
      cleared[index] = tile_at(slice, 'h2C0 + index);
      for (int block = 0; block < 8; block++) begin
        traffic.preload_block(u_l2.image, meta_base, block_in_tile(cleared[index], block), 1);
      end
      board.checked_tiles[cleared[index]] = 1'b1;
    end
    resync();

    // spacer tiles with two present blocks
    for (int round = 0; round < 2; round++) begin
      void'(traffic.clear(0, spacers[round]));
      for (int word = 0; word < 16; word++) begin
        void'(traffic.load(0, word_at(spacers[round], word / 8, word % 8)));
      end
    end
    wait_idle();

    // The first round clears the preloaded blocks. In the second the block
    // is refilled with CLEAR_COLOR, and the stored pixel differs from it.
    for (int round = 0; round < 2; round++) begin
      for (int distance = 0; distance < 6; distance++) begin
        bit [31:0] pixel;
        void'(traffic.load(0, word_at(cleared[distance], 2, 3)));
        wait_idle();
        cycles(30);

        pixel = ~clear_color ^ 32'(distance);
        void'(traffic.store(0, word_at(cleared[distance], 2, 0), 16'h000F << (4 * (distance % 4)), {4{pixel}}));
        for (int index = 0; index < distance; index++) begin
          void'(traffic.store(0, word_at(spacers[round], index % 2, (2 * index + 1) % 8), 16'h00F0, source.word()));
        end
        void'(traffic.clear(0, cleared[distance]));
        wait_idle();
        cycles(20);

        for (int word = 0; word < 8; word++) begin
          void'(traffic.load(0, word_at(cleared[distance], 2, word)));
        end
        void'(traffic.load(1, word_at(cleared[distance], 2, 0)));
        wait_idle();
      end
    end

    flush_and_check();
  endtask

  // tile slots and metadata lines

  task automatic run_tiles();
    bit [29:0] filler [8];
    bit [29:0] reused;
    bit [29:0] rotation [8];
    bit [29:0] aliased [8];
    bit [29:0] first;
    bit [29:0] neighbour;
    bit [29:0] others [6];
    bit [29:0] pushers [7];
    bit [29:0] held;
    int block_reads;
    int metadata_reads;
    int outstanding;

    // Every phase's tiles are placed in the L2 before the first request,
    // because the model can take a new starting image only after a flush.
    phase = "tiles, start";
    start_run(32'hA000_0000, 32'h0A0B_0C0D);
    reused = tile_at(1, 'h308);
    traffic.preload_tile(u_l2.image, meta_base, reused);
    for (int index = 0; index < 8; index++) begin
      rotation[index] = tile_at(3, 'h400 + index);
      traffic.preload_tile(u_l2.image, meta_base, rotation[index]);
    end
    for (int target = 0; target < 4; target++) begin
      aliased[2 * target] = tile_at(4, 'h500 + 'h400 * target);
      aliased[2 * target + 1] = tile_at(4, 'h501 + 'h400 * target);
      traffic.preload_tile(u_l2.image, meta_base, aliased[2 * target]);
    end
    first = tile_at(6, 'h600);
    neighbour = tile_at(6, 'h601);
    traffic.preload_tile(u_l2.image, meta_base, first);
    traffic.preload_tile(u_l2.image, meta_base, neighbour);
    for (int index = 0; index < 6; index++) begin
      others[index] = tile_at(6, index < 2 ? 'h680 + 'h80 * index : 'h610 + 2 * index);
      traffic.preload_tile(u_l2.image, meta_base, others[index]);
    end
    held = tile_at(7, 'h780);
    traffic.preload_tile(u_l2.image, meta_base, held);
    for (int index = 0; index < 7; index++) begin
      pushers[index] = tile_at(7, index < 2 ? 'h800 + 'h80 * index : 'h790 + 2 * index);
      traffic.preload_tile(u_l2.image, meta_base, pushers[index]);
    end
    resync();

    // The other words of a block partly covered by whole words, in a slot
    // that last held another tile, must come from the L2 and not from it.
    phase = "tiles, reused slot";
    for (int index = 0; index < 8; index++) begin
      filler[index] = tile_at(1, 'h300 + index);
      for (int block = 4; block < 7; block++) begin
        traffic.store_block(index % 4, block_in_tile(filler[index], block), traffic.four_sector_block());
      end
    end
    wait_idle();
    for (int word = 0; word < 8; word += 2) begin
      void'(traffic.store(0, word_at(reused, 4, word), 16'hFFFF, source.word()));
    end
    for (int word = 1; word < 8; word += 2) begin
      void'(traffic.load(0, word_at(reused, 4, word)));
    end
    for (int word = 0; word < 4; word++) begin
      void'(traffic.store(1, word_at(reused, 5, word), 16'hFFFF, source.word()));
    end
    for (int word = 4; word < 8; word++) begin
      void'(traffic.store(2, word_at(reused, 6, word), 16'hFFFF, source.word()));
    end
    wait_idle();
    flush_and_check();

    // eight tiles in rotation hit after their warm-up
    phase = "tiles, rotation";
    for (int index = 0; index < 8; index++) begin
      for (int block = 0; block < 2; block++) begin
        void'(traffic.load(index % 4, word_at(rotation[index], block, index)));
      end
      void'(traffic.store(index % 4, word_at(rotation[index], 0, index), traffic.random_mask(), source.word()));
    end
    wait_idle();
    cycles(200);
    block_reads = u_l2.block_reads[3];
    metadata_reads = u_l2.metadata_reads[3];
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 8; index++) begin
        void'(traffic.load((index + round) % 4, {rotation[index], 6'(source.below(16))}));
        void'(traffic.store(index % 4, {rotation[index], 6'(source.below(16))}, traffic.random_mask(),
                            source.word()));
      end
      wait_idle();
      cycles(50);
    end
    if (u_l2.block_reads[3] != block_reads || u_l2.metadata_reads[3] != metadata_reads) begin
      fail($sformatf("eight tiles in rotation read %0d sectors and %0d metadata words after their warm-up",
                     u_l2.block_reads[3] - block_reads, u_l2.metadata_reads[3] - metadata_reads));
    end

    // four render targets 8 MiB apart, two tiles of each, in one metadata set
    phase = "tiles, aliasing";
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 8; index++) begin
        int core;
        core = index / 2;
        void'(traffic.store(core, {aliased[index], 6'(source.below(64))}, traffic.random_mask(),
                            traffic.themed_word(aliased[index])));
        void'(traffic.load(core, {aliased[index], 6'(source.below(64))}));
        void'(traffic.load((core + 1) % 4, {aliased[(index + 3) % 8], 6'(source.below(64))}));
      end
    end
    for (int index = 0; index < 4; index++) begin
      void'(traffic.load(index, {tile_at(4, 'h100 + 'h80 * index), 6'(index)}));
    end
    wait_idle();

    // Tiles A and B share a metadata word. Two other words of its set push
    // it out of the cache, and B then takes the eighth slot, so that B's
    // fetch of the word is under way while A is cleaned and writes its half.
    phase = "tiles, neighbour write-back";
    for (int block = 0; block < 8; block++) begin
      void'(traffic.store(0, word_at(first, block, block), traffic.random_mask(), traffic.themed_word(first)));
    end
    traffic.store_block(0, block_in_tile(first, 3), traffic.four_sector_block());
    wait_idle();
    for (int index = 0; index < 6; index++) begin
      void'(traffic.load(1, word_at(others[index], 0, index)));
      wait_idle();
    end
    cycles(50);
    u_l2.hold_metadata_reads = 1'b1;
    void'(traffic.load(2, word_at(neighbour, 1, 1)));
    void'(traffic.store(2, word_at(neighbour, 2, 2), traffic.random_mask(), source.word()));
    cycles(200);
    outstanding = 0;
    foreach (u_l2.reads[index]) begin
      if (u_l2.reads[index].id[2:0] == 3'd4) begin
        outstanding++;
      end
    end
    $display("tiles: %0d metadata fetches held while %0d metadata words were written", outstanding,
             u_l2.metadata_writes[6]);
    u_l2.hold_metadata_reads = 1'b0;
    wait_idle();
    for (int block = 0; block < 8; block++) begin
      void'(traffic.load(3, word_at(first, block, block)));
    end
    wait_idle();

    // a metadata word fetched again while its write is incomplete
    phase = "tiles, metadata behind its write";

    // While metadata completions are held, waits are fixed so that a design
    // which stalls here still reaches the release.
    u_l2.hold_metadata_done = 1'b1;
    for (int block = 0; block < 8; block++) begin
      void'(traffic.store(0, word_at(held, block, 7 - block), traffic.random_mask(), traffic.themed_word(held)));
    end
    cycles(100);
    for (int index = 0; index < 7; index++) begin
      void'(traffic.load(1, word_at(pushers[index], 1, index)));
      cycles(80);
    end
    void'(traffic.load(1, word_at(tile_at(7, 'h7A0), 0, 0)));
    cycles(150);
    for (int block = 0; block < 8; block++) begin
      void'(traffic.load(0, word_at(held, block, 7 - block)));
    end
    cycles(200);
    $display("tiles: %0d metadata writes incomplete while their words were wanted again",
             u_l2.outstanding_writes());
    u_l2.hold_metadata_done = 1'b0;
    wait_idle();

    phase = "tiles, end";
    flush_and_check();
    background_cleaning(1, 3);
    background_cleaning(2, 5);
    tiles_every_slice();
    unchanged_codes(4);
    absent_block_words(5);
  endtask

  // Whole words stored into a block that is still ABSENT must survive the
  // block's refill and the departure of its open block, whether the open
  // block leaves before or after the refill and whether it leaves dropped or
  // moved to the write-back buffer. Each case takes a tile of its own, opened
  // by a load of block 0 or by the store itself, and block 1 is the one
  // stored.
  task automatic absent_block_words(int slice);
    bit [29:0] tiles [6];
    bit [29:0] present;

    phase = "tiles, whole words into an absent block";
    present = tile_at(slice, 'hF48);
    for (int index = 0; index < 6; index++) begin
      tiles[index] = tile_at(slice, 'hF40 + index);
      for (int block = 0; block < 8; block++) begin
        traffic.preload_block(u_l2.image, meta_base, block_in_tile(tiles[index], block), 1);
      end
      board.checked_tiles[tiles[index]] = 1'b1;
    end
    resync();
    for (int index = 0; index < 5; index++) begin
      void'(traffic.load(0, word_at(tiles[index], 0, 0)));
    end
    void'(traffic.clear(0, present));
    for (int word = 0; word < 32; word++) begin
      void'(traffic.load(0, word_at(present, word / 8, word % 8)));
    end
    wait_idle();
    cycles(30);

    // word 0, a load of word 5 refills the block, then four other blocks
    void'(traffic.store(0, word_at(tiles[0], 1, 0), 16'hFFFF, source.word()));
    void'(traffic.load(0, word_at(tiles[0], 1, 5)));
    for (int block = 2; block < 6; block++) begin
      void'(traffic.store(0, word_at(tiles[0], block, block), 16'h0F00, source.word()));
    end
    void'(traffic.load(0, word_at(tiles[0], 1, 0)));
    wait_idle();

    // word 0, four other blocks while the block is ABSENT, then the refill
    void'(traffic.store(0, word_at(tiles[1], 1, 0), 16'hFFFF, source.word()));
    for (int block = 2; block < 6; block++) begin
      void'(traffic.store(0, word_at(tiles[1], block, block), 16'h0F00, source.word()));
    end
    void'(traffic.load(0, word_at(tiles[1], 1, 5)));
    void'(traffic.load(0, word_at(tiles[1], 1, 0)));
    wait_idle();

    // whole words in both banks beside a partial word, so that the open
    // block moves to the write-back buffer
    void'(traffic.store(0, word_at(tiles[2], 1, 0), 16'hFFFF, source.word()));
    void'(traffic.store(0, word_at(tiles[2], 1, 3), 16'hFFFF, source.word()));
    void'(traffic.store(0, word_at(tiles[2], 1, 6), 16'h00F0, source.word()));
    void'(traffic.load(0, word_at(tiles[2], 1, 5)));
    for (int block = 2; block < 6; block++) begin
      void'(traffic.store(0, word_at(tiles[2], block, block), 16'h0F00, source.word()));
    end
    void'(traffic.load(0, word_at(tiles[2], 1, 0)));
    void'(traffic.load(0, word_at(tiles[2], 1, 3)));
    wait_idle();

    // the other blocks are present ones, written whole
    void'(traffic.store(0, word_at(tiles[3], 1, 0), 16'hFFFF, source.word()));
    void'(traffic.load(0, word_at(tiles[3], 1, 5)));
    for (int block = 0; block < 4; block++) begin
      void'(traffic.store(0, word_at(present, block, 2), 16'hFFFF, source.word()));
    end
    void'(traffic.load(0, word_at(tiles[3], 1, 0)));
    wait_idle();

    // seven of the eight words, then a load of the eighth
    for (int word = 0; word < 7; word++) begin
      void'(traffic.store(0, word_at(tiles[4], 1, word), 16'hFFFF, source.word()));
    end
    void'(traffic.load(0, word_at(tiles[4], 1, 7)));
    for (int block = 2; block < 6; block++) begin
      void'(traffic.store(0, word_at(tiles[4], block, block), 16'h0F00, source.word()));
    end
    wait_idle();

    // the store that opens its tile
    void'(traffic.store(0, word_at(tiles[5], 1, 0), 16'hFFFF, source.word()));
    void'(traffic.load(0, word_at(tiles[5], 1, 5)));
    for (int block = 2; block < 6; block++) begin
      void'(traffic.store(0, word_at(tiles[5], block, block), 16'h0F00, source.word()));
    end
    void'(traffic.load(0, word_at(tiles[5], 1, 0)));
    wait_idle();
    cycles(50);

    for (int index = 0; index < 6; index++) begin
      for (int word = 0; word < 8; word++) begin
        void'(traffic.load(1 + index % 3, word_at(tiles[index], 1, word)));
      end
    end
    wait_idle();
    flush_and_check();
  endtask

  // Taking the eighth slot of a slice starts the cleaning of its least
  // recently used dirty tile, whose raw blocks then wait in the packer for
  // write credits. Loads of a present tile go back to back while the
  // encoder reads, and a CLEAR of the cleaned tile follows. The slice's
  // slots are all free after the flush before it, so its tiles take slots
  // 0 to 7 in order and the dirty one takes the slot given.
  task automatic background_cleaning(int slice, int dirty_slot);
    bit [29:0] dirty;
    bit [29:0] present;
    int present_slot;
    int written;

    phase = $sformatf("tiles, background cleaning in slice %0d", slice);
    present_slot = (dirty_slot + 1) % 7;
    for (int slot = 0; slot < 8; slot++) begin
      bit [29:0] tile;
      tile = tile_at(slice, 'hE00 + 2 * slot);

      // Credits return late from here on, so the encoder sends four blocks
      // and then holds the rest until about 90 cycles after the first beats.
      if (slot == 7) begin
        cycles(50);
        u_l2.credit_delay_min = 90;
        u_l2.credit_delay_max = 100;
      end
      if (slot == dirty_slot) begin
        dirty = tile;
        for (int block = 0; block < 8; block++) begin
          traffic.store_block(0, block_in_tile(dirty, block), traffic.raw_block());
        end
      end else if (slot == present_slot) begin
        present = tile;
        for (int block = 0; block < 8; block++) begin
          void'(traffic.load(1, word_at(present, block, block)));
        end
      end else begin
        void'(traffic.load(1, word_at(tile, 0, 0)));
      end
      wait_idle();
    end

    // Loads go before the encoder at the banks, so with nothing else in
    // the slice each one takes the uncontended 7 cycles.
    board.start_latency();
    for (int index = 0; index < 24; index++) begin
      void'(traffic.load(2, word_at(present, index % 8, (index * 3) % 8)));
    end
    wait_idle();
    board.latency_window = 1'b0;
    $display("tiles: %0d loads beside the encoder in slice %0d, the slowest in %0d cycles", board.latency_count,
             slice, board.latency_largest);
    if (board.latency_largest != 7) begin
      fail($sformatf("a load beside the encoder in slice %0d takes %0d cycles, expected 7", slice,
                     board.latency_largest));
    end

    // The CLEAR waits until the encoder has put the code of every block
    // that it holds into the slot, so every word reads CLEAR_COLOR.
    written = 0;
    for (int block = 0; block < 8; block++) begin
      written += int'(u_l2.written_sectors.exists(block_in_tile(dirty, block)));
    end
    $display("tiles: CLEAR of the cleaned tile in slice %0d with %0d of its 8 blocks written", slice, written);
    if (written == 8) begin
      fail($sformatf("the cleaned tile of slice %0d is written before its CLEAR, a bench fault", slice));
    end
    void'(traffic.clear(0, dirty));
    for (int block = 0; block < 8; block++) begin
      void'(traffic.load(0, word_at(dirty, block, 7 - block)));
    end
    wait_idle();
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = 8;
    flush_and_check();
  endtask

  // a load behind a waiting head

  // T0's cleaning sends at most 16 beats with every credit at home, and each
  // completion returns within 40 cycles. The metadata fetch of the ninth
  // tile and the refill of T7's block each wait at most 30 cycles for their
  // reads, and four slices share the write channel. Every load is therefore
  // answered within about 250 cycles of its acceptance, and the limit is 400.
  localparam int WAITING_HEAD_LIMIT = 400;
  longint answer_cycles [4];

  // one load a core, -1 for none
  task automatic answer_within(int orders [4], string what);
    bit waiting;
    int waited;
    for (int core = 0; core < 4; core++) begin
      answer_cycles[core] = -1;
    end
    waited = 0;
    do begin
      waiting = 1'b0;
      for (int core = 0; core < 4; core++) begin
        if (orders[core] < 0 || answer_cycles[core] >= 0) begin
          continue;
        end
        if (board.answered_at[core].exists(orders[core])) begin
          answer_cycles[core] = board.answered_at[core][orders[core]] - board.accepted_at[core][orders[core]];
        end else if (board.accepted_at[core].exists(orders[core]) &&
                     cycle - board.accepted_at[core][orders[core]] > WAITING_HEAD_LIMIT) begin
          fail($sformatf("%s: core %0d gets no answer %0d cycles after its load is accepted", what, core,
                         WAITING_HEAD_LIMIT));
          answer_cycles[core] = cycle - board.accepted_at[core][orders[core]];
        end else if (waited > 2 * WAITING_HEAD_LIMIT) begin
          fail($sformatf("%s: the load of core %0d is not accepted in %0d cycles", what, core, waited));
          answer_cycles[core] = waited;
        end else begin
          waiting = 1'b1;
        end
      end
      if (waiting) begin
        @(posedge clk);
        waited++;
      end
    end while (waiting);
  endtask

  // Core k works in a slice of its own. T0 to T6 are open and dirty, T0 the
  // least recently used, when four requests follow in consecutive cycles: a
  // whole word into T7, which takes the eighth slot and starts the cleaning
  // of T0, a pixel into word 2 of a present block, which leaves a pick on a
  // partly written word, a request that waits at the head for T0's cleaning
  // and a load of a present block. The waiting request is a CLEAR of T0 for
  // cores 0 and 2 and a store into a ninth tile for cores 1 and 3.
  task automatic run_waiting_head();
    int slices [4] = '{0, 3, 5, 6};
    bit [29:0] tiles [4][9];
    bit [35:0] probes [4][3];
    int first [4];
    int orders [4];
    int spread;
    string waiting;

    phase = "waiting head, start";
    start_run(32'h9000_0000, 32'h1122_3344);
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 9; index++) begin
        tiles[lane][index] = tile_at(slices[lane], 'h700 + 2 * index);
        traffic.preload_tile(u_l2.image, meta_base, tiles[lane][index]);
        for (int block = 0; block < 4; block++) begin
          traffic.preload_block(u_l2.image, meta_base, block_in_tile(tiles[lane][index], block),
                                1 + (block + index) % 2);
        end
      end
    end
    resync();

    phase = "waiting head, seven dirty tiles";
    for (int index = 0; index < 7; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int block = 0; block < 4; block++) begin
          void'(traffic.load(lane, word_at(tiles[lane][index], block, 0)));
        end
        for (int block = 0; block < 4; block++) begin
          void'(traffic.store(lane, word_at(tiles[lane][index], block, 1), 16'h00F0, source.word()));
        end
      end
    end
    wait_idle();
    cycles(100);

    phase = "waiting head, four requests";
    for (int lane = 0; lane < 4; lane++) begin
      probes[lane][0] = word_at(tiles[lane][7], 0, 0);
      probes[lane][1] = word_at(tiles[lane][1 + lane], lane, 2);
      first[lane] = traffic.store(lane, probes[lane][0], 16'hFFFF, source.word());
      void'(traffic.store(lane, probes[lane][1], 16'h0F00, source.word()));
      if (lane % 2 == 0) begin
        probes[lane][2] = word_at(tiles[lane][0], 5, 6);
        void'(traffic.clear(lane, tiles[lane][0]));
      end else begin
        probes[lane][2] = word_at(tiles[lane][8], 2, 4);
        void'(traffic.store(lane, probes[lane][2], 16'h000F, source.word()));
      end
      orders[lane] = traffic.load(lane, word_at(tiles[lane][6 - lane], (lane + 1) % 4, 3 + lane));
    end
    answer_within(orders, "the load behind the waiting head");
    for (int lane = 0; lane < 4; lane++) begin
      spread = int'(board.accepted_at[lane][orders[lane]] - board.accepted_at[lane][first[lane]]);
      waiting = lane % 2 == 0 ? "a CLEAR of T0" : "a store into a ninth tile";
      $display("waiting head: core %0d in slice %0d with %s, four requests accepted over %0d cycles, the load answered in %0d",
               lane, slices[lane], waiting, spread + 1, answer_cycles[lane]);
      if (spread != 3) begin
        fail($sformatf("core %0d: the four requests take %0d cycles at the port, not four in a row", lane,
                       spread + 1));
      end
    end

    // every request's word, read back by its core
    phase = "waiting head, read back";
    for (int probe = 0; probe < 3; probe++) begin
      for (int lane = 0; lane < 4; lane++) begin
        orders[lane] = traffic.load(lane, probes[lane][probe]);
      end
      answer_within(orders, "a load of a word that the four requests wrote");
    end
    flush_and_check();
  endtask

  // register port

  task automatic run_registers();
    bit [29:0] target;
    bit [29:0] cleared;
    bit [31:0] status;
    bit [31:0] first_base;
    bit [31:0] second_base;
    int order;
    longint released;
    logic [127:0] data;
    bit [7:0] unused [2] = '{8'h0D, 8'hFC};

    phase = "registers, reset values";
    start_run(32'h0, 32'h0);
    expect_register(REGISTER_CTRL, 32'h0, "after reset");
    expect_register(REGISTER_STATUS, STATUS_FLUSHED, "after reset");
    expect_register(REGISTER_CLEAR_COLOR, 32'h0, "after reset");
    expect_register(REGISTER_META_BASE, 32'h0, "after reset");
    foreach (unused[index]) begin
      expect_register(unused[index], 32'h0, "an unused address");
    end

    // read back, and writes that must change nothing
    phase = "registers, read back";
    set_clear_color(32'hDEAD_BEEF);
    expect_register(REGISTER_CLEAR_COLOR, 32'hDEAD_BEEF, "CLEAR_COLOR");
    set_meta_base(32'hC0FF_EE00);
    expect_register(REGISTER_META_BASE, 32'hC0FF_EE00, "META_BASE");
    write_register(REGISTER_CTRL, 32'hFFFF_FFFE);
    expect_register(REGISTER_CTRL, 32'h2, "CTRL with every bit but FLUSH written");
    write_register(REGISTER_CTRL, 32'h0);
    write_register(REGISTER_STATUS, 32'hFFFF_FFFF);
    expect_register(REGISTER_STATUS, STATUS_FLUSHED, "STATUS after a write to it");
    foreach (unused[index]) begin
      write_register(unused[index], 32'h5A5A_A5A5);
      expect_register(unused[index], 32'h0, "an unused address after a write");
    end
    expect_register(REGISTER_CLEAR_COLOR, 32'hDEAD_BEEF, "CLEAR_COLOR after writes elsewhere");

    // REJECTED once a core request has taken FLUSHED away
    phase = "registers, rejected while not flushed";
    first_base = 32'hB000_0000;
    set_meta_base(first_base);
    set_clear_color(32'h8040_2010);
    target = tile_at(0, 'h60);
    cleared = tile_at(3, 'h61);
    traffic.preload_tile(u_l2.image, meta_base, target);
    traffic.preload_tile(u_l2.image, meta_base, cleared);
    resync();
    order = traffic.load(0, word_at(target, 0, 0));
    wait_result(0, order, data);
    expect_register(REGISTER_STATUS, 32'h0, "after a core request");
    write_register(REGISTER_CLEAR_COLOR, 32'h1234_5678);
    expect_register(REGISTER_CLEAR_COLOR, 32'h8040_2010, "CLEAR_COLOR written while not flushed");
    expect_register(REGISTER_STATUS, STATUS_REJECTED, "after a rejected CLEAR_COLOR write");
    write_register(REGISTER_META_BASE, 32'hB100_0000);
    expect_register(REGISTER_META_BASE, first_base, "META_BASE written while not flushed");
    expect_register(REGISTER_STATUS, STATUS_REJECTED, "after a rejected META_BASE write");

    // REJECTED while a flush is under way, and requests held against it
    phase = "registers, rejected while busy";
    for (int block = 0; block < 8; block++) begin
      void'(traffic.store(block % 4, word_at(target, block, block), traffic.random_mask(), source.word()));
    end
    void'(traffic.clear(1, cleared));
    wait_idle();
    u_l2.hold_done = 1'b1;
    write_register(REGISTER_CTRL, 32'h1);
    expect_register(REGISTER_STATUS, STATUS_BUSY | STATUS_REJECTED, "while the flush waits for completions");
    write_register(REGISTER_CLEAR_COLOR, 32'h1111_1111);
    write_register(REGISTER_META_BASE, 32'h2222_2222);
    write_register(REGISTER_CTRL, 32'h1);
    expect_register(REGISTER_CTRL, 32'h0, "CTRL while busy");
    expect_register(REGISTER_STATUS, STATUS_BUSY | STATUS_REJECTED, "after writes while busy");
    expect_register(REGISTER_CLEAR_COLOR, 32'h8040_2010, "CLEAR_COLOR written while busy");
    order = traffic.load(2, word_at(target, 3, 3));
    cycles(150);
    if (board.accepted_at[2].exists(order)) begin
      fail("a core request is accepted while the flush waits for completions");
    end
    released = cycle;
    u_l2.hold_done = 1'b0;
    do begin
      read_register(REGISTER_STATUS, status);
    end while ((status & STATUS_BUSY) != 0 && cycle - released < 20000);
    wait_result(2, order, data);
    if (board.accepted_at[2][order] <= released) begin
      fail("the held request is accepted before the flush could complete");
    end
    expect_register(REGISTER_STATUS, STATUS_REJECTED, "after the flush and the held request");
    flush();
    expect_register(REGISTER_STATUS, STATUS_FLUSHED | STATUS_REJECTED, "after a flush");
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    board.stored_blocks.delete();
    resync();

    // Every fast-clear block reads a new CLEAR_COLOR, cleared before the
    // flush or after it.
    phase = "registers, new colour";
    set_clear_color(32'h0F1E_2D3C);
    expect_register(REGISTER_STATUS, STATUS_FLUSHED, "after an accepted CLEAR_COLOR write");
    resync();
    for (int word = 0; word < 64; word += 3) begin
      void'(traffic.load(word % 4, {cleared, 6'(word)}));
    end
    wait_idle();
    flush_and_check();

    // Metadata lines of the old META_BASE must not hit after a flush and a
    // new base.
    phase = "registers, new base";
    second_base = 32'hB100_0040;
    for (int word = 0; word < 64; word += 4) begin
      void'(traffic.load(word % 4, {target, 6'(word)}));
    end
    wait_idle();
    flush();
    set_meta_base(second_base);
    expect_register(REGISTER_META_BASE, second_base, "META_BASE after a flush");
    u_l2.image.write_metadata(metadata_address_of_tile(second_base, target), {16{CODE_RAW}}, 8'hFF);
    resync();
    for (int word = 0; word < 64; word += 4) begin
      void'(traffic.load(word % 4, {target, 6'(word + word / 16)}));
    end
    wait_idle();

    // FLUSHED falls at the reserved op too
    phase = "registers, reserved op";
    flush_and_check();
    void'(traffic.send(3, OP_RESERVED, word_at(target, 1, 1), 16'hFFFF, source.word(), 1'b0));
    wait_idle();
    cycles(20);
    expect_register(REGISTER_STATUS, 32'h0, "after a reserved op");

    empty_masks();
`ifdef REVISION_B
    minimum_base_cases();
`endif

    phase = "registers, end";
    flush_and_check();
  endtask

  // Stores with an empty mask go to a resident tile, in present and absent
  // blocks, to a tile that a CLEAR has just fast-cleared, to a fast-clear
  // tile of an earlier frame and to a tile that is not open, all in slice 0
  // and between ordinary stores to a fifth tile. Such a store changes
  // nothing, so none of those blocks may be written, every one keeps its
  // code through the flush, and the fast-clear blocks then read a new
  // CLEAR_COLOR.
  task automatic empty_masks();
    bit [29:0] quiet [4];
    bit [29:0] mixed;
    bit [3:0] codes [4][8];
    int kinds [8] = '{1, 2, 3, 0, 1, 2, 1, 3};
    int cleared_orders [4][$];
    int block_reads;
    int metadata_reads;

    phase = "registers, empty masks";
    flush_and_check();

    // resident, cleared, earlier frame, closed
    for (int index = 0; index < 4; index++) begin
      quiet[index] = tile_at(0, 'h68 + 2 * index);
    end
    mixed = tile_at(0, 'h70);
    for (int block = 0; block < 8; block++) begin
      traffic.preload_block(u_l2.image, meta_base, block_in_tile(quiet[0], block), kinds[block]);
      traffic.preload_block(u_l2.image, meta_base, block_in_tile(quiet[1], block), kinds[7 - block]);
      traffic.preload_block(u_l2.image, meta_base, block_in_tile(quiet[2], block), 0);
      traffic.preload_block(u_l2.image, meta_base, block_in_tile(quiet[3], block), kinds[(block + 3) % 8]);
    end
    foreach (quiet[index]) begin
      board.checked_tiles[quiet[index]] = 1'b1;
    end
    traffic.preload_tile(u_l2.image, meta_base, mixed);
    resync();
    for (int index = 0; index < 4; index++) begin
      for (int block = 0; block < 8; block++) begin
        codes[index][block] = index == 1 ? CODE_FAST_CLEAR :
                              code_in_image(u_l2.image, meta_base, block_in_tile(quiet[index], block));
      end
    end

    // Blocks 0 to 3 of the resident and earlier tiles and every block of the
    // mixed tile are made present, and the cleared tile takes a pixel in block 0.
    for (int block = 0; block < 8; block++) begin
      void'(traffic.load(0, word_at(mixed, block, 0)));
      if (block < 4) begin
        void'(traffic.load(0, word_at(quiet[0], block, 0)));
        void'(traffic.load(2, word_at(quiet[2], block, 0)));
      end
    end
    void'(traffic.clear(1, quiet[1]));
    void'(traffic.store(1, word_at(quiet[1], 0, 5), 16'h00F0, source.word()));
    void'(traffic.load(1, word_at(quiet[1], 0, 5)));
    wait_idle();
    cycles(50);
    block_reads = u_l2.block_reads[0];
    metadata_reads = u_l2.metadata_reads[0];

    // empty masks between ordinary stores
    for (int block = 0; block < 8; block++) begin
      void'(traffic.store(0, word_at(mixed, block, 1), 16'hFFFF >> block, source.word()));
      void'(traffic.store(0, word_at(quiet[0], block, block), 16'h0000, source.word()));
      void'(traffic.store(0, word_at(mixed, block, 1), 16'h0000, source.word()));
      void'(traffic.store(1, word_at(quiet[1], block, 5), 16'h0000, source.word()));
      void'(traffic.store(2, word_at(quiet[2], block, 7 - block), 16'h0000, source.word()));
      void'(traffic.store(3, word_at(quiet[3], block, block), 16'h0000, source.word()));
      void'(traffic.store(0, word_at(mixed, block, 2), 16'hFFFF, source.word()));
    end
    for (int word = 0; word < 8; word++) begin
      void'(traffic.store(0, word_at(quiet[0], 6, word), 16'h0000, source.word()));
      void'(traffic.store(2, word_at(quiet[2], 5, word), 16'h0000, source.word()));
      void'(traffic.store(1, word_at(quiet[1], 0, word), word == 3 ? 16'h0F00 : 16'h0000, source.word()));
    end
    for (int block = 0; block < 8; block++) begin
      void'(traffic.load(0, word_at(mixed, block, 1)));
      void'(traffic.load(0, word_at(mixed, block, 2)));
    end
    void'(traffic.load(1, word_at(quiet[1], 0, 3)));
    void'(traffic.load(1, word_at(quiet[1], 0, 5)));
    wait_idle();
    cycles(50);

    // Every block that takes ordinary stores here is present, and a store
    // with an empty mask writes no word that a refill would have to merge
    // under, so the slice reads no sector. The specification opens the
    // tile of a store that misses, so the metadata fetch is not judged.
    $display("registers: empty-mask stores read %0d sectors and %0d metadata words in slice 0",
             u_l2.block_reads[0] - block_reads, u_l2.metadata_reads[0] - metadata_reads);
    if (u_l2.block_reads[0] != block_reads) begin
      fail($sformatf("stores with an empty mask read %0d sectors of absent blocks in slice 0",
                     u_l2.block_reads[0] - block_reads));
    end

    // Block 0 of the cleared tile holds a pixel and is written. Every
    // other block took only empty masks.
    flush_and_check();
    for (int index = 0; index < 4; index++) begin
      for (int block = index == 1 ? 1 : 0; block < 8; block++) begin
        bit [32:0] block_address;
        bit [3:0] code;
        block_address = block_in_tile(quiet[index], block);
        code = code_in_image(u_l2.image, meta_base, block_address);
        if (code != codes[index][block]) begin
          fail($sformatf("block %h has code %0d after empty-mask stores, expected %0d", block_address, code,
                         codes[index][block]));
        end
      end
    end

    // The fast-clear blocks must read the new colour whatever the image
    // holds, so they are judged against CLEAR_COLOR and not the model.
    set_clear_color(32'h7755_3311);
    resync();
    for (int index = 0; index < 4; index++) begin
      for (int block = 0; block < 8; block++) begin
        if (index == 2 || (index == 1 && block > 0)) begin
          cleared_orders[index].push_back(traffic.probe(index, word_at(quiet[index], block, block)));
        end else begin
          void'(traffic.load(index, word_at(quiet[index], block, block)));
        end
        void'(traffic.load(index, word_at(quiet[index], block, 5)));
      end
    end
    for (int index = 1; index < 3; index++) begin
      foreach (cleared_orders[index][position]) begin
        logic [127:0] seen;
        wait_result(index, cleared_orders[index][position], seen);
        if (seen !== {4{clear_color}}) begin
          fail($sformatf("a fast-clear block of tile %h reads %h after CLEAR_COLOR changed, expected %h",
                         quiet[index], seen, {4{clear_color}}));
        end
      end
    end
    wait_idle();
  endtask

`ifdef REVISION_B
  // Pixel "to" of a block takes the value of pixel "from", which keeps
  // every channel's minimum, maximum and difference from pixel 0 when
  // "from" is 1 or 2 and "to" is above 2.
  function automatic void copy_pixel(int core, bit [32:0] block_address, block_t data, int from, int to);
    word_t value;
    value = '0;
    value[32 * (to % 4) +: 32] = data[32 * from +: 32];
    void'(traffic.store(core, {block_address, 3'(to / 4)}, 16'h000F << (4 * (to % 4)), value));
  endfunction

  function automatic void expect_choice(block_t block, bit narrower, string what);
    encoding_t encoding;
    encoding = codec::encode_block(block, 1'b1);
    if ((encoding.base_select != 4'b0000) != narrower) begin
      fail($sformatf("%s has base select bits %b, a bench fault", what, encoding.base_select));
    end
  endfunction

  // CTRL.MIN_BASE in every slice. Blocks written with the bit set keep
  // their headers once it is cleared, and blocks of either format are
  // loaded, partly written and encoded again under the other setting. A
  // flush written as 0x1 clears the bit, and the bit changes four times
  // in random traffic with background cleaning.
  task automatic minimum_base_cases();
    bit [29:0] surface [8];
    bit [29:0] plain [8];
    bit [29:0] flushed [2];
    bit [29:0] tiles [$];
    block_t chosen [$];
    block_t surface_data [8][5];
    block_t plain_data [8][2];
    block_t kept [8][5];
    bit [3:0] kept_codes [8][5];
    int narrower [4] = '{1, 2, 13, 14};
    int tie [6] = '{0, 5, 7, 9, 11, 15};
    bit [31:0] status;
    longint started;

    // surfaces written with the bit set: narrower, tie, wider, four sectors
    // narrowed, raw unless narrowed
    phase = "registers, MIN_BASE written";
    chosen_blocks(chosen);
    set_minimum_base(1'b1);
    expect_register(REGISTER_CTRL, 32'h2, "MIN_BASE set");
    for (int slice = 0; slice < 8; slice++) begin
      surface[slice] = tile_at(slice, 'hD40 + 8 * slice);
      plain[slice] = tile_at(slice, 'hD80 + 8 * slice);
      surface_data[slice][0] = chosen[narrower[slice % 4]];
      surface_data[slice][1] = chosen[tie[slice % 6]];
      surface_data[slice][2] = chosen[3];
      surface_data[slice][3] = traffic.narrowed_four_sector_block();
      surface_data[slice][4] = traffic.raw_unless_minimum_block();
      expect_choice(surface_data[slice][0], 1'b1, "a narrower chosen block");
      expect_choice(surface_data[slice][1], 1'b0, "a tied chosen block");
      expect_choice(surface_data[slice][2], 1'b0, "the wider chosen block");
      expect_choice(surface_data[slice][3], 1'b1, "a narrowed four-sector block");
      if (codec::encode_block(surface_data[slice][4], 1'b0).code != CODE_RAW ||
          codec::encode_block(surface_data[slice][4], 1'b1).code != 4'd4) begin
        fail("a block meant to be raw only in revision A's format is not, a bench fault");
      end
      for (int block = 0; block < 5; block++) begin
        traffic.store_block((slice + block) % 4, block_in_tile(surface[slice], block), surface_data[slice][block]);
      end
    end
    flush_and_check();
    expect_register(REGISTER_CTRL, 32'h2, "after a flush written as 0x3");
    for (int slice = 0; slice < 8; slice++) begin
      for (int block = 0; block < 5; block++) begin
        kept[slice][block] = u_l2.image.read_block(block_in_tile(surface[slice], block));
        kept_codes[slice][block] = code_in_image(u_l2.image, meta_base, block_in_tile(surface[slice], block));
      end
    end

    // cleared and flushed, the surfaces keep revision B's headers
    phase = "registers, MIN_BASE cleared";
    set_minimum_base(1'b0);
    expect_register(REGISTER_CTRL, 32'h0, "MIN_BASE cleared");
    wait_idle();
    flush();
    if (u_l2.written_sectors.size() != 0) begin
      fail($sformatf("a flush with nothing stored writes %0d blocks after MIN_BASE was cleared",
                     u_l2.written_sectors.size()));
    end
    for (int slice = 0; slice < 8; slice++) begin
      for (int block = 0; block < 5; block++) begin
        bit [32:0] block_address;
        block_address = block_in_tile(surface[slice], block);
        if (u_l2.image.read_block(block_address) != kept[slice][block] ||
            code_in_image(u_l2.image, meta_base, block_address) != kept_codes[slice][block]) begin
          fail($sformatf("block %h changes in the L2 when MIN_BASE is cleared and nothing is stored",
                         block_address));
        end
      end
      if (kept[slice][0][51:48] == 4'b0000) begin
        fail($sformatf("block %h, written with MIN_BASE set, has no base select bit",
                       block_in_tile(surface[slice], 0)));
      end
    end
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    resync();

    // revision B's blocks loaded and partly written with the bit at 0, and
    // plain blocks written in revision A's format
    phase = "registers, MIN_BASE blocks encoded again at 0";
    for (int slice = 0; slice < 8; slice++) begin
      for (int block = 0; block < 5; block++) begin
        void'(traffic.load((slice + block + 1) % 4, word_at(surface[slice], block, (slice + block) % 8)));
      end
    end
    wait_idle();
    for (int slice = 0; slice < 8; slice++) begin
      copy_pixel(slice % 4, block_in_tile(surface[slice], 0), surface_data[slice][0], 1, 9);
      copy_pixel(slice % 4, block_in_tile(surface[slice], 3), surface_data[slice][3], 2, 13);
      copy_pixel(slice % 4, block_in_tile(surface[slice], 4), surface_data[slice][4], 1, 30);
      plain_data[slice][0] = traffic.narrowed_four_sector_block();
      plain_data[slice][1] = traffic.raw_unless_minimum_block();
      for (int block = 0; block < 2; block++) begin
        traffic.store_block((slice + block + 2) % 4, block_in_tile(plain[slice], block), plain_data[slice][block]);
      end
    end
    flush_and_check();

    // revision A's blocks loaded and partly written with the bit set
    phase = "registers, plain blocks encoded again with MIN_BASE";
    set_minimum_base(1'b1);
    for (int slice = 0; slice < 8; slice++) begin
      for (int block = 0; block < 2; block++) begin
        void'(traffic.load((slice + block) % 4, word_at(plain[slice], block, 7 - block)));
      end
    end
    wait_idle();
    for (int slice = 0; slice < 8; slice++) begin
      for (int block = 0; block < 2; block++) begin
        copy_pixel((slice + block) % 4, block_in_tile(plain[slice], block), plain_data[slice][block], 1 + block,
                   5 + 7 * block);
      end
      copy_pixel(slice % 4, block_in_tile(surface[slice], 1), surface_data[slice][1], 2, 20);
      copy_pixel(slice % 4, block_in_tile(surface[slice], 2), surface_data[slice][2], 1, 27);
    end
    flush_and_check();

    // A flush written as 0x1 clears the bit. The blocks dirty then may
    // take either format, and stores after it take revision A's.
    phase = "registers, flush written as 0x1";
    for (int index = 0; index < 2; index++) begin
      flushed[index] = tile_at(7 * index, 'hDC0 + index);
      for (int block = 0; block < 2; block++) begin
        traffic.store_block(block % 4, block_in_tile(flushed[index], block), traffic.narrowed_four_sector_block());
      end
    end
    wait_idle();
    started = cycle;
    write_register(REGISTER_CTRL, 32'h1);
    board.minimum_base_change(started, 1'b0);
    minimum_base = 1'b0;
    do begin
      read_register(REGISTER_STATUS, status);
      if (cycle - started > 10000) begin
        fail($sformatf("flush written as 0x1 not done after 10000 cycles, STATUS %h", status));
        break;
      end
    end while ((status & (STATUS_BUSY | STATUS_FLUSHED)) != STATUS_FLUSHED);
    expect_register(REGISTER_CTRL, 32'h0, "after a flush written as 0x1");
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    board.stored_blocks.delete();
    resync();
    for (int index = 0; index < 2; index++) begin
      for (int block = 0; block < 2; block++) begin
        traffic.store_block((index + block) % 4, block_in_tile(flushed[index], block),
                            traffic.narrowed_four_sector_block());
      end
    end
    flush_and_check();

    // Ten tiles in slice 6 keep its slots cleaning in the background while
    // the bit changes. Blocks dirty at a change may take either format, and
    // every pixel is checked.
    phase = "registers, MIN_BASE in mid-traffic";
    for (int index = 0; index < 12; index++) begin
      tiles.push_back(tile_at(index < 10 ? 6 : 2, 'hE40 + index));
      if (index % 3 != 2) begin
        traffic.preload_tile(u_l2.image, meta_base, tiles[index]);
      end
    end
    resync();
    minimum_base_changing = 1'b1;
    fork
      begin
        for (int change = 0; change < 4; change++) begin
          cycles(source.between(80, 280));
          set_minimum_base(!minimum_base);
          $display("registers: MIN_BASE %0d from cycle %0d, with %0d requests queued and %0d blocks stored",
                   minimum_base, cycle, queued_requests(), board.stored_blocks.size());
        end
        minimum_base_changing = 1'b0;
      end
    join_none
    random_requests(tiles, 0, 16);
    while (minimum_base_changing) begin
      @(posedge clk);
    end
    wait_idle();
    flush_and_check();
  endtask
`endif

  // encoder and decoder

  // The blocks of the model's vectors, which are a tie of the two bases,
  // narrower and wider minimum bases and each sector-count boundary S = 6/7,
  // 14/15, 22/23 and 30/31, then a full range of 100 to 116 with pixel 0 at
  // 116 and a block that revision B narrows in every channel.
  function automatic void chosen_blocks(ref block_t blocks [$]);
    int values [16][12] = '{
      '{116, 100, 116, 7, 7, 7, 7, 7, 7, 7, 7, 7},
      '{115, 100, 115, 7, 7, 7, 7, 7, 7, 7, 7, 7},
      '{100, 100, 200, 7, 7, 7, 7, 7, 7, 7, 7, 7},
      '{0, 255, 1, 7, 7, 7, 7, 7, 7, 7, 7, 7},
      '{128, 128, 128, 128, 128, 128, 128, 128, 128, 128, 128, 128},
      '{128, 126, 128, 128, 126, 128, 128, 127, 128, 128, 127, 128},
      '{128, 126, 128, 128, 126, 128, 128, 126, 128, 128, 127, 128},
      '{128, 120, 128, 128, 120, 128, 128, 124, 128, 128, 124, 128},
      '{128, 120, 128, 128, 120, 128, 128, 120, 128, 128, 124, 128},
      '{128, 96, 128, 128, 96, 128, 128, 112, 128, 128, 112, 128},
      '{128, 96, 128, 128, 96, 128, 128, 96, 128, 128, 112, 128},
      '{128, 0, 128, 128, 0, 128, 128, 64, 128, 128, 64, 128},
      '{128, 0, 128, 128, 0, 128, 128, 0, 128, 128, 64, 128},
      '{5, 4, 5, 32, 32, 33, 51, 51, 51, 68, 68, 68},
      '{10, 3, 10, 0, 0, 0, 0, 0, 0, 0, 0, 0},
      '{140, 130, 135, 90, 80, 85, 250, 240, 245, 33, 23, 28}
    };
    block_t block;
    blocks.delete();
    foreach (values[index]) begin
      blocks.push_back(traffic.three_value_block(values[index]));
    end
    block = blocks[0];
    for (int pixel = 1; pixel < 32; pixel++) begin
      block[32 * pixel +: 8] = 8'(100 + pixel % 17);
    end
    blocks[15] = block;
  endfunction

  task automatic run_codec();
    bit [29:0] decoded [2];
    bit [29:0] encoded [4];
    block_t blocks [$];

    phase = "codec, start";
    start_run(32'hC000_0000, 32'h5566_7788);
    chosen_blocks(blocks);

    // every code in the L2, read back through refills
    phase = "codec, decode";
    for (int index = 0; index < 2; index++) begin
      decoded[index] = tile_at(5, 'h700 + index);
      for (int block = 0; block < 8; block++) begin
        bit [32:0] block_address;
        int kind;
        block_address = block_in_tile(decoded[index], block);
        kind = (8 * index + block) % 5;
        if (kind < 4) begin
          traffic.preload_block(u_l2.image, meta_base, block_address, kind);
        end else begin
          encoding_t encoding;
          encoding = codec::encode_block(blocks[(8 * index + block) % 16], revision_b && block % 2 == 1);
          u_l2.image.place_block(meta_base, block_address, encoding.code, encoding.stream);
        end
      end
      board.checked_tiles[decoded[index]] = 1'b1;
    end
    resync();
    for (int index = 0; index < 2; index++) begin
      for (int word = index; word < 64; word += 2) begin
        void'(traffic.load(word % 4, {decoded[index], 6'(word)}));
      end
    end
    wait_idle();

    // The chosen blocks stored whole, with MIN_BASE off and then on. Only
    // loads precede each change of MIN_BASE, so no dirty block straddles it.
    for (int pass = 0; pass < 2; pass++) begin
      phase = pass == 0 ? "codec, encode" : "codec, encode with MIN_BASE";
      set_minimum_base(pass == 1);
      for (int index = 0; index < 16; index++) begin
        traffic.store_block(index % 4, block_in_tile(tile_at(6, 'h710 + 2 * pass + index / 8), index % 8),
                            blocks[index]);
      end
      for (int index = 0; index < 8; index++) begin
        int spread [4];
        for (int channel = 0; channel < 4; channel++) begin
          spread[channel] = source.below(9);
        end
        traffic.store_block(index % 4, block_in_tile(tile_at(7, 'h720 + 2 * pass + index / 8), index % 8),
                            source.spread_block(spread));
      end
      flush_and_check();
      for (int index = 0; index < 2; index++) begin
        for (int word = pass; word < 64; word += 4) begin
          void'(traffic.load(word % 4, {tile_at(6, 'h710 + 2 * pass + index), 6'(word)}));
          void'(traffic.load((word + 1) % 4, {tile_at(7, 'h720 + 2 * pass + index), 6'(word)}));
        end
      end
      wait_idle();
    end
    set_minimum_base(1'b0);

    // Partial stores into compressed blocks that the first flush closed, which
    // must be refilled, merged and encoded again.
    phase = "codec, merge";
    for (int index = 0; index < 1; index++) begin
      for (int block = 0; block < 8; block++) begin
        for (int count = 0; count < 3; count++) begin
          void'(traffic.store(block % 4, word_at(decoded[index], block, source.below(8)), traffic.random_mask(),
                              traffic.themed_word(decoded[index])));
        end
      end
    end
    traffic.store_block(0, block_in_tile(decoded[1], 1), traffic.raw_block());
    traffic.store_block(1, block_in_tile(decoded[1], 2), blocks[4]);
    traffic.store_block(2, block_in_tile(decoded[1], 3), traffic.four_sector_block());
    wait_idle();
    flush_and_check();
    for (int index = 0; index < 2; index++) begin
      for (int word = index; word < 64; word += 5) begin
        void'(traffic.load(word % 4, {decoded[index], 6'(word)}));
      end
    end
    wait_idle();

    phase = "codec, end";
    flush_and_check();
    codec_every_slice();
  endtask

  // every slice

  // Pixel 0 is the base. Pixels 1 and 2 take the two ends of the channel's
  // signed width and the rest fall between, so that the width is exact.
  function automatic block_t width_block(int widths [4]);
    block_t block;
    for (int channel = 0; channel < 4; channel++) begin
      bit [7:0] base;
      int width;
      width = widths[channel];
      base = 8'(source.next());
      for (int pixel = 0; pixel < 32; pixel++) begin
        int difference;
        if (width == 0 || pixel == 0) begin
          difference = 0;
        end else if (pixel == 1) begin
          difference = -(1 << (width - 1));
        end else if (pixel == 2) begin
          difference = (1 << (width - 1)) - 1;
        end else begin
          difference = source.between(-(1 << (width - 1)), (1 << (width - 1)) - 1);
        end
        block[8 * (4 * pixel + channel) +: 8] = base + 8'(difference);
      end
    end
    return block;
  endfunction

  // Each channel takes one difference besides 0: +1, -1, -2 or +2, which
  // need widths 2, 1, 2 and 3.
  function automatic block_t step_block(int first);
    int steps [4] = '{1, -1, -2, 2};
    block_t block;
    for (int channel = 0; channel < 4; channel++) begin
      bit [7:0] base;
      int step;
      step = steps[(first + channel) % 4];
      base = 8'(source.next());
      for (int pixel = 0; pixel < 32; pixel++) begin
        bit [7:0] value;
        value = base;
        if (pixel == 1 || (pixel > 1 && source.chance(50))) begin
          value = base + 8'(step);
        end
        block[8 * (4 * pixel + channel) +: 8] = value;
      end
    end
    return block;
  endfunction

  function automatic void expect_widths(block_t block, int widths [4]);
    encoding_t encoding;
    encoding = codec::encode_block(block, 1'b0);
    for (int channel = 0; channel < 4; channel++) begin
      if (int'(encoding.width[channel]) != widths[channel]) begin
        fail($sformatf("a chosen block has width %0d in channel %0d, meant %0d, a bench fault",
                       encoding.width[channel], channel, widths[channel]));
      end
    end
  endfunction

  // The codec run ends with these cases in every slice. The tiles are
  // placed after the run's last flush.
  task automatic codec_every_slice();
    bit [29:0] first [8];
    bit [29:0] widths [8];
    bit [29:0] steps [8];
    // widths of blocks 1 to 7, -1 for a fast-clear block
    int kept [7][4] = '{
      '{-1, -1, -1, -1},
      '{1, 1, 1, 1},
      '{3, 3, 3, 3},
      '{-1, -1, -1, -1},
      '{5, 5, 4, 4},
      '{7, 7, 7, 7},
      '{2, 2, 2, 0}
    };
    int zero [4] = '{0, 0, 0, 0};

    phase = "codec, every slice";
    for (int slice = 0; slice < 8; slice++) begin
      first[slice] = tile_at(slice, 'hB00 + 8 * slice);
      widths[slice] = tile_at(slice, 'hB40 + 8 * slice);
      steps[slice] = tile_at(slice, 'hB80 + 8 * slice);
      for (int block = 0; block < 8; block++) begin
        encoding_t encoding;
        int spread [4];
        if (block == 0) begin
          spread = '{3, 4, 2, 1};
        end else begin
          spread = kept[block - 1];
        end
        if (spread[0] < 0) begin
          u_l2.image.place_block(meta_base, block_in_tile(first[slice], block), CODE_FAST_CLEAR, '0);
        end else begin
          encoding = codec::encode_block(width_block(spread), 1'b0);
          u_l2.image.place_block(meta_base, block_in_tile(first[slice], block), encoding.code, encoding.stream);
        end
      end
      board.checked_tiles[first[slice]] = 1'b1;
    end
    resync();

    // A tile that takes slot 0 after a flush has one block encoded raw, and
    // then another block encoded to one sector. The codes of its other
    // blocks, none of them raw, must stay as they were.
    phase = "codec, first slot";
    for (int slice = 0; slice < 8; slice++) begin
      traffic.store_block(slice % 4, block_in_tile(first[slice], 0), traffic.raw_block());
    end
    wait_idle();
    flush_and_check();
    for (int slice = 0; slice < 8; slice++) begin
      traffic.store_block(slice % 4, block_in_tile(first[slice], 7), width_block(zero));
    end
    wait_idle();

    // Every width in every channel, and the single steps, stored whole in
    // every slice. The flush checks their encoding bit for bit.
    phase = "codec, every width";
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 13; index++) begin
        block_t block;
        int spread [4];
        int step_widths [4] = '{2, 1, 2, 3};
        bit [32:0] block_address;
        if (index < 9) begin
          for (int channel = 0; channel < 4; channel++) begin
            spread[channel] = (slice + index + channel) % 9;
          end
          block = width_block(spread);
        end else begin
          for (int channel = 0; channel < 4; channel++) begin
            spread[channel] = step_widths[(index - 9 + channel) % 4];
          end
          block = step_block(index - 9);
        end
        expect_widths(block, spread);
        block_address = index < 8 ? block_in_tile(widths[slice], index) : block_in_tile(steps[slice], index - 8);
        traffic.store_block((slice + index) % 4, block_address, block);
      end
    end
    wait_idle();
    flush_and_check();

    // the same blocks refilled through every slice's decoder
    phase = "codec, refill in every slice";
    for (int slice = 0; slice < 8; slice++) begin
      for (int index = 0; index < 13; index++) begin
        bit [29:0] tile;
        tile = index < 8 ? widths[slice] : steps[slice];
        for (int word = index % 4; word < 8; word += 4) begin
          void'(traffic.load((slice + index + word) % 4, word_at(tile, index % 8, word)));
        end
      end
      void'(traffic.load(slice % 4, word_at(first[slice], slice % 8, 7 - slice % 8)));
    end
    wait_idle();

    // uncontended load hits in every slice
    phase = "codec, load hits in every slice";
    cycles(50);
    for (int slice = 0; slice < 8; slice++) begin
      board.start_latency();
      for (int index = 0; index < 2; index++) begin
        int order;
        logic [127:0] data;
        order = traffic.load((slice + index) % 4, word_at(widths[slice], index, 2 * index + 1));
        wait_result((slice + index) % 4, order, data);
      end
      board.latency_window = 1'b0;
      if (board.latency_largest > 8) begin
        fail($sformatf("a load hit in slice %0d takes %0d cycles", slice, board.latency_largest));
      end
    end

    flush_and_check();
  endtask

  // Flushes, and expects a sector write of blocks 0 to count - 1 of the
  // tile and, only where a code changed, a metadata write of its slice.
  task automatic flush_expecting(bit [29:0] tile, int count, bit code_changed);
    int slice;
    int earlier;
    int metadata_writes;
    slice = int'(slice_of_tile(tile));
    wait_idle();
    earlier = u_l2.metadata_writes[slice];
    flush();
    metadata_writes = u_l2.metadata_writes[slice] - earlier;
    $display("tiles: the flush writes %0d metadata words in slice %0d", metadata_writes, slice);
    for (int block = 0; block < count; block++) begin
      if (!u_l2.written_sectors.exists(block_in_tile(tile, block))) begin
        fail($sformatf("block %h is stored again and the flush writes none of its sectors",
                       block_in_tile(tile, block)));
      end
    end
    if (code_changed && metadata_writes == 0) begin
      fail($sformatf("slice %0d writes no metadata word though a block of tile %h took a new code", slice, tile));
    end
    if (!code_changed && metadata_writes != 0) begin
      fail($sformatf("slice %0d writes %0d metadata words though every block of tile %h kept its code", slice,
                     metadata_writes, tile));
    end
    board.check_image(u_l2.image, u_l2.written_sectors, u_l2.written_at, meta_base, revision_b);
    board.stored_blocks.delete();
    resync();
  endtask

  // Blocks stored again that keep their codes are written, and their
  // metadata word is not. They are the same data stored whole, another raw
  // block, one pixel merged into a refilled block and another block of the
  // same widths. The word is written once a block's code changes.
  task automatic unchanged_codes(int slice);
    bit [29:0] tile;
    block_t same;
    block_t merged;
    bit [35:0] address;
    word_t value;
    int pixel;
    int two_sectors [4] = '{3, 3, 2, 2};
    int one_sector [4] = '{1, 2, 1, 0};

    phase = "tiles, unchanged codes";
    tile = tile_at(slice, 'hF00);
    same = width_block(one_sector);
    merged = width_block(two_sectors);
    traffic.store_block(0, block_in_tile(tile, 0), same);
    traffic.store_block(1, block_in_tile(tile, 1), traffic.raw_block());
    traffic.store_block(2, block_in_tile(tile, 2), merged);
    traffic.store_block(3, block_in_tile(tile, 3), width_block(one_sector));
    flush_expecting(tile, 4, 1'b1);

    // Pixel 5 takes the value of pixel 1 or 2, which hold the ends of each
    // channel's width, so the widths stay as they were.
    pixel = merged[32 * 5 +: 32] == merged[32 * 1 +: 32] ? 2 : 1;
    address = word_at(tile, 2, 1);
    value = '0;
    value[32 +: 32] = merged[32 * pixel +: 32];
    traffic.store_block(0, block_in_tile(tile, 0), same);
    traffic.store_block(1, block_in_tile(tile, 1), traffic.raw_block());
    void'(traffic.store(2, address, 16'h00F0, value));
    traffic.store_block(3, block_in_tile(tile, 3), width_block(one_sector));
    flush_expecting(tile, 4, 1'b0);

    // block 3 from one sector to raw
    traffic.store_block(0, block_in_tile(tile, 0), same);
    traffic.store_block(3, block_in_tile(tile, 3), traffic.raw_block());
    flush_expecting(tile, 1, 1'b1);
  endtask

  // The tiles run ends with eight tiles in each slice, cleared and then
  // given one pixel near CLEAR_COLOR in every block, so that most blocks
  // take one sector. All of them are cleaned together in the flush, and the
  // encoders wait for the write channel.
  task automatic tiles_every_slice();
    bit [29:0] slots [8][8];

    phase = "tiles, eight slots in every slice";
    for (int slice = 0; slice < 8; slice++) begin
      for (int slot = 0; slot < 8; slot++) begin
        slots[slice][slot] = tile_at(slice, 'hC00 + 'h40 * slot + 8 * slice);
        void'(traffic.clear(slice % 4, slots[slice][slot]));
      end
    end
    for (int block = 0; block < 8; block++) begin
      for (int slot = 0; slot < 8; slot++) begin
        for (int slice = 0; slice < 8; slice++) begin
          bit [31:0] pixel;
          int position;
          for (int channel = 0; channel < 4; channel++) begin
            pixel[8 * channel +: 8] = clear_color[8 * channel +: 8] + 8'(source.between(-2, 1));
          end
          position = source.below(4);
          void'(traffic.store(slice % 4, word_at(slots[slice][slot], block, source.below(8)), 16'h000F << (4 * position),
                              {4{pixel}}));
        end
      end
    end
    wait_idle();
    flush_and_check();
  endtask

  // resets

  event core_reset_start;
  event register_reset_start;
  realtime core_reset_after;
  realtime register_reset_after;
  bit core_pulse_done = 1'b1;
  bit register_pulse_done = 1'b1;
  bit request_at_rise;
  realtime core_rise_time;
  longint core_rise_cycle;
  realtime request_changed;

  always @(reg_req) begin
    request_changed = $realtime;
  end

  always begin
    @(core_reset_start);
    core_pulse_done = 1'b0;
    #(core_reset_after);
    rst_n = 1'b0;
    #(core_reset_length);
    request_at_rise = reg_req;
    core_rise_time = $realtime;
    core_rise_cycle = cycle;
    rst_n = 1'b1;
    core_pulse_done = 1'b1;
  end

  always begin
    @(register_reset_start);
    register_pulse_done = 1'b0;
    #(register_reset_after);
    reg_rst_n = 1'b0;
    #(register_reset_length);
    reg_rst_n = 1'b1;
    register_pulse_done = 1'b1;
  end

  // the registers as rst_n leaves them
  function automatic void registers_reset();
    meta_base = '0;
    clear_color = '0;
    minimum_base = 1'b0;
    board.minimum_base_reset();
    u_l2.meta_base = '0;
  endfunction

  // Requests and loads under way when rst_n falls are lost once the
  // design's synchronized reset acts, eight cycles later. The model then
  // starts again from what the L2 holds.
  task automatic settle_and_drop();
    image_comparable = 1'b0;
    cycles(8);
    drop_cores();
    registers_reset();
    board.stored_blocks.delete();
    resync();
  endtask

  task automatic wait_pulses();
    while (!core_pulse_done || !register_pulse_done) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  // ports that hold requests through a reset, and their first acceptance
  task automatic check_first_acceptance(longint risen);
    longint accepted [4];
    accepted[0] = u_core0.first_accept_after_reset;
    accepted[1] = u_core1.first_accept_after_reset;
    accepted[2] = u_core2.first_accept_after_reset;
    accepted[3] = u_core3.first_accept_after_reset;
    for (int core = 0; core < 4; core++) begin
      if (accepted[core] < 0) begin
        fail($sformatf("core %0d holds a request but none is accepted after rst_n rose", core));
      end else if (accepted[core] - risen < 64) begin
        fail($sformatf("core %0d request accepted %0d cycles after rst_n rose, inside the 64-cycle tag clear", core,
                       accepted[core] - risen));
      end
    end
    $display("resets: first requests accepted %0d, %0d, %0d and %0d cycles after rst_n rose", accepted[0] - risen,
             accepted[1] - risen, accepted[2] - risen, accepted[3] - risen);
  endtask

  function automatic void reset_first_acceptance();
    u_core0.first_accept_after_reset = -1;
    u_core1.first_accept_after_reset = -1;
    u_core2.first_accept_after_reset = -1;
    u_core3.first_accept_after_reset = -1;
  endfunction

  // one request a core, held at its port from inside the reset
  function automatic void first_requests(int trial);
    for (int core = 0; core < 4; core++) begin
      bit [29:0] tile;
      bit [35:0] address;
      present_in_reset[core] = 1'b1;
      tile = tile_at(core + 2 * trial, 'hA00 + core);
      address = word_at(tile, trial, core);
      if ((core + trial) % 2 == 0) begin
        void'(traffic.store(core, address, 16'hFFFF, source.word()));
        void'(traffic.load(core, address));
      end else begin
        void'(traffic.load(core, address));
        void'(traffic.store(core, address, traffic.random_mask(), source.word()));
        void'(traffic.load(core, address));
      end
    end
  endfunction

  task automatic run_core_reset();
    bit [29:0] tiles [$];
    bit [31:0] base;
    bit [31:0] colour;
    longint risen;
    int waited;
    int cleaned;

    phase = "core reset, start";
    base = 32'h8800_0000;
    colour = 32'h0102_0304;
    start_run(base, colour);
    for (int index = 0; index < 12; index++) begin
      tiles.push_back(tile_at(1, 'h900 + index));
    end
    for (int index = 0; index < 10; index++) begin
      tiles.push_back(tile_at(2, 'h920 + index));
    end
    foreach (tiles[index]) begin
      if (index % 2 == 0) begin
        traffic.preload_tile(u_l2.image, meta_base, tiles[index]);
      end
    end
    resync();

    // rst_n alone with reads, writes and completions outstanding
    phase = "core reset, in mid traffic";
    random_settings();
    u_l2.read_latency_min = 20;
    u_l2.read_latency_max = 80;
    u_l2.done_delay_min = 20;
    u_l2.done_delay_max = 80;
    random_requests(tiles, 0, 45);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (waited < 20000 && (u_l2.outstanding_reads() == 0 || u_l2.outstanding_writes() == 0 ||
                                  board.outstanding_loads() == 0 || waited < 600));
    $display("core reset: rst_n falls with %0d reads, %0d write beats and %0d loads outstanding",
             u_l2.outstanding_reads(), u_l2.outstanding_writes(), board.outstanding_loads());
    if (u_l2.outstanding_reads() == 0 || u_l2.outstanding_writes() == 0) begin
      fail("the traffic never had reads and writes outstanding together");
    end
    #(source.below(900) * 1ps);
    core_reset_after = 0;
    -> core_reset_start;
    wait (rst_n === 1'b0);
    $display("core reset: rst_n falls at cycle %0d", cycle);
    settle_and_drop();
    wait_pulses();
    risen = core_rise_cycle;
    wait_ready_after_reset();
    if (cycle - risen < 64) begin
      fail($sformatf("core ports ready %0d cycles after rst_n rose, inside the 64-cycle tag clear", cycle - risen));
    end
    expect_register(REGISTER_CTRL, 32'h0, "after rst_n");
    expect_register(REGISTER_STATUS, STATUS_FLUSHED, "after rst_n");
    expect_register(REGISTER_CLEAR_COLOR, 32'h0, "after rst_n");
    expect_register(REGISTER_META_BASE, 32'h0, "after rst_n");
    set_meta_base(base);
    set_clear_color(colour);
    random_settings();
    u_l2.read_latency_min = 2;
    u_l2.read_latency_max = 12;
    resync();

    // the same blocks refilled from what the L2 kept
    phase = "core reset, refill after it";
    foreach (tiles[index]) begin
      for (int block = index % 4; block < 8; block += 4) begin
        void'(traffic.load((index + block) % 4, word_at(tiles[index], block, (index + block) % 8)));
      end
    end
    wait_idle();
    random_requests(tiles, 1, 12);
    wait_idle();
    flush_and_check();

    // requests held at the ports from inside the reset
    for (int trial = 0; trial < 2; trial++) begin
      phase = $sformatf("core reset, first access %0d", trial);
      #(source.below(900) * 1ps);
      core_reset_after = 0;
      -> core_reset_start;
      wait (rst_n === 1'b0);
      settle_and_drop();
      reset_first_acceptance();
      first_requests(trial);
      wait_pulses();
      wait_idle();
      risen = core_rise_cycle;
      check_first_acceptance(risen);
      for (int core = 0; core < 4; core++) begin
        present_in_reset[core] = 1'b0;
      end
      flush_and_check();
    end

    // A CLEAR_COLOR write held from inside the reset is taken in the first
    // cycle that the port allows, and a META_BASE write follows before any
    // core request. Every slice must use both.
    begin
      bit [29:0] cleared [8];
      bit [29:0] fetched [8];
      bit written;
      phase = "core reset, first configuration";
      #(source.below(900) * 1ps);
      core_reset_after = 0;
      -> core_reset_start;
      wait (rst_n === 1'b0);
      settle_and_drop();
      written = 1'b0;
      fork
        begin
          write_register(REGISTER_CLEAR_COLOR, 32'h6C5D_4E3F);
          written = 1'b1;
        end
      join_none
      wait_pulses();
      while (!written) begin
        @(posedge clk);
      end
      clear_color = 32'h6C5D_4E3F;
      set_meta_base(32'h8840_0000);
      for (int slice = 0; slice < 8; slice++) begin
        cleared[slice] = tile_at(slice, 'hA40 + 8 * slice);
        fetched[slice] = tile_at(slice, 'hA80 + 8 * slice);
        traffic.preload_tile(u_l2.image, meta_base, fetched[slice]);
      end
      resync();
      for (int slice = 0; slice < 8; slice++) begin
        void'(traffic.clear(slice % 4, cleared[slice]));
        void'(traffic.load(slice % 4, word_at(cleared[slice], slice, 7 - slice)));
        void'(traffic.load((slice + 1) % 4, word_at(fetched[slice], slice, slice)));
      end
      wait_idle();

      // A pixel left in an open present block must not hold off the
      // encoder, which then cleans a whole block of the cleared tile once
      // six more tiles take the slots. One core sends both, so that the
      // cleared tile is the least recently used.
      phase = "core reset, cleaning beside an open pixel";
      for (int slice = 0; slice < 8; slice++) begin
        traffic.store_block(slice % 4, block_in_tile(cleared[slice], (slice + 4) % 8), traffic.four_sector_block());
        void'(traffic.store(slice % 4, word_at(fetched[slice], slice, 2), 16'h00F0, source.word()));
      end
      for (int index = 0; index < 6; index++) begin
        for (int slice = 0; slice < 8; slice++) begin
          void'(traffic.clear((slice + index) % 4, tile_at(slice, 'hAE0 + 2 * index)));
        end
      end
      for (int waited = 0; waited < 1000; waited++) begin
        cleaned = 0;
        for (int slice = 0; slice < 8; slice++) begin
          cleaned += int'(u_l2.written_sectors.exists(block_in_tile(cleared[slice], (slice + 4) % 8)));
        end
        if (cleaned == 8) begin
          break;
        end
        @(posedge clk);
      end
      $display("core reset: the cleared tile's block written before the flush in %0d of 8 slices", cleaned);
      if (cleaned < 8) begin
        fail($sformatf("the cleared tile's block is cleaned before the flush in only %0d of 8 slices", cleaned));
      end
      wait_idle();
      flush_and_check();
    end

    phase = "core reset, end";
    set_meta_base(base);
    resync();
    random_requests(tiles, 2, 8);
    wait_idle();
    flush_and_check();
`ifdef REVISION_B
    core_reset_minimum_base();
`endif
    core_reset_phases();
  endtask

`ifdef REVISION_B
  // rst_n alone with MIN_BASE set, while blocks of other tiles are stored.
  // The bit is 0 after it, the blocks written with it set decode by their
  // headers, and blocks stored after the reset take revision A's format. A
  // block in every slice is cleaned in the background, so that it is
  // encoded before the next CTRL write, which writes every slice's bit
  // again.
  task automatic core_reset_minimum_base();
    bit [29:0] written [2];
    bit [29:0] dirty [2];
    block_t data [2][3];
    bit [31:0] base;
    bit [31:0] colour;
    int cleaned;

    phase = "core reset, MIN_BASE set";
    base = meta_base;
    colour = clear_color;
    set_minimum_base(1'b1);
    for (int index = 0; index < 2; index++) begin
      written[index] = tile_at(3 + 2 * index, 'hA60 + index);
      dirty[index] = tile_at(3 + 2 * index, 'hA70 + index);
      for (int block = 0; block < 3; block++) begin
        data[index][block] = block == 2 ? traffic.raw_unless_minimum_block() : traffic.narrowed_four_sector_block();
        traffic.store_block((index + block) % 4, block_in_tile(written[index], block), data[index][block]);
      end
    end
    flush_and_check();

    phase = "core reset, rst_n with MIN_BASE set";
    // the reset follows a CTRL write with the bit set
    set_minimum_base(1'b1);
    for (int index = 0; index < 2; index++) begin
      for (int block = 0; block < 3; block++) begin
        void'(traffic.load(index, word_at(written[index], block, block)));
        traffic.store_block((index + block + 1) % 4, block_in_tile(dirty[index], block),
                            traffic.narrowed_four_sector_block());
      end
    end
    cycles(source.between(30, 90));
    #(source.below(900) * 1ps);
    core_reset_after = 0;
    -> core_reset_start;
    wait (rst_n === 1'b0);
    settle_and_drop();
    wait_pulses();
    wait_ready_after_reset();
    expect_register(REGISTER_CTRL, 32'h0, "after rst_n with MIN_BASE set");
    set_meta_base(base);
    set_clear_color(colour);
    resync();

    phase = "core reset, after rst_n with MIN_BASE set";
    for (int slice = 0; slice < 8; slice++) begin
      traffic.store_block(slice % 4, block_in_tile(tile_at(slice, 'hAC0), 6), traffic.narrowed_four_sector_block());
    end
    for (int index = 0; index < 2; index++) begin
      for (int block = 0; block < 3; block++) begin
        void'(traffic.load((index + block) % 4, word_at(written[index], block, 7 - block)));
        copy_pixel(index, block_in_tile(written[index], block), data[index][block], 1, 4 + block);
      end
      traffic.store_block(index, block_in_tile(dirty[index], 5), traffic.narrowed_four_sector_block());
    end
    // seven more tiles a slice, so that the eighth slot starts cleaning
    for (int index = 1; index < 8; index++) begin
      for (int slice = 0; slice < 8; slice++) begin
        void'(traffic.clear((slice + index) % 4, tile_at(slice, 'hAC0 + 2 * index)));
      end
    end

    // cleaning of the first tile, for up to 1,000 cycles
    for (int waited = 0; waited < 1000; waited++) begin
      cleaned = 0;
      for (int slice = 0; slice < 8; slice++) begin
        cleaned += int'(u_l2.written_sectors.exists(block_in_tile(tile_at(slice, 'hAC0), 6)));
      end
      if (cleaned == 8) begin
        break;
      end
      @(posedge clk);
    end
    $display("core reset: the block stored after rst_n written before the flush in %0d of 8 slices", cleaned);
    if (cleaned < 8) begin
      fail($sformatf("the block stored after rst_n is cleaned before the flush in only %0d of 8 slices", cleaned));
    end
    flush_and_check();
  endtask
`endif

  // the outcome of a register access that rst_n may have interrupted
  function automatic bit near_rise();
    realtime period;
    period = clock_high + clock_low;
    return request_changed > core_rise_time - period && request_changed < core_rise_time + 8 * period;
  endfunction

  task automatic run_register_reset();
    bit [31:0] value;
    bit [31:0] seen;
    bit completed;
    bit [31:0] outcomes [$];
    longint started;

    phase = "register reset, start";
    start_run(32'h8000_0000, 32'h0);

    // Reset starts in each clk cycle of the request's and the acknowledge's
    // crossing, counted from the reg_clk edge at which reg_req rises. Even
    // steps write CLEAR_COLOR, odd steps read it back, and each read expects
    // the outcome of the write before it.
    phase = "register reset, rst_n over a transfer";
    outcomes = '{32'h0};
    for (int step = 0; step < 34; step++) begin
      bit write;
      write = step % 2 == 0;
      value = 32'hC0DE_0000 | step;
      @(posedge reg_clk);
      core_reset_after = register_high + register_low + step * (clock_high + clock_low) +
                         (source.below(800) + 50) * 1ps;
      -> core_reset_start;
      u_register.access(write, REGISTER_CLEAR_COLOR, value, seen, completed);
      wait_pulses();
      registers_reset();
      if (!completed) begin
        fail($sformatf("step %0d: the access that rst_n interrupts never completes", step));
      end else if (write) begin
        if (near_rise()) begin
          outcomes = '{value, 32'h0};
        end else begin
          outcomes = '{request_at_rise ? value : 32'h0};
        end
      end else begin
        bit allowed;
        if (near_rise()) begin
          outcomes.push_back(32'h0);
        end else if (request_at_rise) begin
          outcomes = '{32'h0};
        end
        allowed = 1'b0;
        foreach (outcomes[index]) begin
          allowed |= seen === outcomes[index];
        end
        if (!allowed) begin
          fail($sformatf("step %0d: CLEAR_COLOR reads %h over the reset, expected %h", step, seen, outcomes[0]));
        end
        outcomes = '{32'h0};
      end
    end
    expect_register(REGISTER_STATUS, STATUS_FLUSHED, "after the rst_n steps");

    // reg_rst_n starting at each quarter of reg_clk, the master starting
    // again in the first cycle after it
    phase = "register reset, reg_rst_n over a transfer";
    for (int step = 0; step < 8; step++) begin
      bit write;
      write = step % 2 == 0;
      if (write) begin
        value = 32'h5EED_0000 | step;
      end
      @(posedge reg_clk);
      register_reset_after = (register_high + register_low) * (1.0 + step / 4.0) + (source.below(500) + 20) * 1ps;
      -> register_reset_start;
      u_register.access(write, REGISTER_CLEAR_COLOR, value, seen, completed);
      if (!completed) begin
        u_register.access(write, REGISTER_CLEAR_COLOR, value, seen, completed);
        if (!completed) begin
          fail($sformatf("step %0d: the access after reg_rst_n does not complete", step));
        end
      end
      if (!write && seen !== value) begin
        fail($sformatf("step %0d: CLEAR_COLOR reads %h over reg_rst_n, expected %h", step, seen, value));
      end
      wait_pulses();
    end
    clear_color = value;
    expect_register(REGISTER_STATUS, STATUS_FLUSHED, "after the reg_rst_n steps");

    // reg_rst_n while the cores work, which must not disturb them
    phase = "register reset, reg_rst_n in mid traffic";
    for (int index = 0; index < 4; index++) begin
      traffic.preload_tile(u_l2.image, meta_base, tile_at(index, 'hB00 + index));
    end
    resync();
    for (int round = 0; round < 2; round++) begin
      for (int core = 0; core < 4; core++) begin
        for (int count = 0; count < 6; count++) begin
          bit [35:0] address;
          address = word_at(tile_at(core, 'hB00 + core), source.below(8), source.below(8));
          void'(traffic.store(core, address, traffic.random_mask(), source.word()));
          void'(traffic.load((core + 1) % 4, word_at(tile_at((core + 1) % 4, 'hB00 + (core + 1) % 4),
                                                      source.below(8), source.below(8))));
        end
      end
      register_reset_after = (source.below(4000) + 100) * 1ps;
      -> register_reset_start;
      u_register.access(1'b0, REGISTER_STATUS, 32'h0, seen, completed);
      wait_pulses();
    end
    wait_idle();
    flush_and_check();

    // Both resets together at their minimum lengths, in both orders, with
    // a register write under way and requests held at the core ports. The
    // write goes to CTRL.MIN_BASE, which FLUSHED does not guard, because the
    // held requests take FLUSHED away at about the time the write lands.
    for (int trial = 0; trial < 2; trial++) begin
      phase = $sformatf("register reset, both resets %0d", trial);
      value = 32'h2;
      core_reset_after = trial == 0 ? 3ns : 20ns;
      register_reset_after = trial == 0 ? 25ns : 3ns;
      drop_cores();
      reset_first_acceptance();
      -> core_reset_start;
      -> register_reset_start;
      wait (rst_n === 1'b0);
      settle_and_drop();
      first_requests(trial);
      started = cycle;
      u_register.access(1'b1, REGISTER_CTRL, value, seen, completed);
      u_register.access(1'b1, REGISTER_CTRL, value, seen, completed);
      board.minimum_base_change(started, 1'b1);
      minimum_base = 1'b1;
      if (!completed) begin
        fail("the register write after both resets does not complete");
      end
      wait_pulses();
      wait_idle();
      check_first_acceptance(core_rise_cycle);
      for (int core = 0; core < 4; core++) begin
        present_in_reset[core] = 1'b0;
      end
      expect_register(REGISTER_CTRL, 32'h2, "after both resets");
      set_minimum_base(1'b0);
    end
    expect_register(REGISTER_META_BASE, 32'h0, "after both resets");

    phase = "register reset, end";
    flush_and_check();
`ifdef REVISION_B
    register_reset_minimum_base();
`endif
    register_reset_sweep();
  endtask

`ifdef REVISION_B
  // reg_rst_n alone with MIN_BASE set, over a register read while the
  // cores store. The bit stays set, so every block takes revision B's
  // format.
  task automatic register_reset_minimum_base();
    bit [29:0] tiles [2];
    block_t data [2];
    bit [31:0] seen;
    bit completed;

    phase = "register reset, reg_rst_n with MIN_BASE set";
    set_minimum_base(1'b1);
    for (int index = 0; index < 2; index++) begin
      tiles[index] = tile_at(4 + index, 'hC40 + index);
      data[index] = traffic.raw_unless_minimum_block();
      for (int block = 0; block < 3; block++) begin
        traffic.store_block((index + block) % 4, block_in_tile(tiles[index], block),
                            block == 0 ? data[index] : traffic.narrowed_four_sector_block());
      end
    end
    register_reset_after = (source.below(4000) + 100) * 1ps;
    -> register_reset_start;
    u_register.access(1'b0, REGISTER_STATUS, 32'h0, seen, completed);
    wait_pulses();
    expect_register(REGISTER_CTRL, 32'h2, "after reg_rst_n with MIN_BASE set");
    for (int index = 0; index < 2; index++) begin
      copy_pixel(index, block_in_tile(tiles[index], 0), data[index], 1, 17);
      traffic.store_block(index, block_in_tile(tiles[index], 5), traffic.narrowed_four_sector_block());
    end
    flush_and_check();
    expect_register(REGISTER_CTRL, 32'h2, "after the flush that follows reg_rst_n");
    set_minimum_base(1'b0);
  endtask
`endif

  // reg_rst_n over a held META_BASE write

  // A write of META_BASE is raised inside rst_n and waits until the ports
  // open. reg_rst_n falls 1 ns after a reg_clk edge and at the given time
  // after rst_n rises, and the master, which sees it through two flops,
  // drops the write and drives the reset value on the fields. Returns
  // META_BASE as the master reads it after both resets.
  localparam bit [31:0] HELD_BASE = 32'h8A5C_3E17;
  localparam bit [31:0] MASTER_RESET_BASE = ~HELD_BASE;
  realtime ports_open_time;
  realtime register_fall_time;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ports_open_time = 0;
    end else if (ports_open_time == 0 && req_ready[0] === 1'b1) begin
      ports_open_time = $realtime;
    end
  end

  always @(negedge reg_rst_n) begin
    register_fall_time = $realtime;
  end

  task automatic held_meta_base_write(bit register_reset, realtime after_rise, output bit [31:0] value);
    realtime register_period;
    realtime ahead;
    int edges;
    bit finished;
    bit completed;
    bit [31:0] ignored;

    // a reg_clk edge far enough ahead for the whole rst_n pulse before it
    register_period = register_high + register_low;
    @(posedge reg_clk);
    edges = int'((core_reset_length + after_rise) / register_period) + 2;
    ahead = register_period * edges + 1ns;
    core_reset_after = ahead - after_rise - core_reset_length;
    register_reset_after = ahead;
    -> core_reset_start;
    if (register_reset) begin
      -> register_reset_start;
    end
    wait (rst_n === 1'b0);
    finished = 1'b0;
    fork
      begin
        u_register.access(1'b1, REGISTER_META_BASE, HELD_BASE, ignored, completed);
        finished = 1'b1;
      end
    join_none
    wait_pulses();
    wait_ready_after_reset();
    while (!finished) begin
      @(posedge clk);
    end
    registers_reset();
    read_register(REGISTER_META_BASE, value);
  endtask

  // The write is taken where the ports open well before the register reset
  // acts and dropped where they open well after it. A take from fields that
  // the master has already changed shows between the two. The positions
  // step by half a clk cycle over 13 cycles around the crossing, so every
  // clk cycle in which the ports can open relative to the reset's first
  // reg_clk edge is met twice. A sweep with only one outcome has missed the
  // crossing.
  task automatic register_reset_sweep();
    realtime clock_period;
    realtime register_period;
    realtime opening;
    realtime centre;
    realtime position;
    bit [31:0] base;
    bit [31:0] value;
    string outcomes;
    int performed;
    int dropped;

    base = meta_base;
    clock_period = clock_high + clock_low;
    register_period = register_high + register_low;
    u_register.synchronized_reset = 1'b1;
    u_register.reset_write = 1'b1;
    u_register.reset_address = REGISTER_META_BASE;
    u_register.reset_data = MASTER_RESET_BASE;

    phase = "register reset, sweep without reg_rst_n";
    held_meta_base_write(1'b0, 0, value);
    opening = ports_open_time - core_rise_time;
    $display("register reset: the ports open %0.2f ns after rst_n rises, META_BASE reads %h", opening, value);
    if (value !== HELD_BASE) begin
      fail($sformatf("the META_BASE write held from inside rst_n reads back as %h, expected %h", value, HELD_BASE));
    end

    // The register reset first acts at the third reg_clk edge after the pin
    // falls, and the clk side sees the request fall two flops later, one
    // cycle before the ports show that they are open. The crossing therefore
    // lies near that edge three clk cycles before the opening.
    centre = opening - 3 * register_period + 1ns - 3 * clock_period;
    outcomes = "";
    performed = 0;
    dropped = 0;
    for (int step = -13; step <= 13; step++) begin
      position = centre + step * clock_period / 2;
      phase = $sformatf("register reset, sweep with reg_rst_n %0.2f ns after rst_n rises", position / 1ns);
      held_meta_base_write(1'b1, position, value);
      if (value === HELD_BASE) begin
        performed++;
        outcomes = {outcomes, "1"};
      end else if (value === 32'h0) begin
        dropped++;
        outcomes = {outcomes, "0"};
      end else begin
        outcomes = {outcomes, "x"};
        fail($sformatf("META_BASE reads %h with reg_rst_n %0.2f ns before the ports open, which no access requested",
                       value, (ports_open_time - register_fall_time) / 1ns));
      end
    end
    $display("register reset: 27 positions from %0.2f to %0.2f ns after rst_n rises: %s, %0d dropped, %0d performed",
             (centre - 6.5 * clock_period) / 1ns, (centre + 6.5 * clock_period) / 1ns, outcomes, dropped, performed);
    if (performed == 0 || dropped == 0) begin
      fail("the sweep never crosses from a dropped write to a performed one");
    end

    // rst_n leaves META_BASE at the outcome of the last trial
    phase = "register reset, after the sweep";
    u_register.synchronized_reset = 1'b0;
    set_meta_base(base);
    resync();
    flush_and_check();
  endtask

  // rst_n at random phases of clk

  // Every port holds a request through each reset. The reset takes hold two
  // cycles after the fall, so req_ready must be 0 from the third cycle on,
  // and a request taken then is lost. The bench counts the ports that hold
  // a request in the third cycle and were ready in the second.
  bit phase_watch = 1'b0;
  int fall_edges = 0;
  bit ready_before [4];
  int held_into_reset;
  int taken_late;

  always @(posedge clk) begin
    fall_edges = rst_n === 1'b1 ? 0 : fall_edges + 1;
    if (phase_watch && rst_n === 1'b0) begin
      for (int core = 0; core < 4; core++) begin
        if (fall_edges == 3 && req_valid[core] === 1'b1 && ready_before[core]) begin
          held_into_reset++;
        end
        if (fall_edges >= 3 && req_ready[core] !== 1'b0) begin
          fail($sformatf("core%0d_req_ready is %b in clk cycle %0d after rst_n fell", core, req_ready[core],
                         fall_edges));
        end
        if (fall_edges >= 3 && req_valid[core] === 1'b1 && req_ready[core] === 1'b1) begin
          taken_late++;
        end
        ready_before[core] = req_ready[core] === 1'b1;
      end
    end
  end

  // Each core stores whole words into a tile that it has cleared and loads
  // them back until rst_n falls. The first requests after each reset are
  // held at the ports from inside it.
  localparam int PHASE_RESETS = 40;

  task automatic core_reset_phases();
    int period_ps;

    period_ps = int'((clock_high + clock_low) / 1ps);
    held_into_reset = 0;
    taken_late = 0;
    phase_watch = 1'b1;
    for (int trial = 0; trial < PHASE_RESETS; trial++) begin
      int late;
      int offset_ps;
      phase = $sformatf("core reset, random phase %0d", trial);
      late = taken_late;
      for (int core = 0; core < 4; core++) begin
        bit [29:0] tile;
        present_in_reset[core] = 1'b1;
        tile = tile_at(2 * core + trial, 'hD00 + core);
        void'(traffic.clear(core, tile));
        for (int index = 0; index < 24; index++) begin
          bit [35:0] address;
          address = word_at(tile, index / 8, index % 8);
          void'(traffic.store(core, address, 16'hFFFF, source.word()));
          void'(traffic.load(core, address));
        end
      end
      cycles(source.between(12, 40));
      offset_ps = source.between(20, period_ps - 20);
      core_reset_after = offset_ps * 1ps;
      -> core_reset_start;
      wait (rst_n === 1'b0);
      settle_and_drop();
      if (taken_late > late) begin
        $display("core reset: rst_n falls %0d ps after an edge, %0d requests taken in the third cycle or later",
                 offset_ps, taken_late - late);
      end
      reset_first_acceptance();
      first_requests(trial);
      wait_pulses();
      wait_idle();
      check_first_acceptance(core_rise_cycle);
    end
    phase_watch = 1'b0;
    for (int core = 0; core < 4; core++) begin
      present_in_reset[core] = 1'b0;
    end
    $display("core reset: %0d resets, %0d of %0d ports held a request into the third cycle after ready in the second, %0d taken in the third cycle or later",
             PHASE_RESETS, held_into_reset, 4 * PHASE_RESETS, taken_late);
    if (held_into_reset < PHASE_RESETS) begin
      fail($sformatf("only %0d of %0d ports held a request into the third cycle with the port ready before it",
                     held_into_reset, 4 * PHASE_RESETS));
    end

    phase = "core reset, after the random phases";
    flush_and_check();
  endtask

  // stores into fast-clear blocks

  // Sectors of a block whose code in the L2 is fast-clear are never read.
  // The set is taken from the image after each flush and grows with every
  // CLEAR, and a block leaves it when the L2 takes a write of its sectors.
  bit read_watch = 1'b0;
  bit watched_blocks [bit [32:0]];

  always @(posedge clk) begin
    if (read_watch && rst_n === 1'b1) begin
      if (l2_wr_valid === 1'b1 && l2_wr_mask === 32'hFFFF_FFFF) begin
        watched_blocks.delete(l2_wr_addr[34:2]);
      end
      if (l2_rd_req_valid === 1'b1 && l2_rd_req_id[2:0] <= 3'd3 && watched_blocks.exists(l2_rd_req_addr[34:2])) begin
        fail($sformatf("sector %h of fast-clear block %h is read", l2_rd_req_addr, l2_rd_req_addr[34:2]));
      end
    end
  end

  function automatic void watch_tile(bit [29:0] tile);
    for (int block = 0; block < 8; block++) begin
      watched_blocks[block_in_tile(tile, block)] = 1'b1;
    end
  endfunction

  function automatic void watch_from_image();
    bit [29:0] tiles [$];
    watched_blocks.delete();
    foreach (board.view.touched[tile]) begin
      tiles.push_back(tile);
    end
    foreach (board.checked_tiles[tile]) begin
      tiles.push_back(tile);
    end
    foreach (tiles[index]) begin
      for (int block = 0; block < 8; block++) begin
        if (code_in_image(u_l2.image, meta_base, block_in_tile(tiles[index], block)) == CODE_FAST_CLEAR) begin
          watched_blocks[block_in_tile(tiles[index], block)] = 1'b1;
        end
      end
    end
  endfunction

  task automatic fast_clear_flush();
    flush_and_check();
    watch_from_image();
  endtask

  // one random pixel into words 0, 2, 4 and 6 of each block from the first
  // given, each core in its own tile, interleaved core by core
  function automatic void fast_clear_streams(bit [29:0] tiles [4], int cores, int first, int blocks);
    for (int block = first; block < first + blocks; block++) begin
      for (int word = 0; word < 8; word += 2) begin
        for (int core = 0; core < cores; core++) begin
          void'(traffic.store(core, word_at(tiles[core], block, word), 16'h000F << (4 * source.below(4)),
                              traffic.themed_word(tiles[core])));
        end
      end
    end
  endfunction

  // Half the words of each tile, the stored words of even blocks and the
  // untouched words of odd blocks, are loaded by the core that wrote them,
  // and one word of each block by the next core. The flush checks the rest.
  function automatic void load_tiles(bit [29:0] tiles [4], int cores);
    for (int word = 0; word < 64; word++) begin
      for (int core = 0; core < cores; core++) begin
        if (word % 2 == (word / 8) % 2) begin
          void'(traffic.load(core, {tiles[core], 6'(word)}));
        end
        if (word % 8 == core) begin
          void'(traffic.load((core + 1) % 4, {tiles[core], 6'(word)}));
        end
      end
    end
  endfunction

  // A store into a block that is ABSENT with a fast-clear code needs no
  // refill in revision B, and a load of such a block returns CLEAR_COLOR
  // merged with the stored bytes in both revisions. The run works in slice
  // 0, with slice 1 for the requests that set a distance, and takes the
  // cleared-tile rate in every slice.
  task automatic run_fast_clear();
    bit [29:0] earlier [2];
    bit [29:0] mixed;
    bit [29:0] spacer;
    int slice;

    phase = "fast clear, start";
    slice = 0;
    start_run(32'h8400_0000, 32'h3C5A_7896);
    for (int index = 0; index < 2; index++) begin
      earlier[index] = tile_at(slice, 'h1010 + 2 * index);
      for (int block = 0; block < 8; block++) begin
        traffic.preload_block(u_l2.image, meta_base, block_in_tile(earlier[index], block), 0);
      end
      board.checked_tiles[earlier[index]] = 1'b1;
    end
    mixed = tile_at(slice, 'h1020);
    for (int block = 0; block < 8; block++) begin
      traffic.preload_block(u_l2.image, meta_base, block_in_tile(mixed, block), block % 2 == 0 ? 0 : 1);
    end
    board.checked_tiles[mixed] = 1'b1;
    resync();
    watch_from_image();
    read_watch = 1'b1;

    spacer = tile_at(slice ^ 1, 'h1000);
    void'(traffic.clear(0, spacer));
    wait_idle();

    fast_clear_stores(slice, earlier[0], mixed);
    write_back_drain(slice, spacer);
    clear_in_stream(slice);
    flush_in_stream(slice);
    eviction_in_stream(slice);
    register_reset_in_stream(slice);
    core_reset_in_stream(slice, earlier[1]);
`ifdef REVISION_B
    minimum_base_in_stream(slice);
    cleared_tile_rate(slice);
    // the same streams in every other slice
    for (int other = 1; other < 8; other++) begin
      cleared_tile_rate(other);
    end
`endif

    phase = "fast clear, end";
    fast_clear_flush();
    read_watch = 1'b0;
  endtask

  // Whole and partial stores into the blocks of a tile just cleared, of a
  // fast-clear tile of an earlier frame and of a tile whose odd blocks are
  // compressed, and loads with and without open entries. Core 0 stores and
  // loads in order, so each load must see exactly the stores before it.
  task automatic fast_clear_stores(int slice, bit [29:0] earlier, bit [29:0] mixed);
    bit [29:0] cleared [2];
    word_t colour;
    word_t pixel;

    phase = "fast clear, stores";
    colour = {4{clear_color}};
    for (int index = 0; index < 2; index++) begin
      cleared[index] = tile_at(slice, 'h1000 + 2 * index);
      void'(traffic.clear(0, cleared[index]));
    end
    wait_idle();
    watch_tile(cleared[0]);
    watch_tile(cleared[1]);

    // loads with no entry open
    for (int word = 0; word < 8; word++) begin
      void'(traffic.load(word % 4, word_at(cleared[1], 0, word)));
      void'(traffic.load(word % 4, word_at(mixed, 0, word)));
    end
    wait_idle();

    // block 0 whole, 1 one pixel of one word, 2 one pixel of every word
    for (int word = 0; word < 8; word++) begin
      void'(traffic.store(0, word_at(cleared[0], 0, word), 16'hFFFF, source.word()));
    end
    void'(traffic.store(0, word_at(cleared[0], 1, 3), 16'h0F00, source.word()));
    for (int word = 0; word < 8; word++) begin
      void'(traffic.store(0, word_at(cleared[0], 2, word), 16'h000F << (4 * (word % 4)), source.word()));
    end

    // block 3, three stores into one word, the later bytes over the earlier
    void'(traffic.store(0, word_at(cleared[0], 3, 5), 16'h000F, source.word()));
    void'(traffic.store(0, word_at(cleared[0], 3, 5), 16'h0F00, source.word()));
    void'(traffic.store(0, word_at(cleared[0], 3, 5), 16'h003C, source.word()));

    // block 4, a partial store over a whole word and a whole word over a partial store
    void'(traffic.store(0, word_at(cleared[0], 4, 1), 16'hFFFF, source.word()));
    void'(traffic.store(0, word_at(cleared[0], 4, 1), 16'h5A5A, source.word()));
    void'(traffic.store(0, word_at(cleared[0], 4, 6), 16'h00F0, source.word()));
    void'(traffic.store(0, word_at(cleared[0], 4, 6), 16'hFFFF, source.word()));

    // block 5, bytes equal to CLEAR_COLOR and bytes one off it
    pixel = colour;
    pixel[7:0] = pixel[7:0] + 8'd1;
    void'(traffic.store(0, word_at(cleared[0], 5, 0), 16'h00FF, colour));
    void'(traffic.store(0, word_at(cleared[0], 5, 2), 16'h000F, pixel));
    void'(traffic.store(0, word_at(cleared[0], 5, 7), source.next()[15:0] | 16'h0001, colour));

    // block 6, loads of the stored word and of an untouched word while the
    // entry is open, one to three requests behind the store
    for (int distance = 1; distance <= 3; distance++) begin
      void'(traffic.store(0, word_at(cleared[0], 6, 2 * distance), 16'h000F << (4 * distance), source.word()));
      for (int index = 1; index < distance; index++) begin
        void'(traffic.store(0, word_at(tile_at(slice ^ 1, 'h1000), 1, index), 16'hFFFF, source.word()));
      end
      void'(traffic.load(0, word_at(cleared[0], 6, 2 * distance)));
      void'(traffic.load(0, word_at(cleared[0], 6, 2 * distance + 1)));
    end
    for (int word = 0; word < 64; word++) begin
      void'(traffic.load(0, {cleared[0], 6'(word)}));
    end
    wait_idle();
    for (int word = 0; word < 64; word++) begin
      void'(traffic.load(1 + word % 3, {cleared[0], 6'(word)}));
    end

    // a tile of an earlier frame, opened by a partial store, and a load of
    // an untouched word of the block straight behind it
    void'(traffic.store(2, word_at(earlier, 0, 4), 16'hF000, source.word()));
    void'(traffic.load(2, word_at(earlier, 0, 5)));
    void'(traffic.load(2, word_at(earlier, 0, 4)));
    for (int block = 1; block < 4; block++) begin
      void'(traffic.store(2, word_at(earlier, block, block), traffic.random_mask(), source.word()));
      void'(traffic.store(2, word_at(earlier, block, 7 - block), 16'h0FF0, source.word()));
    end
    traffic.store_block(2, block_in_tile(earlier, 4), traffic.four_sector_block());

    // compressed blocks refilled beside fast-clear ones in one tile
    for (int block = 0; block < 8; block++) begin
      void'(traffic.store(3, word_at(mixed, block, block), 16'h0F0F, source.word()));
      void'(traffic.load(3, word_at(mixed, block, (block + 1) % 8)));
    end
    wait_idle();
    for (int block = 0; block < 8; block++) begin
      for (int word = 0; word < 8; word++) begin
        void'(traffic.load(word % 4, word_at(earlier, block, word)));
        void'(traffic.load((word + 1) % 4, word_at(mixed, block, word)));
      end
    end
    fast_clear_flush();
  endtask

  // Design review FC-2, FC-4 and FC-7. A least-recently-used move pushes a
  // partly written fast-clear block X to the write-back buffer: one pixel
  // in word 0 of X, then one pixel into four other blocks, the fourth of
  // which needs the entry. A load of another word of X and a store to a
  // third word then follow 0 to 11 cycles later, past the four cycles that
  // revision B's buffer needs to write the seven other words over two
  // banks. The distance is set by whole-word stores of the same core into a
  // tile of the next slice. In the first 12 trials the other blocks are
  // fast-clear blocks of X's tile, whose entries stay open. In the last 12
  // they are present blocks of another tile, whose entries drain and leave,
  // so the store to X can open its entry while the buffer holds X, and four
  // more stores to present blocks then push that entry, which the buffer
  // may take in the cycle of its last write of X. All eight words of X are
  // loaded after each trial, and the tiles are flushed and checked every
  // fourth trial.
  task automatic write_back_drain(int slice, bit [29:0] spacer);
    bit [29:0] tiles [4];
    bit [29:0] present;

    phase = "fast clear, write-back buffer drain";
    for (int index = 0; index < 4; index++) begin
      tiles[index] = tile_at(slice, 'h1040 + 2 * index);
    end
    present = tile_at(slice, 'h1048);
    for (int block = 0; block < 8; block++) begin
      traffic.preload_block(u_l2.image, meta_base, block_in_tile(present, block), 1);
    end
    board.checked_tiles[present] = 1'b1;
    resync();
    watch_from_image();

    for (int trial = 0; trial < 24; trial++) begin
      bit [29:0] tile;
      bit pushed_by_present;
      int distance;
      int word;
      int other;
      tile = tiles[trial % 4];
      pushed_by_present = trial >= 12;
      distance = trial % 12;
      word = 1 + distance % 7;
      other = (word + 3) % 8;
      void'(traffic.clear(0, tile));
      if (pushed_by_present && trial % 4 == 0) begin
        for (int block = 0; block < 8; block++) begin
          void'(traffic.load(1, word_at(present, block, 7 - block)));
        end
      end
      wait_idle();
      watch_tile(tile);
      cycles(20);

      void'(traffic.store(0, word_at(tile, 0, 0), 16'h000F << (4 * (distance % 4)), source.word()));
      for (int block = 1; block < 5; block++) begin
        if (pushed_by_present) begin
          void'(traffic.store(0, word_at(present, block - 1, trial % 8), 16'h00F0, source.word()));
        end else begin
          void'(traffic.store(0, word_at(tile, block, 0), 16'h00F0, source.word()));
        end
      end
      for (int index = 0; index < distance; index++) begin
        void'(traffic.store(0, word_at(spacer, 2 + index / 8, index % 8), 16'hFFFF, source.word()));
      end
      void'(traffic.load(0, word_at(tile, 0, other)));
      void'(traffic.store(0, word_at(tile, 0, word), 16'h0F00, source.word()));
      if (pushed_by_present) begin
        for (int block = 4; block < 8; block++) begin
          void'(traffic.store(0, word_at(present, block, trial % 8), 16'h0F00, source.word()));
        end
      end
      for (int index = 0; index < 8; index++) begin
        void'(traffic.load(0, word_at(tile, 0, index)));
      end
      wait_idle();
      for (int index = 0; index < 8; index++) begin
        void'(traffic.load(1 + index % 3, word_at(tile, 0, index)));
      end
      for (int block = 1; block < 5; block++) begin
        void'(traffic.load(0, pushed_by_present ? word_at(present, block - 1, trial % 8) : word_at(tile, block, 0)));
      end
      wait_idle();
      if (trial % 4 == 3) begin
        fast_clear_flush();
      end
    end
  endtask

  // A CLEAR in each core's stream while its tile has open entries and a
  // block in the write-back buffer, at one of three points of the stream,
  // which rotate over the cores in two rounds. Cores 0 to 2 store into
  // their own tiles, and core 3 stores into and loads the
  // compressed blocks of a preloaded tile, which must be refilled beside
  // the streams.
  task automatic clear_in_stream(int slice);
    bit [29:0] tiles [4];
    bit [29:0] compressed [2];
    int points [3] = '{9, 18, 26};

    phase = "fast clear, CLEAR in mid-stream";
    for (int round = 0; round < 2; round++) begin
      compressed[round] = tile_at(slice, 'h1060 + 2 * round);
      for (int block = 0; block < 8; block++) begin
        traffic.preload_block(u_l2.image, meta_base, block_in_tile(compressed[round], block), 1);
      end
      board.checked_tiles[compressed[round]] = 1'b1;
    end
    resync();
    watch_from_image();

    for (int round = 0; round < 2; round++) begin
      for (int core = 0; core < 3; core++) begin
        tiles[core] = tile_at(slice, 'h1070 + 8 * round + 2 * core);
        void'(traffic.clear(core, tiles[core]));
      end
      tiles[3] = compressed[round];
      wait_idle();
      for (int core = 0; core < 3; core++) begin
        watch_tile(tiles[core]);
      end

      // The stores of a core are numbered in its own stream, and its CLEAR
      // goes in after the given store.
      for (int block = 0; block < 8; block++) begin
        for (int word = 0; word < 8; word += 2) begin
          for (int core = 0; core < 4; core++) begin
            int position;
            position = 4 * block + word / 2 + 1;
            if (core < 3) begin
              void'(traffic.store(core, word_at(tiles[core], block, word), 16'h000F << (4 * source.below(4)),
                                  traffic.themed_word(tiles[core])));
              if (position == points[(core + round) % 3]) begin
                void'(traffic.clear(core, tiles[core]));
              end
            end else if (word % 4 == 0) begin
              void'(traffic.store(core, word_at(tiles[core], block, word + 1), 16'hF0F0, source.word()));
            end else begin
              void'(traffic.load(core, word_at(tiles[core], block, word)));
            end
          end
        end
      end
      wait_idle();
      load_tiles(tiles, 4);
      fast_clear_flush();
    end
  endtask

  // A flush written while four streams run into cleared tiles. It holds
  // the ports, writes every block and the metadata, and the streams then
  // go on into the same tiles, whose untouched blocks come back fast-clear
  // from the metadata and whose written blocks must be refilled.
  task automatic flush_in_stream(int slice);
    bit [29:0] tiles [4];
    bit [31:0] status;
    longint started;
    bit written;

    phase = "fast clear, flush in mid-stream";
    for (int core = 0; core < 4; core++) begin
      tiles[core] = tile_at(slice, 'h10A0 + 2 * core);
      void'(traffic.clear(core, tiles[core]));
    end
    wait_idle();
    for (int core = 0; core < 4; core++) begin
      watch_tile(tiles[core]);
    end
    fast_clear_streams(tiles, 4, 0, 8);
    cycles(40);
    written = 1'b0;
    fork
      begin
        write_register(REGISTER_CTRL, {30'h0, minimum_base, 1'b1});
        written = 1'b1;
      end
    join_none
    while (!written) begin
      @(posedge clk);
    end
    started = cycle;
    do begin
      read_register(REGISTER_STATUS, status);
    end while ((status & STATUS_BUSY) != 0 && cycle - started < 10000);
    $display("fast clear: flush in mid-stream done with %0d stores still queued", queued_requests());
    if ((status & STATUS_BUSY) != 0) begin
      fail("the flush written in mid-stream is still busy after 10000 cycles");
    end
    fast_clear_streams(tiles, 4, 0, 8);
    wait_idle();
    load_tiles(tiles, 4);
    fast_clear_flush();
  endtask

  // Core 0 stops in the middle of block 3 of its cleared tile while the
  // other cores open twelve preloaded tiles of the slice one by one. The
  // cleared tile is then the least recently used and not clean, so it is
  // cleaned, with its open fast-clear blocks pushed to the write-back
  // buffer, and its slot taken. Core 0 then goes on with its stream.
  task automatic eviction_in_stream(int slice);
    bit [29:0] tiles [4];
    bit [29:0] others [12];
    int cleaned;

    phase = "fast clear, eviction in mid-stream";
    for (int index = 0; index < 12; index++) begin
      others[index] = tile_at(slice, 'h10C0 + 2 * index);
      traffic.preload_tile(u_l2.image, meta_base, others[index]);
    end
    resync();
    watch_from_image();
    tiles[0] = tile_at(slice, 'h10F0);
    void'(traffic.clear(0, tiles[0]));
    wait_idle();
    watch_tile(tiles[0]);
    fast_clear_streams(tiles, 1, 0, 3);
    void'(traffic.store(0, word_at(tiles[0], 3, 0), 16'h0F00, source.word()));
    void'(traffic.store(0, word_at(tiles[0], 3, 2), 16'h00F0, source.word()));
    for (int index = 0; index < 12; index++) begin
      void'(traffic.load(1 + index % 3, word_at(others[index], index % 8, index % 8)));
      wait_idle();
      cycles(30);
    end

    // the cleaning of the cleared tile, for up to 300 cycles
    for (int waited = 0; waited < 300; waited++) begin
      cleaned = 0;
      for (int block = 0; block < 4; block++) begin
        cleaned += int'(u_l2.written_sectors.exists(block_in_tile(tiles[0], block)));
      end
      if (cleaned == 4) begin
        break;
      end
      @(posedge clk);
    end
    $display("fast clear: %0d of the cleared tile's 4 stored blocks written before its stream goes on", cleaned);
    if (cleaned == 0) begin
      fail("the cleared tile is not cleaned while twelve other tiles take the slice's slots");
    end
    void'(traffic.store(0, word_at(tiles[0], 3, 4), 16'h000F, source.word()));
    void'(traffic.store(0, word_at(tiles[0], 3, 6), 16'hF000, source.word()));
    fast_clear_streams(tiles, 1, 4, 4);
    for (int word = 0; word < 64; word++) begin
      void'(traffic.load(word % 4, {tiles[0], 6'(word)}));
    end
    wait_idle();
    fast_clear_flush();
  endtask

  // reg_rst_n alone while four streams run into cleared tiles, over a
  // register read, and a read of CLEAR_COLOR from the master in the first
  // reg_clk cycle after it. The streams must not notice.
  task automatic register_reset_in_stream(int slice);
    bit [29:0] tiles [4];
    bit [31:0] seen;
    bit completed;

    phase = "fast clear, reg_rst_n in mid-stream";
    for (int core = 0; core < 4; core++) begin
      tiles[core] = tile_at(slice, 'h1100 + 2 * core);
      void'(traffic.clear(core, tiles[core]));
    end
    wait_idle();
    for (int core = 0; core < 4; core++) begin
      watch_tile(tiles[core]);
    end
    fast_clear_streams(tiles, 4, 0, 8);
    cycles(30);
    register_reset_after = (source.below(4000) + 100) * 1ps;
    -> register_reset_start;
    u_register.access(1'b0, REGISTER_STATUS, 32'h0, seen, completed);
    while (!register_pulse_done) begin
      @(posedge reg_clk);
    end
    u_register.access(1'b0, REGISTER_CLEAR_COLOR, 32'h0, seen, completed);
    if (!completed || seen !== clear_color) begin
      fail($sformatf("CLEAR_COLOR reads %h in the first access after reg_rst_n, expected %h", seen, clear_color));
    end
    wait_pulses();
    $display("fast clear: reg_rst_n over the streams with %0d stores still queued", queued_requests());
    wait_idle();
    load_tiles(tiles, 4);
    fast_clear_flush();
  endtask

  // rst_n alone while four streams run into cleared tiles. Each core holds
  // a CLEAR, stores into the cleared tile and a load of it at its port from
  // inside the reset, and core 3 also stores into a fast-clear block of an
  // earlier frame. Every register is 0 after the reset, so META_BASE points
  // at metadata that the run never wrote, which reads as fast-clear, and
  // CLEAR_COLOR is 0.
  task automatic core_reset_in_stream(int slice, bit [29:0] earlier);
    bit [29:0] tiles [4];
    bit [29:0] after [4];
    bit [31:0] base;
    bit [31:0] colour;

    phase = "fast clear, rst_n in mid-stream";
    base = meta_base;
    colour = clear_color;
    for (int core = 0; core < 4; core++) begin
      tiles[core] = tile_at(slice, 'h1110 + 2 * core);
      after[core] = tile_at(slice, 'h1120 + 2 * core);
      void'(traffic.clear(core, tiles[core]));
    end
    wait_idle();
    for (int core = 0; core < 4; core++) begin
      watch_tile(tiles[core]);
    end
    fast_clear_streams(tiles, 4, 0, 8);
    cycles(source.between(30, 90));
    #(source.below(900) * 1ps);
    core_reset_after = 0;
    -> core_reset_start;
    wait (rst_n === 1'b0);
    $display("fast clear: rst_n falls at cycle %0d with %0d stores queued", cycle, queued_requests());
    settle_and_drop();
    watch_from_image();
    reset_first_acceptance();
    for (int core = 0; core < 4; core++) begin
      present_in_reset[core] = 1'b1;
      void'(traffic.clear(core, after[core]));
      void'(traffic.store(core, word_at(after[core], core, 2 * core), 16'h000F << (4 * core), source.word()));
      void'(traffic.load(core, word_at(after[core], core, 2 * core)));
      void'(traffic.load(core, word_at(after[core], core, 2 * core + 1)));
    end
    void'(traffic.store(3, word_at(earlier, 6, 1), 16'h0FF0, source.word()));
    void'(traffic.load(3, word_at(earlier, 6, 1)));
    wait_pulses();
    wait_idle();
    check_first_acceptance(core_rise_cycle);
    for (int core = 0; core < 4; core++) begin
      present_in_reset[core] = 1'b0;
    end
    expect_register(REGISTER_CLEAR_COLOR, 32'h0, "after rst_n in mid-stream");
    for (int core = 0; core < 4; core++) begin
      watch_tile(after[core]);
    end
    fast_clear_streams(after, 4, 4, 4);
    wait_idle();
    load_tiles(after, 4);
    fast_clear_flush();

    phase = "fast clear, after rst_n";
    set_meta_base(base);
    set_clear_color(colour);
    resync();
    watch_from_image();
    for (int core = 0; core < 4; core++) begin
      void'(traffic.clear(core, tiles[core]));
    end
    wait_idle();
    for (int core = 0; core < 4; core++) begin
      watch_tile(tiles[core]);
    end
    fast_clear_streams(tiles, 4, 0, 4);
    wait_idle();
    load_tiles(tiles, 4);
    fast_clear_flush();
  endtask

`ifdef REVISION_B
  // The four interleaved streams into four tiles just cleared after a
  // flush, so that every CLEAR finds a free slot, over eight bursts of 16
  // stores. Revision B takes them at one store a cycle, measured over whole
  // bursts as the stress run does, and the run fails below 1.0. A slice that
  // refills these blocks, or whose write-back buffer writes again the words
  // already in the banks, loses cycles in every burst.
  //
  // The tiles are then cleared again, which keeps their slots, and the
  // streams run in the odd words, so that words 1, 3, 5 and 7 are written in
  // the cycle after their stores and the picks take the even words. A
  // write-back buffer that writes again a word of a moved block that the
  // bank already holds then loses cycles there too.
  task automatic cleared_tile_rate(int slice);
    bit [29:0] tiles [4];
    bit [32:0] blocks [4][$];
    string name;
    real rate;

    phase = $sformatf("fast clear, rate into cleared tiles in slice %0d", slice);
    for (int index = 0; index < 4; index++) begin
      tiles[index] = tile_at(slice, 'h1140 + 2 * index);
    end
    for (int block = 0; block < 32; block++) begin
      blocks[block % 4].push_back(block_in_tile(tiles[block / 8], block % 8));
    end

    for (int first_word = 0; first_word < 2; first_word++) begin
      for (int index = 0; index < 4; index++) begin
        void'(traffic.clear(index, tiles[index]));
      end

      // Each core then loads a word that the pattern leaves alone, in a
      // tile that another core cleared, so that its response shows the
      // CLEARs served.
      for (int core = 0; core < 4; core++) begin
        void'(traffic.load(core, word_at(tiles[(core + 1) % 4], 7, 1 - first_word)));
      end
      wait_idle();
      for (int index = 0; index < 4; index++) begin
        watch_tile(tiles[index]);
      end
      cycles(40);
      name = first_word == 0 ? "even words" : "odd words";
      burst_window(blocks, -1, '0, {"fast clear, streams into cleared tiles, ", name}, rate, first_word);
      $display("fast clear: cleared-tile streams in slice %0d, %s, at %0.3f stores a cycle over whole bursts", slice, name,
               rate);
      if (rate < 1.0) begin
        fail($sformatf("alternate-word stores into the %s of cleared tiles in slice %0d at %0.3f a cycle over whole bursts, below 1.0",
                       name, slice, rate));
      end

      // Each core loads its last stored word, so that its stores are known
      // served before another core clears their tile.
      for (int core = 0; core < 4; core++) begin
        void'(traffic.load(core, {blocks[core][7], 3'(first_word + 6)}));
      end
      wait_idle();
    end
  endtask

  // CTRL.MIN_BASE set and cleared while four streams run into cleared
  // tiles. Blocks dirty at a change may take either format.
  task automatic minimum_base_in_stream(int slice);
    bit [29:0] tiles [4];

    phase = "fast clear, MIN_BASE in mid-stream";
    for (int core = 0; core < 4; core++) begin
      tiles[core] = tile_at(slice, 'h1130 + 2 * core);
      void'(traffic.clear(core, tiles[core]));
    end
    wait_idle();
    for (int core = 0; core < 4; core++) begin
      watch_tile(tiles[core]);
    end
    fast_clear_streams(tiles, 4, 0, 8);
    for (int block = 0; block < 4; block++) begin
      traffic.store_block(block, block_in_tile(tiles[block], 7), traffic.narrowed_four_sector_block());
    end
    minimum_base_changing = 1'b1;
    fork
      begin
        for (int change = 0; change < 3; change++) begin
          cycles(source.between(40, 120));
          set_minimum_base(!minimum_base);
          $display("fast clear: MIN_BASE %0d from cycle %0d, with %0d requests queued", minimum_base, cycle,
                   queued_requests());
        end
        minimum_base_changing = 1'b0;
      end
    join_none
    while (minimum_base_changing) begin
      @(posedge clk);
    end
    wait_idle();
    load_tiles(tiles, 4);
    fast_clear_flush();
    set_minimum_base(1'b0);
  endtask
`endif

  // protocol counterexample cases 8 to 12

  // Tiles of one slice by their letter in the cases. A and B share a
  // metadata word, the words of C and D fall into its set, and E to L each
  // have a word of their own.
  function automatic bit [29:0] lettered(int slice, string letter);
    int index;
    index = int'(letter[0]) - 65;
    case (index)
      0: return tile_at(slice, 'h3000);
      1: return tile_at(slice, 'h3001);
      2: return tile_at(slice, 'h3080);
      3: return tile_at(slice, 'h3100);
      default: return tile_at(slice, 'h3002 + 2 * (index - 4));
    endcase
  endfunction

  // Each lane is one core in a slice of its own, with the next slice for the
  // stores that set a distance: core k in slice 2k, spacing in slice 2k + 1.
  function automatic bit [29:0] lane_tile(int lane, string letter);
    return lettered(2 * lane, letter);
  endfunction

  function automatic bit [35:0] lane_word(int lane, string letter, int block, int word);
    return word_at(lane_tile(lane, letter), block, word);
  endfunction

  function automatic bit [29:0] spacer_tile(int lane);
    return tile_at(2 * lane + 1, 'h3000);
  endfunction

  // the tiles that the trials of one lane clear in turn
  function automatic bit [29:0] trial_tile(int lane, int trial);
    return tile_at(2 * lane, 'h3200 + 2 * trial);
  endfunction

  function automatic bit [15:0] pixel_mask(int pixel);
    return 16'h000F << (4 * pixel);
  endfunction

  // whole-word stores of the lane's core into its spacer tile, one a cycle
  function automatic void spacing(int lane, int distance);
    for (int index = 0; index < distance; index++) begin
      void'(traffic.store(lane, word_at(spacer_tile(lane), 2 + index / 8, index % 8), 16'hFFFF, source.word()));
    end
  endfunction

  function automatic void load_fillers(int lane, string letters);
    for (int index = 0; index < letters.len(); index++) begin
      void'(traffic.load(lane, lane_word(lane, letters.substr(index, index), 0, 0)));
    end
  endfunction

  function automatic void load_block(int lane, string letter, int block);
    for (int word = 0; word < 8; word++) begin
      void'(traffic.load(lane, lane_word(lane, letter, block, word)));
    end
  endfunction

  function automatic bit written_since_flush(int lane, string letter, int block);
    return u_l2.written_sectors.exists(block_in_tile(lane_tile(lane, letter), block));
  endfunction

  task automatic settle(int extra);
    wait_idle();
    cycles(extra);
  endtask

  // Cleaning targets a tile only once the slice's eighth slot is taken, so
  // a slice with fewer tiles open writes nothing to the L2 before the flush.
  task automatic expect_unwritten(int lane, string letter, int blocks, string what);
    for (int block = 0; block < blocks; block++) begin
      if (written_since_flush(lane, letter, block)) begin
        fail($sformatf("%s: block %0d of tile %s in slice %0d is written before the flush with fewer than eight tiles open",
                       what, block, letter, 2 * lane));
      end
    end
  endtask

  // The cases need background cleaning to reach their tile. The ports show
  // it only as the block's write before the flush, so a sweep in which no
  // trial shows it has not run the case.
  function automatic void expect_cleaned(int count, int trials, string what);
    $display("counterexamples: %s, written by cleaning before the flush in %0d of %0d trials", what, count, trials);
    if (count == 0) begin
      fail($sformatf("%s: cleaning never reached the block before the flush", what));
    end
  endfunction

  task automatic run_counterexamples();
    string letters;

    phase = "counterexamples, start";
    start_run(32'h8800_0000, 32'h5A3C_9618);
    u_l2.read_latency_min = 2;
    u_l2.read_latency_max = 4;
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = 4;
    u_l2.done_delay_min = 2;
    u_l2.done_delay_max = 10;

    // Block 0 of C to L, which the cases only load, is fast-clear, so that
    // opening them reads no sector. A's and B's block 0 are compressed.
    letters = "ABCDEFGHIJKL";
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < letters.len(); index++) begin
        traffic.preload_tile(u_l2.image, meta_base, lane_tile(lane, letters.substr(index, index)));
        traffic.preload_block(u_l2.image, meta_base, block_in_tile(lane_tile(lane, letters.substr(index, index)), 0),
                              index < 2 ? 1 : 0);
      end
    end
    resync();
    watch_from_image();
    read_watch = 1'b1;

    eighth_slot_sweep();
    picks_sweep();
    buffer_sweep();

    phase = "counterexamples, end";
    fast_clear_flush();
    read_watch = 1'b0;
  endtask

  // Case 8 in all four lanes, its 13 distances with the block present and
  // with the block cleared spread over seven trials, one form and distance
  // a lane. The case needs the slice's eighth slot to be taken in each
  // trial, so every trial starts from a flush. C to H are opened by a
  // CLEAR, which reads no metadata, and are cleaned after A.
  task automatic eighth_slot_sweep();
    int cleaned [2] = '{0, 0};
    int form [4];
    int distance [4];
    bit active [4];
    string letters;

    for (int trial = 0; trial < 7; trial++) begin
      phase = $sformatf("counterexamples, case 8, trial %0d", trial);
      for (int lane = 0; lane < 4; lane++) begin
        active[lane] = 4 * trial + lane < 26;
        form[lane] = (4 * trial + lane) % 2;
        distance[lane] = (4 * trial + lane) / 2;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (active[lane]) begin
          void'(traffic.clear(lane, spacer_tile(lane)));
        end
      end

      // A's block 0 present in form 0 and cleared in form 1
      for (int lane = 0; lane < 4; lane++) begin
        if (!active[lane]) begin
          continue;
        end
        if (form[lane] == 0) begin
          void'(traffic.load(lane, lane_word(lane, "A", 0, 0)));
        end else begin
          void'(traffic.clear(lane, lane_tile(lane, "A")));
        end
        void'(traffic.store(lane, lane_word(lane, "A", 0, 0), pixel_mask(0), source.word()));
      end
      settle(20);

      // A the least recently used of seven
      letters = "CDEFGH";
      for (int index = 0; index < letters.len(); index++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (active[lane]) begin
            void'(traffic.clear(lane, lane_tile(lane, letters.substr(index, index))));
          end
        end
      end
      settle(40);
      for (int lane = 0; lane < 4; lane++) begin
        watch_tile(lane_tile(lane, "A"));
        for (int index = 0; index < letters.len(); index++) begin
          watch_tile(lane_tile(lane, letters.substr(index, index)));
        end
      end

      // the swept requests
      for (int lane = 0; lane < 4; lane++) begin
        if (active[lane]) begin
          void'(traffic.clear(lane, lane_tile(lane, "J")));
          spacing(lane, distance[lane]);
          void'(traffic.store(lane, lane_word(lane, "A", 0, 0), pixel_mask(1), source.word()));
          void'(traffic.load(lane, lane_word(lane, "A", 0, 0)));
        end
      end

      // Four slices clean at once and share the L2 write channel, so the
      // count waits 100 cycles for A's block. At 40, revision A showed the
      // cleared form in none of the 13 trials.
      settle(100);
      for (int lane = 0; lane < 4; lane++) begin
        if (active[lane]) begin
          cleaned[form[lane]] += int'(written_since_flush(lane, "A", 0));
        end
      end
      fast_clear_flush();
    end
    expect_cleaned(cleaned[0], 13, "case 8, present block");
    expect_cleaned(cleaned[1], 13, "case 8, cleared block");
  endtask

  // Case 9 in its three forms in lanes 0 to 2 and case 10 in lane 3. Once
  // C to I are open, each trial clears a tile of its own, which takes a
  // slot with all the others clean, so cleaning pushes the tile's entry to
  // the write-back buffer as soon as a store opens it. The second request
  // follows 0 to 12 cycles behind the first. The trial's tile must be
  // written by cleaning before the next trial starts, and one flush at the
  // end checks every trial.
  task automatic buffer_sweep();
    int cleaned [4] = '{0, 0, 0, 0};

    phase = "counterexamples, cases 9 and 10";
    for (int lane = 0; lane < 4; lane++) begin
      void'(traffic.clear(lane, spacer_tile(lane)));
      load_fillers(lane, "CDEFGHI");
    end
    wait_idle();

    for (int distance = 0; distance <= 12; distance++) begin
      phase = $sformatf("counterexamples, cases 9 and 10 at a distance of %0d", distance);
      for (int lane = 0; lane < 4; lane++) begin
        void'(traffic.clear(lane, trial_tile(lane, distance)));
      end
      settle(20);
      for (int lane = 0; lane < 4; lane++) begin
        watch_tile(trial_tile(lane, distance));
      end

      void'(traffic.store(0, word_at(trial_tile(0, distance), 0, 0), pixel_mask(0), source.word()));
      void'(traffic.store(1, word_at(trial_tile(1, distance), 0, 0), pixel_mask(0), source.word()));
      void'(traffic.store(2, word_at(trial_tile(2, distance), 0, 0), 16'hFFFF, source.word()));
      void'(traffic.store(3, word_at(trial_tile(3, distance), 0, 0), pixel_mask(0), source.word()));
      for (int lane = 0; lane < 4; lane++) begin
        spacing(lane, distance);
      end
      void'(traffic.store(0, word_at(trial_tile(0, distance), 0, 2), pixel_mask(0), source.word()));
      void'(traffic.store(1, word_at(trial_tile(1, distance), 0, 0), pixel_mask(1), source.word()));
      void'(traffic.store(2, word_at(trial_tile(2, distance), 0, 0), pixel_mask(0), source.word()));
      void'(traffic.load(3, word_at(trial_tile(3, distance), 0, 0)));

      for (int lane = 0; lane < 3; lane++) begin
        for (int word = 0; word < 8; word++) begin
          void'(traffic.load(lane, word_at(trial_tile(lane, distance), 0, word)));
        end
      end
      settle(40);
      for (int lane = 0; lane < 4; lane++) begin
        cleaned[lane] += int'(u_l2.written_sectors.exists(block_in_tile(trial_tile(lane, distance), 0)));
      end
    end

    fast_clear_flush();
    for (int distance = 0; distance <= 12; distance++) begin
      for (int lane = 0; lane < 3; lane++) begin
        for (int word = 0; word < 8; word++) begin
          void'(traffic.load(lane, word_at(trial_tile(lane, distance), 0, word)));
        end
      end
    end
    wait_idle();
    expect_cleaned(cleaned[0], 13, "case 9, pixel 0 of word 2");
    expect_cleaned(cleaned[1], 13, "case 9, pixel 1 of word 0");
    expect_cleaned(cleaned[2], 13, "case 9, whole word 0");
    expect_cleaned(cleaned[3], 13, "case 10");
  endtask

  // Case 11 in lanes 0 and 1 and case 9 in lane 3, with fewer than eight
  // tiles open, so nothing is cleaned, and case 12 in lane 2. Each trial
  // takes a block of its own, of A and then of E. In case 11 the store to
  // word 2 (lane 0) or the whole word 3 (lane 1) follows the first store 0
  // to 12 cycles behind it. In case 9 one pixel of word 0 goes into the
  // trial's block and then into block trial mod 8 of F to I, which moves
  // the trial's entry to the write-back buffer, and the store to word 2
  // follows. In case 12, B and seven cleared tiles fill the slots, and each
  // trial stores one pixel into B's CLEAN block 0, which cleaning pushes to
  // the buffer, and then one pixel into word 3 of a block of A, or of C
  // from the ninth trial, so that its fast-clear entry picks its word 0.
  task automatic picks_sweep();
    int cleaned = 0;
    string letters;

    phase = "counterexamples, picks";
    void'(traffic.clear(2, spacer_tile(2)));
    void'(traffic.clear(3, spacer_tile(3)));
    void'(traffic.load(2, lane_word(2, "B", 0, 0)));
    letters = "CDEFGHA";
    for (int index = 0; index < letters.len(); index++) begin
      void'(traffic.clear(2, lane_tile(2, letters.substr(index, index))));
    end
    letters = "AEFGHI";
    for (int index = 0; index < letters.len(); index++) begin
      void'(traffic.clear(3, lane_tile(3, letters.substr(index, index))));
    end
    settle(60);
    letters = "CDEFGHA";
    for (int index = 0; index < letters.len(); index++) begin
      watch_tile(lane_tile(2, letters.substr(index, index)));
    end
    letters = "AEFGHI";
    for (int index = 0; index < letters.len(); index++) begin
      watch_tile(lane_tile(3, letters.substr(index, index)));
    end

    for (int distance = 0; distance <= 12; distance++) begin
      string letter;
      int block;
      longint started;
      phase = $sformatf("counterexamples, cases 9, 11 and 12 at a distance of %0d", distance);
      letter = distance < 8 ? "A" : "E";
      block = distance % 8;
      if (block == 0) begin
        for (int lane = 0; lane < 2; lane++) begin
          void'(traffic.clear(lane, spacer_tile(lane)));
          void'(traffic.clear(lane, lane_tile(lane, letter)));
        end
        settle(10);
        watch_tile(lane_tile(0, letter));
        watch_tile(lane_tile(1, letter));
      end
      started = cycle;

      for (int lane = 0; lane < 2; lane++) begin
        void'(traffic.store(lane, lane_word(lane, letter, block, 0), pixel_mask(0), source.word()));
        spacing(lane, distance);
      end
      void'(traffic.store(0, lane_word(0, letter, block, 2), pixel_mask(0), source.word()));
      void'(traffic.store(1, lane_word(1, letter, block, 3), 16'hFFFF, source.word()));

      void'(traffic.store(2, lane_word(2, "B", 0, 0), pixel_mask(0), source.word()));
      spacing(2, distance);
      void'(traffic.store(2, lane_word(2, distance < 8 ? "A" : "C", block, 3), pixel_mask(0), source.word()));

      void'(traffic.store(3, lane_word(3, letter, block, 0), pixel_mask(0), source.word()));
      letters = "FGHI";
      for (int index = 0; index < letters.len(); index++) begin
        void'(traffic.store(3, lane_word(3, letters.substr(index, index), block, 0), pixel_mask(0), source.word()));
      end
      spacing(3, distance);
      void'(traffic.store(3, lane_word(3, letter, block, 2), pixel_mask(0), source.word()));
      load_block(3, letter, block);
      settle(20);

      // an earlier byte of the word in the entry
      for (int lane = 0; lane < 2; lane++) begin
        void'(traffic.store(lane, lane_word(lane, letter, block, 5), 16'hFFFF, source.word()));
        void'(traffic.store(lane, lane_word(lane, letter, block, 5), pixel_mask(0), source.word()));
      end
      load_block(2, "B", 0);
      load_block(2, distance < 8 ? "A" : "C", block);
      settle(20);
      cleaned += int'(u_l2.written_at.exists(block_in_tile(lane_tile(2, "B"), 0)) &&
                      u_l2.written_at[block_in_tile(lane_tile(2, "B"), 0)] > started);
    end

    for (int lane = 0; lane < 2; lane++) begin
      expect_unwritten(lane, "A", 8, "case 11");
      expect_unwritten(lane, "E", 5, "case 11");
    end
    expect_unwritten(3, "A", 8, "case 9, fewer than eight tiles");
    expect_unwritten(3, "E", 5, "case 9, fewer than eight tiles");
    letters = "FGHI";
    for (int index = 0; index < letters.len(); index++) begin
      expect_unwritten(3, letters.substr(index, index), 8, "case 9, fewer than eight tiles");
    end
    fast_clear_flush();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 2) begin
        load_block(2, "B", 0);
        for (int block = 0; block < 8; block++) begin
          load_block(2, "A", block);
        end
        for (int block = 0; block < 5; block++) begin
          load_block(2, "C", block);
        end
        continue;
      end
      for (int block = 0; block < 8; block++) begin
        load_block(lane, "A", block);
      end
      for (int block = 0; block < 5; block++) begin
        load_block(lane, "E", block);
      end
    end
    wait_idle();
    expect_cleaned(cleaned, 13, "case 12, B's block");
  endtask

  // Four cores each store one pixel in words 0, 2, 4 and 6 of successive
  // present blocks of their own tiles, interleaved, so that four blocks
  // finish within four cycles of each other. The project's stress script
  // runs it outside sign-off and holds it to 1.0.
  task automatic run_alternate_streams();
    bit [29:0] resident [4];
    real four_cores;
    real interleaved;
    real after_clear;

    phase = "alternate streams, start";
    start_run(32'h8000_0000, 32'h40C0_2080);
`ifdef REVISION_B
    set_minimum_base(1'b1);
`endif
    for (int core = 0; core < 4; core++) begin
      resident[core] = tile_at(0, 'h40 + core);
      void'(traffic.clear(core, resident[core]));
    end
    wait_idle();
    cycles(100);
    resident_stores(resident, 4, four_cores);

    phase = "alternate streams";
    board.start_rate();
    for (int block = 0; block < 8; block++) begin
      for (int word = 0; word < 8; word += 2) begin
        for (int core = 0; core < 4; core++) begin
          void'(traffic.store(core, word_at(resident[core], block, word), 16'h000F << (4 * source.below(4)),
                              traffic.themed_word(resident[core])));
        end
      end
    end
    wait_idle();
    interleaved = board.stop_rate();
    $display("FIGURE store_rate_alternate_streams %0.3f", interleaved);
    alternate_bursts_both(resident);
    flush_and_check();
    if (interleaved < 1.0) begin
      fail($sformatf("interleaved alternate-word stores at %0.3f a cycle, below 1.0", interleaved));
    end
    streams_after_clear(after_clear);
    clear_then_draw();
    whole_words_after_clear();
    mixed_streams();

    // The cleared-tile figure is judged last, so that a miss in revision B
    // does not cut the later figures short.
    phase = "streams after a CLEAR";
    if (!revision_b) begin
      $display("streams after a CLEAR: revision A refills every block first, so the figure is not judged");
    end else if (after_clear < 1.0) begin
      fail($sformatf("alternate-word stores into cleared tiles at %0.3f a cycle over whole bursts, below 1.0",
                     after_clear));
    end
  endtask

  // The same pattern into seven tiles just cleared after a flush, whose
  // blocks are all ABSENT with a fast-clear code (design review R3-5, FC-1
  // and FC-3). Seven tiles leave the eighth slot free, so every CLEAR finds
  // a free slot and no background cleaning starts. Core k takes block k of
  // every four, 14 bursts in all. Revision B takes these stores at the rate
  // of resident blocks and is held to 1.0 over whole bursts at the end of
  // the run. Revision A refills every block first, one refill at a time,
  // and its figure is printed only.
  task automatic streams_after_clear(output real bursts);
    bit [29:0] cleared [7];
    bit [32:0] blocks [4][$];
    real rate;

    phase = "streams after a CLEAR";
    for (int index = 0; index < 7; index++) begin
      cleared[index] = tile_at(0, 'h48 + index);
      void'(traffic.clear(index % 4, cleared[index]));
    end

    // Every core stores into tiles that another core cleared, so each
    // core's load then shows that its CLEARs were served. The loads go to a
    // word that the pattern leaves alone, in the blocks of the last burst,
    // which lies outside the window.
    for (int core = 0; core < 4; core++) begin
      void'(traffic.load(core, word_at(cleared[6], 4 + core, 1)));
    end
    wait_idle();
    cycles(100);
    for (int block = 0; block < 56; block++) begin
      blocks[block % 4].push_back(block_in_tile(cleared[block / 8], block % 8));
    end
    board.start_rate();
    burst_window(blocks, -1, '0, "streams after a CLEAR", bursts);
    rate = board.stop_rate();
    $display("FIGURE store_rate_streams_after_clear %0.3f", rate);
    $display("FIGURE store_rate_streams_after_clear_bursts %0.3f", bursts);
    flush_and_check();
  endtask

  // Each core clears a tile, draws the pattern into its eight blocks and
  // goes on to its next tile, 16 tiles a core in slice 0. Once the eight
  // slots hold written tiles, every CLEAR waits for a slot to be cleaned,
  // and every block written must be encoded before its slot is taken again,
  // so the banks bound the sustained rate at 0.5 stores a cycle (design
  // review FC-3). The rate is taken over whole rounds of one tile a core,
  // from the fifth round, when every slot has held a written tile, to the
  // last round that starts before any core has sent its last store. A
  // figure above 0.5 can only be a measuring fault.
  task automatic clear_then_draw();
    int first_store [4][16];
    int last_store [4];
    longint start [16];
    longint ending;
    int opening;
    int closing;
    int count;
    real rate;

    phase = "clear then draw";
    cycles(40);
    for (int round = 0; round < 16; round++) begin
      for (int core = 0; core < 4; core++) begin
        bit [29:0] tile;
        tile = tile_at(0, 'h100 + 16 * core + round);
        void'(traffic.clear(core, tile));
        for (int block = 0; block < 8; block++) begin
          for (int word = 0; word < 8; word += 2) begin
            last_store[core] = traffic.store(core, word_at(tile, block, word), 16'h000F << (4 * source.below(4)),
                                             traffic.themed_word(tile));
            if (block == 0 && word == 0) begin
              first_store[core][round] = last_store[core];
            end
          end
        end
      end
    end
    wait_idle(60000);
    cycles(40);

    ending = -1;
    for (int core = 0; core < 4; core++) begin
      if (ending < 0 || board.accepted_at[core][last_store[core]] < ending) begin
        ending = board.accepted_at[core][last_store[core]];
      end
    end
    for (int round = 0; round < 16; round++) begin
      start[round] = board.accepted_at[0][first_store[0][round]];
      for (int core = 1; core < 4; core++) begin
        if (board.accepted_at[core][first_store[core][round]] < start[round]) begin
          start[round] = board.accepted_at[core][first_store[core][round]];
        end
      end
    end
    opening = 4;
    closing = -1;
    for (int round = opening + 1; round < 16; round++) begin
      if (start[round] < ending) begin
        closing = round;
      end
    end
    if (closing - opening < 4) begin
      fail($sformatf("clear then draw leaves no window of whole rounds (rounds %0d to %0d)", opening, closing));
      return;
    end

    count = 0;
    for (int core = 0; core < 4; core++) begin
      foreach (board.accepted_at[core][order]) begin
        if (order >= first_store[core][0] && order <= last_store[core] &&
            board.accepted_at[core][order] >= start[opening] && board.accepted_at[core][order] < start[closing]) begin
          count++;
        end
      end
    end

    // The CLEARs are requests too but not stores, so the count leaves them
    // out.
    for (int core = 0; core < 4; core++) begin
      for (int round = 0; round < 16; round++) begin
        if (board.accepted_at[core][first_store[core][round] - 1] >= start[opening] &&
            board.accepted_at[core][first_store[core][round] - 1] < start[closing]) begin
          count--;
        end
      end
    end
    rate = real'(count) / real'(start[closing] - start[opening]);
    $display("clear then draw: rounds %0d to %0d, %0d stores in %0d cycles", opening, closing - 1, count,
             start[closing] - start[opening]);
    $display("FIGURE store_rate_clear_then_draw %0.3f", rate);
    flush_and_check();
    if (rate > 0.5) begin
      fail($sformatf("clear then draw at %0.3f stores a cycle, above the banks' bound of 0.5, a measuring fault",
                     rate));
    end
  endtask

  // Whole-word stores into words 1, 3, 5 and 7 of the blocks of seven tiles
  // just cleared, in the streams and window of streams_after_clear. The
  // banks allow one store a cycle, but revision B leaves the untouched words
  // of an entry written only with whole words to the write-back buffer, so
  // the figure is printed and not judged.
  task automatic whole_words_after_clear();
    bit [29:0] cleared [7];
    bit [32:0] blocks [4][$];
    real bursts;

    phase = "whole odd words after a CLEAR";
    for (int index = 0; index < 7; index++) begin
      cleared[index] = tile_at(0, 'h150 + index);
      void'(traffic.clear(index % 4, cleared[index]));
    end
    for (int core = 0; core < 4; core++) begin
      void'(traffic.load(core, word_at(cleared[6], 4 + core, 0)));
    end
    wait_idle();
    cycles(100);

    for (int block = 0; block < 56; block++) begin
      blocks[block % 4].push_back(block_in_tile(cleared[block / 8], block % 8));
    end
    burst_window(blocks, -1, '0, "whole odd words after a CLEAR", bursts, 1, 1'b1);
    $display("FIGURE store_rate_whole_odd_words_after_clear_bursts %0.3f", bursts);
    flush_and_check();
  endtask

  // The alternate-word streams with the first one, two or three cores
  // storing into two tiles each just cleared and the other cores into a tile
  // of their own whose blocks are DIRTY. Every block takes four accesses of
  // each bank in both kinds of tile, so the banks allow one store a cycle in
  // every mix. The figure is the lowest of the three mixes and is printed
  // only.
  task automatic mixed_streams();
    real lowest;

    lowest = -1.0;
    for (int cleared_cores = 1; cleared_cores < 4; cleared_cores++) begin
      bit [29:0] tiles [4][2];
      bit [32:0] blocks [4][$];
      string name;
      real rate;

      name = $sformatf("mixed streams, %0d into cleared tiles", cleared_cores);
      phase = name;

      // resident tiles written whole
      for (int core = cleared_cores; core < 4; core++) begin
        tiles[core][0] = tile_at(0, 'h160 + 8 * cleared_cores + core);
        void'(traffic.clear(core, tiles[core][0]));
      end
      for (int block = 0; block < 8; block++) begin
        for (int word = 0; word < 8; word++) begin
          for (int core = cleared_cores; core < 4; core++) begin
            void'(traffic.store(core, word_at(tiles[core][0], block, word), 16'hFFFF,
                                traffic.themed_word(tiles[core][0])));
          end
        end
      end
      wait_idle();

      // Each storing core clears its own tiles and loads a word of a block
      // that the pattern leaves alone, so that its response shows them
      // cleared.
      for (int core = 0; core < cleared_cores; core++) begin
        for (int index = 0; index < 2; index++) begin
          tiles[core][index] = tile_at(0, 'h180 + 8 * cleared_cores + 2 * core + index);
          void'(traffic.clear(core, tiles[core][index]));
        end
        void'(traffic.load(core, word_at(tiles[core][1], 7, 1)));
      end
      wait_idle();
      cycles(100);

      for (int burst = 0; burst < 14; burst++) begin
        for (int core = 0; core < 4; core++) begin
          if (core < cleared_cores) begin
            blocks[core].push_back(block_in_tile(tiles[core][burst / 8], burst % 8));
          end else begin
            blocks[core].push_back(block_in_tile(tiles[core][0], burst % 8));
          end
        end
      end
      burst_window(blocks, -1, '0, name, rate);
      if (lowest < 0.0 || rate < lowest) begin
        lowest = rate;
      end
      flush_and_check();
    end
    $display("FIGURE store_rate_mixed_streams_bursts %0.3f", lowest);
  endtask

  // The streams measured over whole bursts at the core ports, one block of
  // every core a burst, 16 stores. The window opens at the first burst that
  // starts after every port has been held back, when each port takes a
  // store only as the slice takes one, and closes at the last burst that
  // starts while every core still has stores waiting, so a slice that keeps
  // one store a cycle reads exactly 1.000. A load of core 0 before burst
  // load_before costs its own cycle, and the window then opens at the third
  // burst after it. The stores go to words 0, 2, 4 and 6, or to the odd
  // words with first_word at 1, one pixel each, or whole with whole_words
  // set.
  task automatic burst_window(bit [32:0] blocks [4][$], int load_before, bit [35:0] load_address, string name,
                              output real rate, input int first_word = 0, input bit whole_words = 1'b0);
    int first_order [4][32];
    int last_order [4];
    longint start [32];
    longint held_back [4];
    longint full;
    longint ending;
    longint load_accepted;
    int load_order;
    int bursts;
    int opening;
    int closing;
    int count;
    string lengths;

    bursts = blocks[0].size();
    load_accepted = -1;
    load_order = -1;
    for (int burst = 0; burst < bursts; burst++) begin
      if (burst == load_before) begin
        load_order = traffic.load(0, load_address);
      end
      for (int word = 0; word < 8; word += 2) begin
        for (int core = 0; core < 4; core++) begin
          bit [15:0] mask;
          if (whole_words) begin
            mask = 16'hFFFF;
          end else begin
            mask = 16'h000F << (4 * source.below(4));
          end
          last_order[core] = traffic.store(core, {blocks[core][burst], 3'(first_word + word)}, mask,
                                           traffic.themed_word(blocks[core][burst][32:3]));
          if (word == 0) begin
            first_order[core][burst] = last_order[core];
          end
        end
      end
    end

    for (int core = 0; core < 4; core++) begin
      held_back[core] = -1;
    end
    while (queued_requests() > 0 || holding_ports() > 0 || board.outstanding_loads() > 0) begin
      @(posedge clk);
      for (int core = 0; core < 4; core++) begin
        if (held_back[core] < 0 && req_valid[core] === 1'b1 && req_ready[core] === 1'b0) begin
          held_back[core] = cycle;
        end
      end
    end
    cycles(40);

    // window of whole bursts
    full = 0;
    ending = -1;
    for (int core = 0; core < 4; core++) begin
      if (held_back[core] < 0) begin
        fail($sformatf("core %0d is never held back in the stream", core));
        rate = 0.0;
        return;
      end
      if (held_back[core] > full) begin
        full = held_back[core];
      end
      if (ending < 0 || board.accepted_at[core][last_order[core]] < ending) begin
        ending = board.accepted_at[core][last_order[core]];
      end
    end
    if (load_order >= 0) begin
      load_accepted = board.accepted_at[0][load_order];
    end
    for (int burst = 0; burst < bursts; burst++) begin
      start[burst] = board.accepted_at[0][first_order[0][burst]];
      for (int core = 1; core < 4; core++) begin
        if (board.accepted_at[core][first_order[core][burst]] < start[burst]) begin
          start[burst] = board.accepted_at[core][first_order[core][burst]];
        end
      end
    end
    opening = -1;
    closing = -1;
    for (int burst = 0; burst < bursts; burst++) begin
      if (opening < 0 && start[burst] > full && start[burst] > load_accepted) begin
        opening = load_order >= 0 ? burst + 2 : burst;
      end
      if (start[burst] < ending) begin
        closing = burst;
      end
    end
    if (opening < 0 || closing - opening < 4) begin
      fail($sformatf("%s leaves no window of whole bursts (bursts %0d to %0d)", name, opening, closing));
      rate = 0.0;
      return;
    end

    count = 0;
    for (int core = 0; core < 4; core++) begin
      foreach (board.accepted_at[core][order]) begin
        if (order >= first_order[core][0] && order <= last_order[core] &&
            board.accepted_at[core][order] >= start[opening] && board.accepted_at[core][order] < start[closing]) begin
          count++;
        end
      end
    end
    rate = real'(count) / real'(start[closing] - start[opening]);
    lengths = "";
    for (int burst = opening; burst < closing; burst++) begin
      lengths = {lengths, $sformatf(" %0d", start[burst + 1] - start[burst])};
    end
    $display("%s: bursts %0d to %0d, %0d stores in %0d cycles, burst lengths%s", name, opening, closing - 1, count,
             start[closing] - start[opening], lengths);
  endtask

  // the resident streams over 24 bursts, from idle and again with one load
  // in mid-stream
  task automatic alternate_bursts_both(bit [29:0] resident [4]);
    bit [32:0] blocks [4][$];
    real from_idle;
    real after_load;

    for (int burst = 0; burst < 24; burst++) begin
      for (int core = 0; core < 4; core++) begin
        blocks[core].push_back(block_in_tile(resident[core], burst % 8));
      end
    end
    phase = "alternate streams, bursts from idle";
    cycles(40);
    burst_window(blocks, -1, '0, "alternate streams", from_idle);
    $display("FIGURE store_rate_alternate_streams_bursts %0.3f", from_idle);
    phase = "alternate streams, bursts after a load";
    burst_window(blocks, 8, word_at(resident[0], 3, 1), "alternate streams with a load", after_load);
    $display("FIGURE store_rate_alternate_streams_after_load %0.3f", after_load);
    phase = "alternate streams, bursts";
    if (from_idle < 1.0) begin
      fail($sformatf("interleaved alternate-word stores from idle at %0.3f a cycle over whole bursts, below 1.0",
                     from_idle));
    end
    if (after_load < 1.0) begin
      fail($sformatf("interleaved alternate-word stores at %0.3f a cycle over the bursts after a load, below 1.0",
                     after_load));
    end
    phase = "alternate streams";
  endtask

  // Four cores store into their own resident tiles of slice 0, eight stores
  // to each block and 20 blocks a core, each store to a random word of its
  // block with a random non-zero mask. The stress script runs it on several
  // seeds. The figure is printed and not judged, because the slice falls
  // short of one store a cycle here, a listed miss.
  task automatic run_random_masks();
    bit [29:0] resident [4];
    real whole_words;
    real rate;

    phase = "random masks, start";
    start_run(32'h8000_0000, 32'h40C0_2080);
`ifdef REVISION_B
    set_minimum_base(1'b1);
`endif

    // tiles opened and written whole, so that every block is DIRTY
    for (int core = 0; core < 4; core++) begin
      resident[core] = tile_at(0, 'h40 + core);
      void'(traffic.clear(core, resident[core]));
    end
    wait_idle();
    cycles(100);
    resident_stores(resident, 4, whole_words);

    phase = "random masks";
    board.start_rate();
    for (int block = 0; block < 20; block++) begin
      for (int store = 0; store < 8; store++) begin
        for (int core = 0; core < 4; core++) begin
          void'(traffic.store(core, word_at(resident[core], block % 8, source.below(8)),
                              16'(source.between(1, 16'hFFFF)), traffic.themed_word(resident[core])));
        end
      end
    end
    wait_idle();
    rate = board.stop_rate();
    $display("FIGURE store_rate_random_masks %0.3f", rate);
    flush_and_check();
  endtask

  // Four cores store one pixel into words 0, 2, 4 and 6 of successive blocks
  // of their own resident tiles, 256 stores a core, first alone and then
  // with 64 loads of a fifth resident tile, one in every 16 stores of each
  // core. Core k loads in every fourth round of 16 stores, starting at round
  // k, so that one load falls in each round. Each load goes between two
  // stores of its core, so both windows open and close on stores. The
  // stress script holds the figure to the bound.
  task automatic run_load_cost();
    bit [29:0] resident [4];
    bit [29:0] loaded;
    longint span [2];
    real whole_words;
    real cost;

    phase = "load cost, start";
    start_run(32'h8000_0000, 32'h40C0_2080);
`ifdef REVISION_B
    set_minimum_base(1'b1);
`endif

    // five resident tiles, every block DIRTY
    for (int core = 0; core < 4; core++) begin
      resident[core] = tile_at(0, 'h40 + core);
      void'(traffic.clear(core, resident[core]));
    end
    wait_idle();

    // Core 0 alone writes the fifth tile, and its own load then shows the
    // writes served, so that every core's later loads of the tile are
    // checked.
    loaded = tile_at(0, 'h44);
    void'(traffic.clear(0, loaded));
    for (int word = 0; word < 64; word++) begin
      void'(traffic.store(0, word_at(loaded, word / 8, word % 8), 16'hFFFF, traffic.themed_word(loaded)));
    end
    void'(traffic.load(0, word_at(loaded, 7, 7)));
    wait_idle();
    cycles(100);
    resident_stores(resident, 4, whole_words);

    for (int pass = 0; pass < 2; pass++) begin
      phase = pass == 0 ? "load cost, streams alone" : "load cost, streams with loads";
      board.start_rate();
      for (int round = 0; round < 64; round++) begin
        for (int word = 0; word < 8; word += 2) begin
          for (int core = 0; core < 4; core++) begin
            if (pass == 1 && word == 4 && round % 4 == core) begin
              void'(traffic.load(core, word_at(loaded, source.below(8), source.below(8))));
            end
            void'(traffic.store(core, word_at(resident[core], round % 8, word), 16'h000F << (4 * source.below(4)),
                                traffic.themed_word(resident[core])));
          end
        end
      end
      wait_idle();
      void'(board.stop_rate());
      span[pass] = board.rate_last - board.rate_first;
      $display("%s: %0d stores, first to last in %0d cycles", phase, board.rate_count, span[pass]);
      cycles(100);
    end
    cost = real'(span[1] - span[0]) / 64.0;
    $display("FIGURE load_cost_in_streams %0.3f", cost);
    flush_and_check();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "ordering": run_ordering();
      "tiles": run_tiles();
      "registers": run_registers();
      "codec": run_codec();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "alternate_streams": run_alternate_streams();
      "random_masks": run_random_masks();
      "load_cost": run_load_cost();
      "fast_clear": run_fast_clear();
      "counterexamples": run_counterexamples();
      "waiting_head": run_waiting_head();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
