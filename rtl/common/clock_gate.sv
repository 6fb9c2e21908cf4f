module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_gate;

  // held open in reset so that synchronously reset registers see edges
  assign open_gate = enable | in_reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open_gate),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
