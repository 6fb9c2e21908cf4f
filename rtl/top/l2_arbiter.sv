module l2_arbiter
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] read_valid,
  output logic [7:0] read_ready,
  input  logic [7:0][34:0] read_addr,
  input  logic [7:0][2:0] read_id,
  input  logic [7:0] write_valid,
  output logic [7:0] write_ready,
  input  logic [7:0][34:0] write_addr,
  input  logic [7:0][31:0] write_mask,
  input  logic [7:0][2:0] write_id,
  input  logic [7:0][255:0] write_data,
  output logic [7:0] read_data_valid,
  output logic [2:0] read_data_id,
  output logic [255:0] read_data,
  output logic [7:0] write_done_valid,
  output logic [2:0] write_done_id,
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
  input  logic [5:0] l2_wr_done_id
);

  localparam int READ_WIDTH = 35 + 3;
  localparam int WRITE_WIDTH = 35 + 32 + 3 + 256;

  logic [7:0][READ_WIDTH-1:0] read_payload;
  logic [7:0][WRITE_WIDTH-1:0] write_payload;
  logic [2:0] read_slice;
  logic [2:0] write_slice;
  logic [READ_WIDTH-1:0] read_port;
  logic [WRITE_WIDTH-1:0] write_port;
  logic [7:0] read_data_select;
  logic [7:0] write_done_select;
  logic read_data_clk;

  // slice payloads
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      read_payload[slice] = {read_addr[slice], read_id[slice]};
      write_payload[slice] = {write_addr[slice], write_mask[slice], write_id[slice], write_data[slice]};
    end
  end

  // read requests
  l2_channel #(.WIDTH(READ_WIDTH), .CREDITS(L2_READ_CREDITS)) u_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_valid(read_valid),
    .slice_ready(read_ready),
    .slice_data(read_payload),
    .credit(l2_rd_req_credit),
    .port_valid(l2_rd_req_valid),
    .port_slice(read_slice),
    .port_data(read_port)
  );

  assign l2_rd_req_addr = read_port[37:3];
  assign l2_rd_req_id = {read_slice, read_port[2:0]};

  // writes
  l2_channel #(.WIDTH(WRITE_WIDTH), .CREDITS(L2_WRITE_CREDITS)) u_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_valid(write_valid),
    .slice_ready(write_ready),
    .slice_data(write_payload),
    .credit(l2_wr_credit),
    .port_valid(l2_wr_valid),
    .port_slice(write_slice),
    .port_data(write_port)
  );

  assign {l2_wr_addr, l2_wr_mask, l2_wr_id[2:0], l2_wr_data} = write_port;
  assign l2_wr_id[5:3] = write_slice;

  // read data and completions
  // One register stage reaches both rows, so the slice valids are decoded ahead of it.
  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      read_data_select[slice] = l2_rd_rsp_valid && (l2_rd_rsp_id[5:3] == 3'(slice));
      write_done_select[slice] = l2_wr_done_valid && (l2_wr_done_id[5:3] == 3'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= '0;
      write_done_valid <= '0;
    end else begin
      read_data_valid <= read_data_select;
      write_done_valid <= write_done_select;
    end
  end

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(l2_rd_rsp_valid),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data_id <= l2_rd_rsp_id[2:0];
    read_data <= l2_rd_rsp_data;
  end

  always_ff @(posedge clk) begin
    write_done_id <= l2_wr_done_id[2:0];
  end

endmodule
