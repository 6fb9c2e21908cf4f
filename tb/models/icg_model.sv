module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_gate;

  // The cell's latch is transparent while CLK is low. Verilator misses an
  // always_latch opened by the falling clock edge, so the enable is taken at
  // that edge instead, which is the same for enables that change only after a
  // rising edge.
  always_ff @(negedge CLK) begin
    open_gate <= ENA | SE;
  end

  assign GCLK = CLK & open_gate;

endmodule
