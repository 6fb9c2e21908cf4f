module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic main_valid;
  logic spare_valid;
  logic main_free;
  logic take_in;
  logic main_valid_next;
  logic spare_valid_next;
  logic main_load;
  logic spare_load;
  logic main_clk;
  logic spare_clk;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;

  // handshake state
  assign main_free = !main_valid || out_ready;
  assign take_in = in_valid && in_ready;

  always_comb begin
    main_valid_next = main_valid;
    spare_valid_next = spare_valid;
    if (main_free) begin
      main_valid_next = spare_valid || take_in;
      spare_valid_next = 1'b0;
    end else if (take_in) begin
      spare_valid_next = 1'b1;
    end
  end

  // ready is registered, so the spare entry catches the transfer already under way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next;
    end
  end

  // data registers
  assign main_load = main_free && (spare_valid || take_in);
  assign spare_load = !main_free && take_in;

  clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
