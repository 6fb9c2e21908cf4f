module rsp_egress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] column_valid,
  output logic [3:0] column_grant,
  input  logic [3:0][5:0] column_tag,
  input  logic [3:0][127:0] column_data,
  output logic port_valid,
  input  logic port_ready,
  output logic [5:0] port_tag,
  output logic [127:0] port_data
);

  localparam int WIDTH = 6 + 128;

  logic buffer_ready;
  logic [WIDTH-1:0] selected;

  // arbiter over the column buses
  // The grant returns to the column unregistered, as on the request side.
  round_robin #(.INDEX_BITS(2)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(column_valid),
    .enable(buffer_ready),
    .advance(|column_grant),
    .grant(column_grant)
  );

  always_comb begin
    selected = '0;
    for (int column = 0; column < 4; column++) begin
      selected = selected | ({column_tag[column], column_data[column]} & {WIDTH{column_grant[column]}});
    end
  end

  // response port register
  skid_buffer #(.WIDTH(WIDTH)) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(|column_grant),
    .in_ready(buffer_ready),
    .in_data(selected),
    .out_valid(port_valid),
    .out_ready(port_ready),
    .out_data({port_tag, port_data})
  );

endmodule
