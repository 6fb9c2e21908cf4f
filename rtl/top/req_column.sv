module req_column (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0][1:0] core_valid,
  output logic [3:0] core_grant,
  input  logic [3:0][1:0] core_op,
  input  logic [3:0][5:0] core_tag,
  input  logic [3:0][26:0] core_tile,
  input  logic [3:0][2:0] core_block,
  input  logic [3:0][2:0] core_word,
  input  logic [3:0][15:0] core_mask,
  input  logic [3:0][127:0] core_data,
  output logic [1:0] slice_valid,
  input  logic [1:0] slice_ready,
  output logic [1:0][1:0] slice_op,
  output logic [1:0][1:0] slice_core,
  output logic [1:0][5:0] slice_tag,
  output logic [1:0][26:0] slice_tile,
  output logic [1:0][2:0] slice_block,
  output logic [1:0][2:0] slice_word,
  output logic [1:0][15:0] slice_mask,
  output logic [1:0][127:0] slice_data,
  output logic idle,
  output logic slices_ready
);

  // Index 0 of every slice array is the north slice of the column and index 1 the south slice.
  localparam int PAYLOAD = 2 + 6 + 27 + 3 + 3 + 16 + 128;
  localparam int WIDTH = 2 + PAYLOAD;

  logic [3:0][PAYLOAD-1:0] core_payload;
  logic [1:0][3:0] side_grant;
  logic [1:0] buffer_ready;
  logic [1:0] seen_ready;

  always_comb begin
    for (int core = 0; core < 4; core++) begin
      core_payload[core] = {core_op[core], core_tag[core], core_tile[core], core_block[core], core_word[core], core_mask[core], core_data[core]};
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0] request;
    logic [3:0] grant;
    logic [WIDTH-1:0] selected;
    logic [WIDTH-1:0] buffered;

    // arbiter over the cores
    always_comb begin
      for (int core = 0; core < 4; core++) begin
        request[core] = core_valid[core][side];
      end
    end

    round_robin #(.INDEX_BITS(2)) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .enable(buffer_ready[side]),
      .advance(|grant),
      .grant(grant)
    );

    // one-hot select and core number
    always_comb begin
      selected = '0;
      for (int core = 0; core < 4; core++) begin
        selected = selected | ({2'(core), core_payload[core]} & {WIDTH{grant[core]}});
      end
    end

    // slice output register
    skid_buffer #(.WIDTH(WIDTH)) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(|grant),
      .in_ready(buffer_ready[side]),
      .in_data(selected),
      .out_valid(slice_valid[side]),
      .out_ready(slice_ready[side]),
      .out_data(buffered)
    );

    assign {slice_core[side], slice_op[side], slice_tag[side], slice_tile[side], slice_block[side], slice_word[side], slice_mask[side], slice_data[side]} = buffered;
    assign side_grant[side] = grant;
  end

  // A core's request names one slice, so at most one side grants it.
  assign core_grant = side_grant[0] | side_grant[1];

  // flush and start-up state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_ready <= 2'b00;
      idle <= 1'b0;
    end else begin
      seen_ready <= seen_ready | slice_ready;
      idle <= !(|slice_valid) && (&buffer_ready);
    end
  end

  assign slices_ready = &seen_ready;

endmodule
