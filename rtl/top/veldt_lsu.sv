module veldt_lsu (
  input  logic core0_req_valid,
  output logic core0_req_ready,
  input  logic [1:0] core0_req_op,
  input  logic [35:0] core0_req_addr,
  input  logic [15:0] core0_req_mask,
  input  logic [127:0] core0_req_data,
  input  logic [5:0] core0_req_tag,
  output logic core0_rsp_valid,
  input  logic core0_rsp_ready,
  output logic [5:0] core0_rsp_tag,
  output logic [127:0] core0_rsp_data,
  input  logic core1_req_valid,
  output logic core1_req_ready,
  input  logic [1:0] core1_req_op,
  input  logic [35:0] core1_req_addr,
  input  logic [15:0] core1_req_mask,
  input  logic [127:0] core1_req_data,
  input  logic [5:0] core1_req_tag,
  output logic core1_rsp_valid,
  input  logic core1_rsp_ready,
  output logic [5:0] core1_rsp_tag,
  output logic [127:0] core1_rsp_data,
  input  logic core2_req_valid,
  output logic core2_req_ready,
  input  logic [1:0] core2_req_op,
  input  logic [35:0] core2_req_addr,
  input  logic [15:0] core2_req_mask,
  input  logic [127:0] core2_req_data,
  input  logic [5:0] core2_req_tag,
  output logic core2_rsp_valid,
  input  logic core2_rsp_ready,
  output logic [5:0] core2_rsp_tag,
  output logic [127:0] core2_rsp_data,
  input  logic core3_req_valid,
  output logic core3_req_ready,
  input  logic [1:0] core3_req_op,
  input  logic [35:0] core3_req_addr,
  input  logic [15:0] core3_req_mask,
  input  logic [127:0] core3_req_data,
  input  logic [5:0] core3_req_tag,
  output logic core3_rsp_valid,
  input  logic core3_rsp_ready,
  output logic [5:0] core3_rsp_tag,
  output logic [127:0] core3_rsp_data,
  output logic l2_rd_req_valid,
  output logic [34:0] l2_rd_req_addr,
  output logic [5:0] l2_rd_req_id,
  input  logic l2_rd_req_credit,
  input  logic l2_rd_rsp_valid,
  input  logic [5:0] l2_rd_rsp_id,
  input  logic [255:0] l2_rd_rsp_data,
  output logic l2_wr_valid,
  output logic [34:0] l2_wr_addr,
  output logic [31:0] l2_wr_mask,
  output logic [5:0] l2_wr_id,
  output logic [255:0] l2_wr_data,
  input  logic l2_wr_credit,
  input  logic l2_wr_done_valid,
  input  logic [5:0] l2_wr_done_id,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_reset_n;
  logic register_reset_n;
  logic slice_reset_n;
  logic port_hold;
  logic [3:0] ingress_ready;
  logic [3:0] core_accepted;
  logic [3:0] ingress_idle;
  logic [3:0][7:0] request_valid;
  logic [3:0][3:0] request_grant;
  logic [3:0][1:0] request_op;
  logic [3:0][5:0] request_tag;
  logic [3:0][26:0] request_tile;
  logic [3:0][2:0] request_block;
  logic [3:0][2:0] request_word;
  logic [3:0][15:0] request_mask;
  logic [3:0][127:0] request_data;
  logic [3:0][3:0][1:0] column_request_valid;
  logic [3:0][3:0] column_grant;
  logic [3:0] column_idle;
  logic [3:0] column_ready;
  logic [3:0][1:0] req_valid;
  logic [3:0][1:0] req_ready;
  logic [3:0][1:0][1:0] req_op;
  logic [3:0][1:0][1:0] req_core;
  logic [3:0][1:0][5:0] req_tag;
  logic [3:0][1:0][26:0] req_tile;
  logic [3:0][1:0][2:0] req_block;
  logic [3:0][1:0][2:0] req_word;
  logic [3:0][1:0][15:0] req_mask;
  logic [3:0][1:0][127:0] req_data;
  logic [3:0][1:0] rsp_valid;
  logic [3:0][1:0] rsp_ready;
  logic [3:0][1:0][1:0] rsp_core;
  logic [3:0][1:0][5:0] rsp_tag;
  logic [3:0][1:0][127:0] rsp_data;
  logic [3:0][3:0] bus_valid;
  logic [3:0][3:0] bus_grant;
  logic [3:0][5:0] bus_tag;
  logic [3:0][127:0] bus_data;
  logic [3:0][3:0] egress_valid;
  logic [3:0][3:0] egress_grant;
  logic [3:0] response_valid;
  logic [7:0] read_request_valid;
  logic [7:0] read_request_ready;
  logic [7:0][34:0] read_request_addr;
  logic [7:0][2:0] read_request_id;
  logic [7:0] read_data_valid;
  logic [2:0] read_data_id;
  logic [255:0] read_data;
  logic [7:0] write_valid;
  logic [7:0] write_ready;
  logic [7:0][34:0] write_addr;
  logic [7:0][31:0] write_mask;
  logic [7:0][2:0] write_id;
  logic [7:0][255:0] write_data;
  logic [7:0] write_done_valid;
  logic [2:0] write_done_id;
  logic read_port_valid;
  logic write_port_valid;
  logic port_ack;
  logic cfg_valid;
  logic [1:0] cfg_addr;
  logic [31:0] cfg_data;
  logic flush_req;
  logic [7:0] flush_done;
  logic [7:0][3:0] slice_scan_out;

  // resets
  reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_reset_n)
  );

  reset_sync u_register_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .sync_rst_n(register_reset_n)
  );

  always_ff @(posedge clk) begin
    slice_reset_n <= core_reset_n;
  end

  // port handshakes in reset
  assign core0_req_ready = ingress_ready[0];
  assign core1_req_ready = ingress_ready[1];
  assign core2_req_ready = ingress_ready[2];
  assign core3_req_ready = ingress_ready[3];
  assign core0_rsp_valid = response_valid[0];
  assign core1_rsp_valid = response_valid[1];
  assign core2_rsp_valid = response_valid[2];
  assign core3_rsp_valid = response_valid[3];
  assign l2_rd_req_valid = read_port_valid;
  assign l2_wr_valid = write_port_valid;
  assign reg_ack = port_ack;

  // core ingress
  core_ingress u_ingress0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .hold(port_hold),
    .port_valid(core0_req_valid),
    .port_ready(ingress_ready[0]),
    .port_op(core0_req_op),
    .port_addr(core0_req_addr),
    .port_mask(core0_req_mask),
    .port_data(core0_req_data),
    .port_tag(core0_req_tag),
    .slice_valid(request_valid[0]),
    .column_grant(request_grant[0]),
    .request_op(request_op[0]),
    .request_tag(request_tag[0]),
    .request_tile(request_tile[0]),
    .request_block(request_block[0]),
    .request_word(request_word[0]),
    .request_mask(request_mask[0]),
    .request_data(request_data[0]),
    .accepted(core_accepted[0]),
    .idle(ingress_idle[0])
  );

  core_ingress u_ingress1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .hold(port_hold),
    .port_valid(core1_req_valid),
    .port_ready(ingress_ready[1]),
    .port_op(core1_req_op),
    .port_addr(core1_req_addr),
    .port_mask(core1_req_mask),
    .port_data(core1_req_data),
    .port_tag(core1_req_tag),
    .slice_valid(request_valid[1]),
    .column_grant(request_grant[1]),
    .request_op(request_op[1]),
    .request_tag(request_tag[1]),
    .request_tile(request_tile[1]),
    .request_block(request_block[1]),
    .request_word(request_word[1]),
    .request_mask(request_mask[1]),
    .request_data(request_data[1]),
    .accepted(core_accepted[1]),
    .idle(ingress_idle[1])
  );

  core_ingress u_ingress2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .hold(port_hold),
    .port_valid(core2_req_valid),
    .port_ready(ingress_ready[2]),
    .port_op(core2_req_op),
    .port_addr(core2_req_addr),
    .port_mask(core2_req_mask),
    .port_data(core2_req_data),
    .port_tag(core2_req_tag),
    .slice_valid(request_valid[2]),
    .column_grant(request_grant[2]),
    .request_op(request_op[2]),
    .request_tag(request_tag[2]),
    .request_tile(request_tile[2]),
    .request_block(request_block[2]),
    .request_word(request_word[2]),
    .request_mask(request_mask[2]),
    .request_data(request_data[2]),
    .accepted(core_accepted[2]),
    .idle(ingress_idle[2])
  );

  core_ingress u_ingress3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .hold(port_hold),
    .port_valid(core3_req_valid),
    .port_ready(ingress_ready[3]),
    .port_op(core3_req_op),
    .port_addr(core3_req_addr),
    .port_mask(core3_req_mask),
    .port_data(core3_req_data),
    .port_tag(core3_req_tag),
    .slice_valid(request_valid[3]),
    .column_grant(request_grant[3]),
    .request_op(request_op[3]),
    .request_tag(request_tag[3]),
    .request_tile(request_tile[3]),
    .request_block(request_block[3]),
    .request_word(request_word[3]),
    .request_mask(request_mask[3]),
    .request_data(request_data[3]),
    .accepted(core_accepted[3]),
    .idle(ingress_idle[3])
  );

  // request crossbar
  // Column c serves slice c in the north row and slice c + 4 in the south row.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int core = 0; core < 4; core++) begin
        column_request_valid[column][core][0] = request_valid[core][column];
        column_request_valid[column][core][1] = request_valid[core][column + 4];
        request_grant[core][column] = column_grant[column][core];
      end
    end
  end

  req_column u_req_column0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_valid(column_request_valid[0]),
    .core_grant(column_grant[0]),
    .core_op(request_op),
    .core_tag(request_tag),
    .core_tile(request_tile),
    .core_block(request_block),
    .core_word(request_word),
    .core_mask(request_mask),
    .core_data(request_data),
    .slice_valid(req_valid[0]),
    .slice_ready(req_ready[0]),
    .slice_op(req_op[0]),
    .slice_core(req_core[0]),
    .slice_tag(req_tag[0]),
    .slice_tile(req_tile[0]),
    .slice_block(req_block[0]),
    .slice_word(req_word[0]),
    .slice_mask(req_mask[0]),
    .slice_data(req_data[0]),
    .idle(column_idle[0]),
    .slices_ready(column_ready[0])
  );

  req_column u_req_column1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_valid(column_request_valid[1]),
    .core_grant(column_grant[1]),
    .core_op(request_op),
    .core_tag(request_tag),
    .core_tile(request_tile),
    .core_block(request_block),
    .core_word(request_word),
    .core_mask(request_mask),
    .core_data(request_data),
    .slice_valid(req_valid[1]),
    .slice_ready(req_ready[1]),
    .slice_op(req_op[1]),
    .slice_core(req_core[1]),
    .slice_tag(req_tag[1]),
    .slice_tile(req_tile[1]),
    .slice_block(req_block[1]),
    .slice_word(req_word[1]),
    .slice_mask(req_mask[1]),
    .slice_data(req_data[1]),
    .idle(column_idle[1]),
    .slices_ready(column_ready[1])
  );

  req_column u_req_column2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_valid(column_request_valid[2]),
    .core_grant(column_grant[2]),
    .core_op(request_op),
    .core_tag(request_tag),
    .core_tile(request_tile),
    .core_block(request_block),
    .core_word(request_word),
    .core_mask(request_mask),
    .core_data(request_data),
    .slice_valid(req_valid[2]),
    .slice_ready(req_ready[2]),
    .slice_op(req_op[2]),
    .slice_core(req_core[2]),
    .slice_tag(req_tag[2]),
    .slice_tile(req_tile[2]),
    .slice_block(req_block[2]),
    .slice_word(req_word[2]),
    .slice_mask(req_mask[2]),
    .slice_data(req_data[2]),
    .idle(column_idle[2]),
    .slices_ready(column_ready[2])
  );

  req_column u_req_column3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_valid(column_request_valid[3]),
    .core_grant(column_grant[3]),
    .core_op(request_op),
    .core_tag(request_tag),
    .core_tile(request_tile),
    .core_block(request_block),
    .core_word(request_word),
    .core_mask(request_mask),
    .core_data(request_data),
    .slice_valid(req_valid[3]),
    .slice_ready(req_ready[3]),
    .slice_op(req_op[3]),
    .slice_core(req_core[3]),
    .slice_tag(req_tag[3]),
    .slice_tile(req_tile[3]),
    .slice_block(req_block[3]),
    .slice_word(req_word[3]),
    .slice_mask(req_mask[3]),
    .slice_data(req_data[3]),
    .idle(column_idle[3]),
    .slices_ready(column_ready[3])
  );

  // slices
  lsu_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd0),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out(slice_scan_out[0]),
    .req_valid(req_valid[0][0]),
    .req_ready(req_ready[0][0]),
    .req_op(req_op[0][0]),
    .req_core(req_core[0][0]),
    .req_tag(req_tag[0][0]),
    .req_tile(req_tile[0][0]),
    .req_block(req_block[0][0]),
    .req_word(req_word[0][0]),
    .req_mask(req_mask[0][0]),
    .req_data(req_data[0][0]),
    .rsp_valid(rsp_valid[0][0]),
    .rsp_ready(rsp_ready[0][0]),
    .rsp_core(rsp_core[0][0]),
    .rsp_tag(rsp_tag[0][0]),
    .rsp_data(rsp_data[0][0]),
    .l2_rd_req_valid(read_request_valid[0]),
    .l2_rd_req_ready(read_request_ready[0]),
    .l2_rd_req_addr(read_request_addr[0]),
    .l2_rd_req_id(read_request_id[0]),
    .l2_rd_rsp_valid(read_data_valid[0]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[0]),
    .l2_wr_ready(write_ready[0]),
    .l2_wr_addr(write_addr[0]),
    .l2_wr_mask(write_mask[0]),
    .l2_wr_id(write_id[0]),
    .l2_wr_data(write_data[0]),
    .l2_wr_done_valid(write_done_valid[0]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[0])
  );

  lsu_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd1),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out(slice_scan_out[1]),
    .req_valid(req_valid[1][0]),
    .req_ready(req_ready[1][0]),
    .req_op(req_op[1][0]),
    .req_core(req_core[1][0]),
    .req_tag(req_tag[1][0]),
    .req_tile(req_tile[1][0]),
    .req_block(req_block[1][0]),
    .req_word(req_word[1][0]),
    .req_mask(req_mask[1][0]),
    .req_data(req_data[1][0]),
    .rsp_valid(rsp_valid[1][0]),
    .rsp_ready(rsp_ready[1][0]),
    .rsp_core(rsp_core[1][0]),
    .rsp_tag(rsp_tag[1][0]),
    .rsp_data(rsp_data[1][0]),
    .l2_rd_req_valid(read_request_valid[1]),
    .l2_rd_req_ready(read_request_ready[1]),
    .l2_rd_req_addr(read_request_addr[1]),
    .l2_rd_req_id(read_request_id[1]),
    .l2_rd_rsp_valid(read_data_valid[1]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[1]),
    .l2_wr_ready(write_ready[1]),
    .l2_wr_addr(write_addr[1]),
    .l2_wr_mask(write_mask[1]),
    .l2_wr_id(write_id[1]),
    .l2_wr_data(write_data[1]),
    .l2_wr_done_valid(write_done_valid[1]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[1])
  );

  lsu_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd2),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out(slice_scan_out[2]),
    .req_valid(req_valid[2][0]),
    .req_ready(req_ready[2][0]),
    .req_op(req_op[2][0]),
    .req_core(req_core[2][0]),
    .req_tag(req_tag[2][0]),
    .req_tile(req_tile[2][0]),
    .req_block(req_block[2][0]),
    .req_word(req_word[2][0]),
    .req_mask(req_mask[2][0]),
    .req_data(req_data[2][0]),
    .rsp_valid(rsp_valid[2][0]),
    .rsp_ready(rsp_ready[2][0]),
    .rsp_core(rsp_core[2][0]),
    .rsp_tag(rsp_tag[2][0]),
    .rsp_data(rsp_data[2][0]),
    .l2_rd_req_valid(read_request_valid[2]),
    .l2_rd_req_ready(read_request_ready[2]),
    .l2_rd_req_addr(read_request_addr[2]),
    .l2_rd_req_id(read_request_id[2]),
    .l2_rd_rsp_valid(read_data_valid[2]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[2]),
    .l2_wr_ready(write_ready[2]),
    .l2_wr_addr(write_addr[2]),
    .l2_wr_mask(write_mask[2]),
    .l2_wr_id(write_id[2]),
    .l2_wr_data(write_data[2]),
    .l2_wr_done_valid(write_done_valid[2]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[2])
  );

  lsu_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd3),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out(slice_scan_out[3]),
    .req_valid(req_valid[3][0]),
    .req_ready(req_ready[3][0]),
    .req_op(req_op[3][0]),
    .req_core(req_core[3][0]),
    .req_tag(req_tag[3][0]),
    .req_tile(req_tile[3][0]),
    .req_block(req_block[3][0]),
    .req_word(req_word[3][0]),
    .req_mask(req_mask[3][0]),
    .req_data(req_data[3][0]),
    .rsp_valid(rsp_valid[3][0]),
    .rsp_ready(rsp_ready[3][0]),
    .rsp_core(rsp_core[3][0]),
    .rsp_tag(rsp_tag[3][0]),
    .rsp_data(rsp_data[3][0]),
    .l2_rd_req_valid(read_request_valid[3]),
    .l2_rd_req_ready(read_request_ready[3]),
    .l2_rd_req_addr(read_request_addr[3]),
    .l2_rd_req_id(read_request_id[3]),
    .l2_rd_rsp_valid(read_data_valid[3]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[3]),
    .l2_wr_ready(write_ready[3]),
    .l2_wr_addr(write_addr[3]),
    .l2_wr_mask(write_mask[3]),
    .l2_wr_id(write_id[3]),
    .l2_wr_data(write_data[3]),
    .l2_wr_done_valid(write_done_valid[3]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[3])
  );

  lsu_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd4),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out(slice_scan_out[4]),
    .req_valid(req_valid[0][1]),
    .req_ready(req_ready[0][1]),
    .req_op(req_op[0][1]),
    .req_core(req_core[0][1]),
    .req_tag(req_tag[0][1]),
    .req_tile(req_tile[0][1]),
    .req_block(req_block[0][1]),
    .req_word(req_word[0][1]),
    .req_mask(req_mask[0][1]),
    .req_data(req_data[0][1]),
    .rsp_valid(rsp_valid[0][1]),
    .rsp_ready(rsp_ready[0][1]),
    .rsp_core(rsp_core[0][1]),
    .rsp_tag(rsp_tag[0][1]),
    .rsp_data(rsp_data[0][1]),
    .l2_rd_req_valid(read_request_valid[4]),
    .l2_rd_req_ready(read_request_ready[4]),
    .l2_rd_req_addr(read_request_addr[4]),
    .l2_rd_req_id(read_request_id[4]),
    .l2_rd_rsp_valid(read_data_valid[4]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[4]),
    .l2_wr_ready(write_ready[4]),
    .l2_wr_addr(write_addr[4]),
    .l2_wr_mask(write_mask[4]),
    .l2_wr_id(write_id[4]),
    .l2_wr_data(write_data[4]),
    .l2_wr_done_valid(write_done_valid[4]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[4])
  );

  lsu_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd5),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out(slice_scan_out[5]),
    .req_valid(req_valid[1][1]),
    .req_ready(req_ready[1][1]),
    .req_op(req_op[1][1]),
    .req_core(req_core[1][1]),
    .req_tag(req_tag[1][1]),
    .req_tile(req_tile[1][1]),
    .req_block(req_block[1][1]),
    .req_word(req_word[1][1]),
    .req_mask(req_mask[1][1]),
    .req_data(req_data[1][1]),
    .rsp_valid(rsp_valid[1][1]),
    .rsp_ready(rsp_ready[1][1]),
    .rsp_core(rsp_core[1][1]),
    .rsp_tag(rsp_tag[1][1]),
    .rsp_data(rsp_data[1][1]),
    .l2_rd_req_valid(read_request_valid[5]),
    .l2_rd_req_ready(read_request_ready[5]),
    .l2_rd_req_addr(read_request_addr[5]),
    .l2_rd_req_id(read_request_id[5]),
    .l2_rd_rsp_valid(read_data_valid[5]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[5]),
    .l2_wr_ready(write_ready[5]),
    .l2_wr_addr(write_addr[5]),
    .l2_wr_mask(write_mask[5]),
    .l2_wr_id(write_id[5]),
    .l2_wr_data(write_data[5]),
    .l2_wr_done_valid(write_done_valid[5]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[5])
  );

  lsu_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd6),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out(slice_scan_out[6]),
    .req_valid(req_valid[2][1]),
    .req_ready(req_ready[2][1]),
    .req_op(req_op[2][1]),
    .req_core(req_core[2][1]),
    .req_tag(req_tag[2][1]),
    .req_tile(req_tile[2][1]),
    .req_block(req_block[2][1]),
    .req_word(req_word[2][1]),
    .req_mask(req_mask[2][1]),
    .req_data(req_data[2][1]),
    .rsp_valid(rsp_valid[2][1]),
    .rsp_ready(rsp_ready[2][1]),
    .rsp_core(rsp_core[2][1]),
    .rsp_tag(rsp_tag[2][1]),
    .rsp_data(rsp_data[2][1]),
    .l2_rd_req_valid(read_request_valid[6]),
    .l2_rd_req_ready(read_request_ready[6]),
    .l2_rd_req_addr(read_request_addr[6]),
    .l2_rd_req_id(read_request_id[6]),
    .l2_rd_rsp_valid(read_data_valid[6]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[6]),
    .l2_wr_ready(write_ready[6]),
    .l2_wr_addr(write_addr[6]),
    .l2_wr_mask(write_mask[6]),
    .l2_wr_id(write_id[6]),
    .l2_wr_data(write_data[6]),
    .l2_wr_done_valid(write_done_valid[6]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[6])
  );

  lsu_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .slice_id(3'd7),
    .scan_en(scan_en),
    .scan_in({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out(slice_scan_out[7]),
    .req_valid(req_valid[3][1]),
    .req_ready(req_ready[3][1]),
    .req_op(req_op[3][1]),
    .req_core(req_core[3][1]),
    .req_tag(req_tag[3][1]),
    .req_tile(req_tile[3][1]),
    .req_block(req_block[3][1]),
    .req_word(req_word[3][1]),
    .req_mask(req_mask[3][1]),
    .req_data(req_data[3][1]),
    .rsp_valid(rsp_valid[3][1]),
    .rsp_ready(rsp_ready[3][1]),
    .rsp_core(rsp_core[3][1]),
    .rsp_tag(rsp_tag[3][1]),
    .rsp_data(rsp_data[3][1]),
    .l2_rd_req_valid(read_request_valid[7]),
    .l2_rd_req_ready(read_request_ready[7]),
    .l2_rd_req_addr(read_request_addr[7]),
    .l2_rd_req_id(read_request_id[7]),
    .l2_rd_rsp_valid(read_data_valid[7]),
    .l2_rd_rsp_id(read_data_id),
    .l2_rd_rsp_data(read_data),
    .l2_wr_valid(write_valid[7]),
    .l2_wr_ready(write_ready[7]),
    .l2_wr_addr(write_addr[7]),
    .l2_wr_mask(write_mask[7]),
    .l2_wr_id(write_id[7]),
    .l2_wr_data(write_data[7]),
    .l2_wr_done_valid(write_done_valid[7]),
    .l2_wr_done_id(write_done_id),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done[7])
  );

  // scan chains
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      scan_out[slice] = slice_scan_out[slice][3];
    end
  end

  // response crossbar
  rsp_column u_rsp_column0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_valid(rsp_valid[0]),
    .slice_ready(rsp_ready[0]),
    .slice_core(rsp_core[0]),
    .slice_tag(rsp_tag[0]),
    .slice_data(rsp_data[0]),
    .bus_valid(bus_valid[0]),
    .bus_grant(bus_grant[0]),
    .bus_tag(bus_tag[0]),
    .bus_data(bus_data[0])
  );

  rsp_column u_rsp_column1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_valid(rsp_valid[1]),
    .slice_ready(rsp_ready[1]),
    .slice_core(rsp_core[1]),
    .slice_tag(rsp_tag[1]),
    .slice_data(rsp_data[1]),
    .bus_valid(bus_valid[1]),
    .bus_grant(bus_grant[1]),
    .bus_tag(bus_tag[1]),
    .bus_data(bus_data[1])
  );

  rsp_column u_rsp_column2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_valid(rsp_valid[2]),
    .slice_ready(rsp_ready[2]),
    .slice_core(rsp_core[2]),
    .slice_tag(rsp_tag[2]),
    .slice_data(rsp_data[2]),
    .bus_valid(bus_valid[2]),
    .bus_grant(bus_grant[2]),
    .bus_tag(bus_tag[2]),
    .bus_data(bus_data[2])
  );

  rsp_column u_rsp_column3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .slice_valid(rsp_valid[3]),
    .slice_ready(rsp_ready[3]),
    .slice_core(rsp_core[3]),
    .slice_tag(rsp_tag[3]),
    .slice_data(rsp_data[3]),
    .bus_valid(bus_valid[3]),
    .bus_grant(bus_grant[3]),
    .bus_tag(bus_tag[3]),
    .bus_data(bus_data[3])
  );

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      for (int column = 0; column < 4; column++) begin
        egress_valid[core][column] = bus_valid[column][core];
        bus_grant[column][core] = egress_grant[core][column];
      end
    end
  end

  // core egress
  rsp_egress u_egress0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(egress_valid[0]),
    .column_grant(egress_grant[0]),
    .column_tag(bus_tag),
    .column_data(bus_data),
    .port_valid(response_valid[0]),
    .port_ready(core0_rsp_ready),
    .port_tag(core0_rsp_tag),
    .port_data(core0_rsp_data)
  );

  rsp_egress u_egress1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(egress_valid[1]),
    .column_grant(egress_grant[1]),
    .column_tag(bus_tag),
    .column_data(bus_data),
    .port_valid(response_valid[1]),
    .port_ready(core1_rsp_ready),
    .port_tag(core1_rsp_tag),
    .port_data(core1_rsp_data)
  );

  rsp_egress u_egress2 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(egress_valid[2]),
    .column_grant(egress_grant[2]),
    .column_tag(bus_tag),
    .column_data(bus_data),
    .port_valid(response_valid[2]),
    .port_ready(core2_rsp_ready),
    .port_tag(core2_rsp_tag),
    .port_data(core2_rsp_data)
  );

  rsp_egress u_egress3 (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .column_valid(egress_valid[3]),
    .column_grant(egress_grant[3]),
    .column_tag(bus_tag),
    .column_data(bus_data),
    .port_valid(response_valid[3]),
    .port_ready(core3_rsp_ready),
    .port_tag(core3_rsp_tag),
    .port_data(core3_rsp_data)
  );

  // L2 channels
  l2_arbiter u_l2_arbiter (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_valid(read_request_valid),
    .read_ready(read_request_ready),
    .read_addr(read_request_addr),
    .read_id(read_request_id),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_addr(write_addr),
    .write_mask(write_mask),
    .write_id(write_id),
    .write_data(write_data),
    .read_data_valid(read_data_valid),
    .read_data_id(read_data_id),
    .read_data(read_data),
    .write_done_valid(write_done_valid),
    .write_done_id(write_done_id),
    .l2_rd_req_valid(read_port_valid),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_id(l2_rd_req_id),
    .l2_rd_req_credit(l2_rd_req_credit),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_id(l2_rd_rsp_id),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_wr_valid(write_port_valid),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_mask(l2_wr_mask),
    .l2_wr_id(l2_wr_id),
    .l2_wr_data(l2_wr_data),
    .l2_wr_credit(l2_wr_credit),
    .l2_wr_done_valid(l2_wr_done_valid),
    .l2_wr_done_id(l2_wr_done_id)
  );

  // register port
  reg_port u_reg_port (
    .clk(clk),
    .rst_n(core_reset_n),
    .reg_clk(reg_clk),
    .reg_rst_n(register_reset_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(port_ack),
    .reg_rdata(reg_rdata),
    .port_hold(port_hold),
    .core_accepted(core_accepted),
    .ingress_idle(ingress_idle),
    .column_idle(column_idle),
    .column_ready(column_ready),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .flush_req(flush_req),
    .flush_done(flush_done)
  );

endmodule
