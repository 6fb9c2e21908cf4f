module rsp_column (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] slice_valid,
  output logic [1:0] slice_ready,
  input  logic [1:0][1:0] slice_core,
  input  logic [1:0][5:0] slice_tag,
  input  logic [1:0][127:0] slice_data,
  output logic [3:0] bus_valid,
  input  logic [3:0] bus_grant,
  output logic [5:0] bus_tag,
  output logic [127:0] bus_data
);

  localparam int WIDTH = 4 + 6 + 128;

  logic [1:0] buffer_valid;
  logic [1:0] buffer_ready;
  logic [1:0][WIDTH-1:0] buffered;
  logic [1:0] select;
  logic taken;

  // input buffers
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0] core_select;

    always_comb begin
      for (int core = 0; core < 4; core++) begin
        core_select[core] = (slice_core[side] == 2'(core));
      end
    end

    skid_buffer #(.WIDTH(WIDTH)) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(slice_valid[side]),
      .in_ready(slice_ready[side]),
      .in_data({core_select, slice_tag[side], slice_data[side]}),
      .out_valid(buffer_valid[side]),
      .out_ready(buffer_ready[side]),
      .out_data(buffered[side])
    );
  end

  // merge onto the column bus
  // The pointer moves only when an egress takes the bus.
  assign taken = |bus_grant;

  round_robin #(.INDEX_BITS(1)) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .request(buffer_valid),
    .enable(1'b1),
    .advance(taken),
    .grant(select)
  );

  // An empty column selects neither buffer, so the decoded core doubles as the valid.
  assign {bus_valid, bus_tag, bus_data} = (buffered[0] & {WIDTH{select[0]}}) | (buffered[1] & {WIDTH{select[1]}});
  assign buffer_ready = select & {2{taken}};

endmodule
