module reg_port
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic port_hold,
  input  logic [3:0] core_accepted,
  input  logic [3:0] ingress_idle,
  input  logic [3:0] column_idle,
  input  logic [3:0] column_ready,
  output logic cfg_valid,
  output logic [1:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic flush_req,
  input  logic [7:0] flush_done
);

  logic request_level;
  logic request_write;
  logic [7:0] request_addr;
  logic [31:0] request_wdata;
  logic request_clk;
  logic ack_seen;
  logic read_clk;
  logic request_seen;
  logic ack_level;
  logic take;
  logic write_ctrl;
  logic write_clear_color;
  logic write_meta_base;
  logic settled;
  logic load_clear_color;
  logic load_meta_base;
  logic rejected_write;
  logic start_flush;
  logic busy;
  logic min_base;
  logic flushed;
  logic rejected;
  logic [31:0] clear_color;
  logic [31:0] meta_base;
  logic clear_color_clk;
  logic meta_base_clk;
  logic [31:0] read_next;
  logic [31:0] read_value;
  logic read_value_clk;
  logic config_write;
  logic [1:0] config_addr;
  logic [31:0] config_data;
  logic config_clk;
  logic draining;
  logic flushing;
  logic draining_next;
  logic flushing_next;
  logic drained;
  logic finished;
  logic [1:0] drain_count;
  logic [7:0] flush_done_seen;
  logic inputs_idle;
  logic slices_open;

  // request, reg_clk domain
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else begin
      request_level <= reg_req;
    end
  end

  clock_gate u_request_gate (
    .clk(reg_clk),
    .enable(reg_req && !request_level),
    .in_reset(!reg_rst_n),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // acknowledge and read data, reg_clk domain
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .async_in(ack_level),
    .sync_out(ack_seen)
  );

  // The read value is sampled while the acknowledge is low and held while it is
  // high. It settles in the clk domain before the acknowledge leaves that domain,
  // so the sample that the rising acknowledge freezes is clean.
  clock_gate u_read_gate (
    .clk(reg_clk),
    .enable(!ack_seen),
    .in_reset(!reg_rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

  assign reg_ack = ack_seen && reg_rst_n;

  // request, clk domain
  // The fields are read straight from the reg_clk registers, which hold still
  // while the request is raised.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  // A request still raised when rst_n ends finds the acknowledge low and is
  // taken again, but only once every slice is out of reset and has cleared
  // its tag array, so that the slices see the configuration write too.
  assign take = request_seen && !ack_level && rst_n && slices_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= take || (ack_level && request_seen);
    end
  end

  // write decode
  assign write_ctrl = take && request_write && request_addr == REG_CTRL;
  assign write_clear_color = take && request_write && request_addr == REG_CLEAR_COLOR;
  assign write_meta_base = take && request_write && request_addr == REG_META_BASE;

  assign busy = draining || flushing;
  assign settled = !busy && flushed;
  assign load_clear_color = write_clear_color && settled;
  assign load_meta_base = write_meta_base && settled;
  assign rejected_write = (write_clear_color || write_meta_base) && !settled;
  assign start_flush = write_ctrl && request_wdata[0] && !busy;

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_base <= 1'b0;
      rejected <= 1'b0;
      flushed <= 1'b1;
    end else begin
      if (write_ctrl) begin
        min_base <= request_wdata[1];
      end
      rejected <= (rejected && !(load_clear_color || load_meta_base)) || rejected_write;
      flushed <= (flushed && !(|core_accepted)) || finished;
    end
  end

  clock_gate u_clear_color_gate (
    .clk(clk),
    .enable(load_clear_color),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(clear_color_clk)
  );

  always_ff @(posedge clear_color_clk) begin
    if (!rst_n) begin
      clear_color <= '0;
    end else begin
      clear_color <= request_wdata;
    end
  end

  clock_gate u_meta_base_gate (
    .clk(clk),
    .enable(load_meta_base),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(meta_base_clk)
  );

  always_ff @(posedge meta_base_clk) begin
    if (!rst_n) begin
      meta_base <= '0;
    end else begin
      meta_base <= request_wdata;
    end
  end

  // read value
  always_comb begin
    case (request_addr)
      REG_CTRL: read_next = {30'd0, min_base, 1'b0};
      REG_STATUS: read_next = {29'd0, rejected, flushed, busy};
      REG_CLEAR_COLOR: read_next = clear_color;
      REG_META_BASE: read_next = meta_base;
      default: read_next = 32'd0;
    endcase
  end

  // The read value has no reset and is not loaded in reset, so that an
  // acknowledge already on its way to reg_clk when rst_n falls carries the
  // value that the read found.
  clock_gate u_read_value_gate (
    .clk(clk),
    .enable(take && !request_write),
    .in_reset(1'b0),
    .test_enable(scan_en),
    .gated_clk(read_value_clk)
  );

  always_ff @(posedge read_value_clk) begin
    read_value <= read_next;
  end

  // configuration bus to the slices
  assign config_write = write_ctrl || load_clear_color || load_meta_base;

  always_comb begin
    config_addr = CFG_CTRL;
    config_data = {30'd0, request_wdata[1], 1'b0};
    if (write_clear_color) begin
      config_addr = CFG_CLEAR_COLOR;
      config_data = request_wdata;
    end
    if (write_meta_base) begin
      config_addr = CFG_META_BASE;
      config_data = request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= config_write;
    end
  end

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_addr <= config_addr;
    cfg_data <= config_data;
  end

  // flush sequence
  // The ingress takes the hold one cycle after port_hold and reports idle one
  // cycle later, and the idle inputs are registered here once more. Draining
  // waits out those three cycles before it trusts the idle flags, and waits for
  // every flush_done of the previous flush to fall.
  assign drained = draining && drain_count == 2'd3 && inputs_idle && !(|flush_done_seen);
  assign finished = flushing && (&flush_done_seen);
  assign draining_next = (draining && !drained) || start_flush;
  assign flushing_next = (flushing && !finished) || drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      flushing <= 1'b0;
      drain_count <= 2'd0;
      flush_done_seen <= '0;
      inputs_idle <= 1'b0;
      slices_open <= 1'b0;
      port_hold <= 1'b1;
    end else begin
      draining <= draining_next;
      flushing <= flushing_next;
      if (!draining) begin
        drain_count <= 2'd0;
      end else if (drain_count != 2'd3) begin
        drain_count <= drain_count + 2'd1;
      end
      flush_done_seen <= flush_done;
      inputs_idle <= (&ingress_idle) && (&column_idle);
      slices_open <= &column_ready;
      port_hold <= draining_next || flushing_next || !slices_open;
    end
  end

  assign flush_req = flushing;

endmodule
