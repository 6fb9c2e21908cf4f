module top_smoke_tb;

  import lsu_pkg::*;

  localparam logic [31:0] META_REGION = 32'h0080_0000;
  localparam logic [31:0] COLOR = 32'h1122_3344;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [3:0] req_valid = '0;
  logic [3:0] req_ready;
  logic [1:0] req_op [4];
  logic [35:0] req_addr [4];
  logic [15:0] req_mask [4];
  logic [127:0] req_data [4];
  logic [5:0] req_tag [4];
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready = '1;
  logic [5:0] rsp_tag [4];
  logic [127:0] rsp_data [4];

  logic l2_rd_req_valid;
  logic [34:0] l2_rd_req_addr;
  logic [5:0] l2_rd_req_id;
  logic l2_rd_req_credit = 1'b0;
  logic l2_rd_rsp_valid = 1'b0;
  logic [5:0] l2_rd_rsp_id = '0;
  logic [255:0] l2_rd_rsp_data = '0;
  logic l2_wr_valid;
  logic [34:0] l2_wr_addr;
  logic [31:0] l2_wr_mask;
  logic [5:0] l2_wr_id;
  logic [255:0] l2_wr_data;
  logic l2_wr_credit = 1'b0;
  logic l2_wr_done_valid = 1'b0;
  logic [5:0] l2_wr_done_id = '0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  int unsigned cycle = 0;
  int unsigned passes = 0;
  int unsigned failures = 0;

  // clocks, 0.909 ns and 10 ns with an offset phase
  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #5000 reg_clk = 1'b1;
      #5000 reg_clk = 1'b0;
    end
  end

  // The bench drives and samples 1 ps after each rising edge, in the same
  // clock cycle as at the falling edge. The clock-gate model takes its enable
  // at the falling edge, so an enable that changed at that edge would open
  // the gate a cycle late.
  logic drive_clk = 1'b0;
  logic reg_drive_clk = 1'b0;
  always @(posedge clk) begin
    #1 drive_clk = 1'b1;
    #100 drive_clk = 1'b0;
  end
  always @(posedge reg_clk) begin
    #1 reg_drive_clk = 1'b1;
    #100 reg_drive_clk = 1'b0;
  end

  veldt_lsu u_dut (
    .core0_req_valid(req_valid[0]),
    .core0_req_ready(req_ready[0]),
    .core0_req_op(req_op[0]),
    .core0_req_addr(req_addr[0]),
    .core0_req_mask(req_mask[0]),
    .core0_req_data(req_data[0]),
    .core0_req_tag(req_tag[0]),
    .core0_rsp_valid(rsp_valid[0]),
    .core0_rsp_ready(rsp_ready[0]),
    .core0_rsp_tag(rsp_tag[0]),
    .core0_rsp_data(rsp_data[0]),
    .core1_req_valid(req_valid[1]),
    .core1_req_ready(req_ready[1]),
    .core1_req_op(req_op[1]),
    .core1_req_addr(req_addr[1]),
    .core1_req_mask(req_mask[1]),
    .core1_req_data(req_data[1]),
    .core1_req_tag(req_tag[1]),
    .core1_rsp_valid(rsp_valid[1]),
    .core1_rsp_ready(rsp_ready[1]),
    .core1_rsp_tag(rsp_tag[1]),
    .core1_rsp_data(rsp_data[1]),
    .core2_req_valid(req_valid[2]),
    .core2_req_ready(req_ready[2]),
    .core2_req_op(req_op[2]),
    .core2_req_addr(req_addr[2]),
    .core2_req_mask(req_mask[2]),
    .core2_req_data(req_data[2]),
    .core2_req_tag(req_tag[2]),
    .core2_rsp_valid(rsp_valid[2]),
    .core2_rsp_ready(rsp_ready[2]),
    .core2_rsp_tag(rsp_tag[2]),
    .core2_rsp_data(rsp_data[2]),
    .core3_req_valid(req_valid[3]),
    .core3_req_ready(req_ready[3]),
    .core3_req_op(req_op[3]),
    .core3_req_addr(req_addr[3]),
    .core3_req_mask(req_mask[3]),
    .core3_req_data(req_data[3]),
    .core3_req_tag(req_tag[3]),
    .core3_rsp_valid(rsp_valid[3]),
    .core3_rsp_ready(rsp_ready[3]),
    .core3_rsp_tag(rsp_tag[3]),
    .core3_rsp_data(rsp_data[3]),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_id(l2_rd_req_id),
    .l2_rd_req_credit(l2_rd_req_credit),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_id(l2_rd_rsp_id),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_mask(l2_wr_mask),
    .l2_wr_id(l2_wr_id),
    .l2_wr_data(l2_wr_data),
    .l2_wr_credit(l2_wr_credit),
    .l2_wr_done_valid(l2_wr_done_valid),
    .l2_wr_done_id(l2_wr_done_id),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // core address of a word, with the slice chosen through the hash
  function automatic logic [35:0] word_address(int tile, int slice, int block, int word);
    logic [26:0] tag;
    tag = 27'(tile);
    return {tag, 3'(slice) ^ tag[2:0], 3'(block), 3'(word)};
  endfunction

  // slice that owns an L2 sector outside the metadata region
  function automatic logic [2:0] sector_slice(logic [34:0] sector);
    return sector[7:5] ^ sector[10:8];
  endfunction

  // L2 model
  typedef struct {
    int unsigned due;
    logic [5:0] id;
    logic [34:0] sector;
  } pending_t;

  logic [255:0] l2_memory [logic [34:0]];
  bit touched_block [logic [32:0]];
  pending_t read_queue [$];
  pending_t done_queue [$];
  int unsigned read_credits_owed = 0;
  int unsigned write_credits_owed = 0;
  int unsigned read_requests = 0;
  int unsigned write_beats = 0;
  bit hold_read_credits = 0;
  bit hold_write_credits = 0;
  bit hold_completions = 0;
  logic [5:0] sent_read_id;
  logic [255:0] sent_read_data;
  bit sent_read = 0;
  logic [5:0] sent_done_id;
  bit sent_done = 0;

  always @(posedge drive_clk) begin
    cycle++;
    l2_rd_rsp_valid <= 1'b0;
    l2_wr_done_valid <= 1'b0;
    l2_rd_req_credit <= 1'b0;
    l2_wr_credit <= 1'b0;

    // read data and completions reach the slice named by id[5:3]
    if (rst_n && sent_read) begin
      check(u_dut.read_data_valid == 8'(1 << sent_read_id[5:3]), "read data routed to its slice");
      check(u_dut.read_data_id == sent_read_id[2:0] && u_dut.read_data == sent_read_data, "read data and id passed on");
    end
    if (rst_n && sent_done) begin
      check(u_dut.write_done_valid == 8'(1 << sent_done_id[5:3]) && u_dut.write_done_id == sent_done_id[2:0], "completion routed to its slice");
    end
    sent_read = 0;
    sent_done = 0;

    if (!rst_n) begin
      read_queue.delete();
      done_queue.delete();
      read_credits_owed = 0;
      write_credits_owed = 0;
    end else begin
      if (l2_rd_req_valid) begin
        read_requests++;
        read_credits_owed++;
        if (l2_rd_req_addr[34:26] == META_REGION[31:23]) begin
          check(l2_rd_req_id[5] == l2_rd_req_addr[0], "metadata read id names its slice");
        end else begin
          check(l2_rd_req_id[5:3] == sector_slice(l2_rd_req_addr), "block read id names its slice");
          check(touched_block.exists(l2_rd_req_addr[34:2]), "block read at the home of a requested block");
        end
        read_queue.push_back('{cycle + 6 + $urandom_range(0, 12), l2_rd_req_id, l2_rd_req_addr});
      end

      if (l2_wr_valid) begin
        logic [255:0] line;
        write_beats++;
        write_credits_owed++;
        if (l2_wr_addr[34:26] == META_REGION[31:23]) begin
          check(l2_wr_id[5] == l2_wr_addr[0], "metadata write id names its slice");
          check((l2_wr_mask & ~(32'hff << (8 * l2_wr_id[4:3]))) == 32'd0, "metadata write bytes belong to its slice");
        end else begin
          check(l2_wr_id[5:3] == sector_slice(l2_wr_addr), "block write id names its slice");
          check(touched_block.exists(l2_wr_addr[34:2]), "block write at the home of a requested block");
        end
        line = l2_memory.exists(l2_wr_addr) ? l2_memory[l2_wr_addr] : '0;
        for (int index = 0; index < 32; index++) begin
          if (l2_wr_mask[index]) begin
            line[8 * index +: 8] = l2_wr_data[8 * index +: 8];
          end
        end
        l2_memory[l2_wr_addr] = line;
        done_queue.push_back('{cycle + 5 + $urandom_range(0, 19), l2_wr_id, l2_wr_addr});
      end

      // read data in any order, one a cycle
      for (int index = 0; index < read_queue.size(); index++) begin
        if (read_queue[index].due <= cycle) begin
          sent_read_id = read_queue[index].id;
          sent_read_data = l2_memory.exists(read_queue[index].sector) ? l2_memory[read_queue[index].sector] : '0;
          l2_rd_rsp_valid <= 1'b1;
          l2_rd_rsp_id <= sent_read_id;
          l2_rd_rsp_data <= sent_read_data;
          sent_read = 1;
          read_queue.delete(index);
          break;
        end
      end

      if (!hold_completions) begin
        for (int index = 0; index < done_queue.size(); index++) begin
          if (done_queue[index].due <= cycle) begin
            sent_done_id = done_queue[index].id;
            l2_wr_done_valid <= 1'b1;
            l2_wr_done_id <= sent_done_id;
            sent_done = 1;
            done_queue.delete(index);
            break;
          end
        end
      end

      // credits come back one a cycle unless held
      if (read_credits_owed > 0 && !hold_read_credits && $urandom_range(0, 3) != 0) begin
        l2_rd_req_credit <= 1'b1;
        read_credits_owed--;
      end
      if (write_credits_owed > 0 && !hold_write_credits && $urandom_range(0, 3) != 0) begin
        l2_wr_credit <= 1'b1;
        write_credits_owed--;
      end
    end
  end

  // port monitor
  logic [127:0] reference [logic [35:0]];
  logic [127:0] expected [4][logic [5:0]];
  bit any_data [4][logic [5:0]];
  int unsigned accepted_cycle [4][logic [5:0]];
  int unsigned accepts [4];
  int unsigned first_accept_any = 0;
  int unsigned last_accept_any = 0;
  int unsigned total_accepts = 0;
  int unsigned worst_hit = 0;
  bit measure_hits = 0;
  bit random_ready = 0;
  bit previous_flush_req = 0;
  bit held_rsp_valid [4];
  logic [5:0] held_rsp_tag [4];
  logic [127:0] held_rsp_data [4];

  // rising edges of clk since rst_n fell, so that a sample between two
  // edges lies in cycle reset_edges + 1 after the fall
  int unsigned reset_edges = 0;
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // Monitors sample 100 ps after the drive point, once every driver has moved.
  always @(posedge drive_clk) begin
    #100;
    for (int core = 0; core < 4; core++) begin
      rsp_ready[core] = random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
    // From the third cycle after rst_n falls req_ready is 0, and from the
    // fourth rsp_valid and the L2 requests are (Veldt-LSU interface, Resets).
    if (!rst_n && reset_edges >= 2) begin
      check(req_ready == 4'd0, "core requests not ready in reset");
    end
    if (!rst_n && reset_edges >= 3) begin
      check(rsp_valid == 4'd0, "no core response in reset");
      check(!l2_rd_req_valid && !l2_wr_valid, "no L2 request in reset");
    end
    if (u_dut.core_reset_n === 1'b1) begin
      check(!$isunknown({req_ready, rsp_valid, l2_rd_req_valid, l2_wr_valid}), "port controls known");
      check(!$isunknown({u_dut.req_valid, u_dut.rsp_ready, u_dut.read_request_ready, u_dut.write_ready}), "slice handshakes known");
      check(!$isunknown({u_dut.read_data_valid, u_dut.write_done_valid, u_dut.cfg_valid, u_dut.flush_req, u_dut.slice_reset_n}), "slice controls known");
    end
    if (u_dut.flush_req && !previous_flush_req) begin
      check((&u_dut.ingress_idle) && (&u_dut.column_idle), "crossbar empty when flush_req rises");
    end
    previous_flush_req = u_dut.flush_req;
    if (rst_n && u_dut.u_reg_port.flushing) begin
      check((req_valid & req_ready) == 4'd0, "no core request accepted during a flush");
    end

    for (int core = 0; core < 4; core++) begin
      if (req_valid[core] && req_ready[core]) begin
        accepts[core]++;
        if (total_accepts == 0) begin
          first_accept_any = cycle;
        end
        total_accepts++;
        last_accept_any = cycle;
        if (req_op[core] == OP_LOAD) begin
          accepted_cycle[core][req_tag[core]] = cycle;
        end
      end

      if (held_rsp_valid[core]) begin
        check(rsp_valid[core] && rsp_tag[core] == held_rsp_tag[core] && rsp_data[core] == held_rsp_data[core], "response held until taken");
      end
      held_rsp_valid[core] = rsp_valid[core] && !rsp_ready[core];
      held_rsp_tag[core] = rsp_tag[core];
      held_rsp_data[core] = rsp_data[core];

      if (rsp_valid[core] && rsp_ready[core]) begin
        if (expected[core].exists(rsp_tag[core])) begin
          if (!any_data[core][rsp_tag[core]]) begin
            check(rsp_data[core] == expected[core][rsp_tag[core]], $sformatf("core %0d tag %0d data %h, expected %h", core, rsp_tag[core], rsp_data[core], expected[core][rsp_tag[core]]));
          end
          expected[core].delete(rsp_tag[core]);
          any_data[core].delete(rsp_tag[core]);
        end else begin
          check(0, $sformatf("core %0d response with unexpected tag %0d", core, rsp_tag[core]));
        end
      end
      if (rsp_valid[core] && accepted_cycle[core].exists(rsp_tag[core])) begin
        if (measure_hits && cycle - accepted_cycle[core][rsp_tag[core]] > worst_hit) begin
          worst_hit = cycle - accepted_cycle[core][rsp_tag[core]];
        end
        accepted_cycle[core].delete(rsp_tag[core]);
      end
    end
  end

  // core requests, driven 1 ps after a rising edge of clk
  task automatic send(int core, logic [1:0] op, logic [35:0] address, logic [15:0] mask, logic [127:0] data, logic [5:0] tag);
    if ($time % 909 != 455) begin
      @(posedge drive_clk);
    end
    touched_block[address[35:3]] = 1;
    req_valid[core] = 1'b1;
    req_op[core] = op;
    req_addr[core] = address;
    req_mask[core] = mask;
    req_data[core] = data;
    req_tag[core] = tag;
    while (!req_ready[core]) begin
      @(posedge drive_clk);
    end
    @(posedge drive_clk);
    req_valid[core] = 1'b0;
  endtask

  task automatic store(int core, logic [35:0] address, logic [127:0] data);
    reference[address] = data;
    send(core, OP_STORE, address, 16'hffff, data, 6'd0);
  endtask

  task automatic load(int core, logic [35:0] address, logic [5:0] tag, bit check_data);
    expected[core][tag] = reference.exists(address) ? reference[address] : '0;
    any_data[core][tag] = !check_data;
    send(core, OP_LOAD, address, 16'h0000, '0, tag);
  endtask

  task automatic wait_responses(int limit);
    int count;
    count = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0 && count < limit) begin
      @(posedge drive_clk);
      count++;
    end
    check(count < limit, "every load answered");
  endtask

  // register port, reg_clk domain

  // Access time (Veldt-LSU interface, Register port): reg_ack is 1 in the
  // fourth reg_clk cycle after reg_req rises, or by the fifth, except in an
  // access during which rst_n is low, one raised after rst_n rises and
  // before the core ports are ready, and one raised in the first two
  // reg_clk cycles after reg_rst_n rises. A sample between two edges lies in
  // cycle reg_reset_edges + 1 after reg_rst_n rose.
  int unsigned reg_reset_edges = 0;
  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? reg_reset_edges + 1 : 0;
  end
  bit ports_opened = 0;
  always @(posedge clk) begin
    ports_opened <= rst_n && (ports_opened || req_ready == 4'hf);
  end
  int unsigned access_cycles [int unsigned];
  int unsigned timed_accesses;

  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    int count;
    bit timed;
    @(posedge reg_drive_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    timed = rst_n && ports_opened && reg_reset_edges >= 2;
    count = 0;
    do begin
      @(posedge reg_drive_clk);
      count++;
      timed &= rst_n;
    end while (!reg_ack && count < 200);
    check(reg_ack, "register access acknowledged");
    if (timed) begin
      // reg_ack seen after the count-th edge is 1 in cycle count + 1
      check(count == 3 || count == 4, $sformatf("reg_ack in the %0dth reg_clk cycle after reg_req", count + 1));
      access_cycles[count + 1]++;
    end
    value = reg_rdata;
    reg_req = 1'b0;
    count = 0;
    do begin
      @(posedge reg_drive_clk);
      count++;
    end while (reg_ack && count < 200);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] read;
    register_read(address, read);
    check(read == value, $sformatf("%s: read %h, expected %h", what, read, value));
  endtask

  logic [31:0] previous_rdata;
  bit previous_ack = 0;

  always @(posedge reg_drive_clk) begin
    #100;
    if (!reg_rst_n) begin
      check(!reg_ack, "reg_ack low in reset");
    end
    if (previous_ack && reg_ack) begin
      check(reg_rdata == previous_rdata, "reg_rdata stable while acknowledged");
    end
    previous_ack = reg_ack;
    previous_rdata = reg_rdata;
  end

  task automatic wait_idle(int limit);
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      register_read(REG_STATUS, status);
      count++;
    end while (status[0] && count < limit);
    check(!status[0], "flush finished");
  endtask

  task automatic wait_ports_open();
    int count;
    count = 0;
    while (req_ready != 4'hf && count < 400) begin
      @(posedge drive_clk);
      count++;
    end
    check(count >= 64 && count < 400, $sformatf("ports open %0d cycles after reset", count));
  endtask

  // stimulus
  int unsigned start;
  int unsigned stream_end [4];

  initial begin
    for (int core = 0; core < 4; core++) begin
      req_op[core] = '0;
      req_addr[core] = '0;
      req_mask[core] = '0;
      req_data[core] = '0;
      req_tag[core] = '0;
      held_rsp_valid[core] = 0;
      accepts[core] = 0;
    end

    // resets
    repeat (60) @(posedge drive_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ports_open();

    // registers after reset
    expect_register(REG_STATUS, 32'h2, "STATUS after reset");
    expect_register(REG_CTRL, 32'h0, "CTRL after reset");
    register_write(REG_CLEAR_COLOR, COLOR);
    expect_register(REG_CLEAR_COLOR, COLOR, "CLEAR_COLOR");
    register_write(REG_META_BASE, META_REGION);
    expect_register(REG_META_BASE, META_REGION, "META_BASE");
    register_write(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h2, "CTRL.MIN_BASE");
    register_write(REG_CTRL, 32'h0);
    register_write(8'h10, 32'hffff_ffff);
    expect_register(8'h10, 32'h0, "unmapped address");
    expect_register(REG_STATUS, 32'h2, "STATUS before traffic");

    // store then load, each core to its own slice
    @(posedge drive_clk);
    for (int core = 0; core < 4; core++) begin
      automatic int id = core;
      fork
        begin
          store(id, word_address(16 + id, 2 * id, id, id), {4{32'hA000_0000 + 32'(id)}});
          load(id, word_address(16 + id, 2 * id, id, id), 6'd1, 1);
        end
      join_none
    end
    wait fork;
    wait_responses(500);

    // hit latency
    measure_hits = 1;
    for (int core = 0; core < 4; core++) begin
      load(core, word_address(16 + core, 2 * core, core, core), 6'd2, 1);
      wait_responses(100);
    end
    measure_hits = 0;
    check(worst_hit <= 8, $sformatf("load hit in %0d cycles", worst_hit));
    $display("load hit %0d cycles", worst_hit);

    // FLUSHED falls with the first request, and a CLEAR_COLOR write is then rejected
    expect_register(REG_STATUS, 32'h0, "STATUS after traffic");
    register_write(REG_CLEAR_COLOR, 32'h5566_7788);
    expect_register(REG_STATUS, 32'h4, "STATUS.REJECTED");
    expect_register(REG_CLEAR_COLOR, COLOR, "CLEAR_COLOR kept");

    // round robin, four cores streaming stores into slice 5
    for (int core = 0; core < 4; core++) begin
      store(core, word_address(40, 5, 2 * core, 0), '0);
    end
    repeat (100) @(posedge drive_clk);
    total_accepts = 0;
    for (int core = 0; core < 4; core++) begin
      accepts[core] = 0;
    end
    for (int core = 0; core < 4; core++) begin
      automatic int id = core;
      fork
        begin
          for (int count = 0; count < 64; count++) begin
            store(id, word_address(40, 5, 2 * id + count / 32, count % 8), {8{16'(id * 256 + count)}});
          end
          stream_end[id] = cycle;
        end
      join_none
    end
    wait fork;
    $display("stores %0d, rate %0.3f, accepts %0d %0d %0d %0d", total_accepts,
             real'(total_accepts - 1) / real'(last_accept_any - first_accept_any), accepts[0], accepts[1], accepts[2], accepts[3]);
    check(real'(total_accepts - 1) / real'(last_accept_any - first_accept_any) > 0.9, "four streams into one slice near one store a cycle");
    begin
      int unsigned first_end;
      first_end = stream_end[0];
      for (int core = 1; core < 4; core++) begin
        if (stream_end[core] < first_end) begin
          first_end = stream_end[core];
        end
      end
      for (int core = 0; core < 4; core++) begin
        check(stream_end[core] - first_end <= 4, $sformatf("core %0d finished within 4 cycles of the first", core));
      end
    end

    // flush, held open by the completions
    hold_completions = 1;
    register_write(REG_CTRL, 32'h1);
    expect_register(REG_STATUS, 32'h5, "STATUS.BUSY during a flush");
    expect_register(REG_CTRL, 32'h0, "FLUSH reads 0");
    hold_completions = 0;
    wait_idle(50);
    expect_register(REG_STATUS, 32'h6, "STATUS after the flush");
    register_write(REG_CLEAR_COLOR, COLOR);
    expect_register(REG_STATUS, 32'h2, "REJECTED cleared by a taken write");

    // the stored words come back through the L2
    random_ready = 1;
    for (int core = 0; core < 4; core++) begin
      load(core, word_address(16 + core, 2 * core, core, core), 6'd3, 1);
      load(core, word_address(40, 5, 2 * core, 3), 6'd4, 1);
    end
    wait_responses(2000);

    // a request against a flush waits for it
    store(1, word_address(40, 5, 2, 6), {4{32'h5A5A_0001}});
    hold_completions = 1;
    register_write(REG_CTRL, 32'h1);
    fork
      load(0, word_address(40, 5, 2, 6), 6'd5, 1);
    join_none
    repeat (200) @(posedge drive_clk);
    check(req_valid[0], "request held while the flush waits");
    hold_completions = 0;
    wait_idle(50);
    wait fork;
    wait_responses(2000);
    expect_register(REG_STATUS, 32'h0, "FLUSHED cleared by the held request");

    // responses of every slice to every core at once
    for (int slice = 0; slice < 8; slice++) begin
      for (int word = 0; word < 4; word++) begin
        store(slice % 4, word_address(4000 + 2 * slice, slice, 0, word), {4{32'(slice * 16 + word) ^ 32'h00C0_FFEE}});
      end
    end
    for (int core = 0; core < 4; core++) begin
      automatic int id = core;
      fork
        for (int count = 0; count < 32; count++) begin
          load(id, word_address(4000 + 2 * ((count + id) % 8), (count + id) % 8, 0, (count / 8) % 4), 6'(32 + count), 1);
        end
      join_none
    end
    wait fork;
    wait_responses(4000);

    // a flush in mid-traffic
    for (int core = 0; core < 4; core++) begin
      automatic int id = core;
      fork
        for (int count = 0; count < 160; count++) begin
          store(id, word_address(3000 + 2 * id, id, (count / 8) % 8, count % 8), {4{32'(count * 32'h0100_0001 + id)}});
        end
      join_none
    end
    repeat (20) @(posedge drive_clk);
    register_write(REG_CTRL, 32'h1);
    wait fork;
    wait_idle(50);
    for (int core = 0; core < 4; core++) begin
      for (int block = 0; block < 8; block++) begin
        load(core, word_address(3000 + 2 * core, core, block, block), 6'(16 + block), 1);
      end
    end
    wait_responses(4000);

    // read credits held: exactly 16 reads go out
    register_write(REG_CTRL, 32'h1);
    wait_idle(50);
    hold_read_credits = 1;
    start = read_requests;
    @(posedge drive_clk);
    for (int core = 0; core < 4; core++) begin
      automatic int id = core;
      fork
        for (int count = 0; count < 6; count++) begin
          load(id, word_address(1000 + 2 * (4 * count + id), (count + id) % 8, 0, 0), 6'(8 + count), 0);
        end
      join_none
    end
    repeat (400) @(posedge drive_clk);
    check(read_requests - start == 16, $sformatf("%0d reads sent on 16 credits", read_requests - start));
    hold_read_credits = 0;
    wait fork;
    wait_responses(4000);

    // write credits held: exactly 16 beats go out
    for (int count = 0; count < 24; count++) begin
      store(count % 4, word_address(2000 + 2 * count, count % 8, count % 8, 1), {4{32'(count * 32'h0101_0101)}});
    end
    hold_write_credits = 1;
    start = write_beats;
    register_write(REG_CTRL, 32'h1);
    repeat (600) @(posedge drive_clk);
    check(write_beats - start == 16, $sformatf("%0d write beats sent on 16 credits", write_beats - start));
    hold_write_credits = 0;
    wait_idle(100);
    for (int count = 0; count < 24; count++) begin
      load(count % 4, word_address(2000 + 2 * count, count % 8, count % 8, 1), 6'(32 + count), 1);
    end
    wait_responses(4000);

    // core reset alone clears the registers, reg_rst_n alone keeps them
    @(posedge reg_drive_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_drive_clk);
    reg_rst_n = 1'b1;
    expect_register(REG_CLEAR_COLOR, COLOR, "CLEAR_COLOR kept through reg_rst_n");
    @(posedge drive_clk);
    rst_n = 1'b0;
    repeat (20) @(posedge drive_clk);
    fork
      register_write(REG_META_BASE, 32'h0123_4500);
    join_none
    repeat (60) @(posedge drive_clk);
    check(!reg_ack, "no register access taken in rst_n");
    rst_n = 1'b1;
    wait_ports_open();
    wait fork;
    expect_register(REG_CLEAR_COLOR, 32'h0, "CLEAR_COLOR cleared by rst_n");
    expect_register(REG_META_BASE, 32'h0123_4500, "access held over rst_n performed after it");
    expect_register(REG_STATUS, 32'h2, "STATUS after rst_n");

    timed_accesses = 0;
    foreach (access_cycles[cycles]) begin
      $display("register accesses acknowledged in reg_clk cycle %0d: %0d", cycles, access_cycles[cycles]);
      timed_accesses += access_cycles[cycles];
    end
    // The bench's accesses are steady traffic at one phase of the clocks.
    check(timed_accesses > 0 && access_cycles.exists(4) && 2 * access_cycles[4] > timed_accesses,
          "most register accesses acknowledged in the fourth reg_clk cycle");
    $display("top_smoke_tb: %0d checks, %0d failed", passes + failures, failures);
    if (failures != 0) begin
      $fatal(1, "top_smoke_tb: %0d checks failed", failures);
    end
    $display("top_smoke_tb: 1 passed, 0 failed");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "top_smoke_tb: time limit reached");
  end

endmodule
