module core_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic hold,
  input  logic port_valid,
  output logic port_ready,
  input  logic [1:0] port_op,
  input  logic [35:0] port_addr,
  input  logic [15:0] port_mask,
  input  logic [127:0] port_data,
  input  logic [5:0] port_tag,
  output logic [7:0] slice_valid,
  input  logic [3:0] column_grant,
  output logic [1:0] request_op,
  output logic [5:0] request_tag,
  output logic [26:0] request_tile,
  output logic [2:0] request_block,
  output logic [2:0] request_word,
  output logic [15:0] request_mask,
  output logic [127:0] request_data,
  output logic accepted,
  output logic idle
);

  localparam int WIDTH = 8 + 2 + 6 + 27 + 3 + 3 + 16 + 128;

  logic held;
  logic [2:0] slice;
  logic [7:0] slice_select;
  logic [7:0] buffered_select;
  logic buffer_in_valid;
  logic buffer_in_ready;
  logic buffer_out_valid;
  logic buffer_out_ready;
  logic [WIDTH-1:0] buffer_in;
  logic [WIDTH-1:0] buffer_out;

  // slice select
  assign slice = port_addr[8:6] ^ port_addr[11:9];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      slice_select[index] = (slice == 3'(index));
    end
  end

  // port register
  assign buffer_in_valid = port_valid && !held;
  assign port_ready = buffer_in_ready && !held;
  assign buffer_in = {slice_select, port_op, port_tag, port_addr[35:9], port_addr[5:0], port_mask, port_data};

  skid_buffer #(.WIDTH(WIDTH)) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(buffer_in_valid),
    .in_ready(buffer_in_ready),
    .in_data(buffer_in),
    .out_valid(buffer_out_valid),
    .out_ready(buffer_out_ready),
    .out_data(buffer_out)
  );

  assign {buffered_select, request_op, request_tag, request_tile, request_block, request_word, request_mask, request_data} = buffer_out;

  // toward the columns
  // The grant returns unregistered within the cycle, so that one core can stream into one slice.
  assign slice_valid = buffered_select & {8{buffer_out_valid}};
  assign buffer_out_ready = |column_grant;

  // flush bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b1;
      accepted <= 1'b0;
      idle <= 1'b0;
    end else begin
      held <= hold;
      accepted <= port_valid && port_ready;
      idle <= !buffer_out_valid && buffer_in_ready;
    end
  end

endmodule
