module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
