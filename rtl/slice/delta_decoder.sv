module delta_decoder (
  input  logic [255:0] plane,
  input  logic [3:0] width,
  input  logic [7:0] base,
  output logic [31:0][7:0] pixels
);

  logic [8:1] width_select;

  always_comb begin
    for (int w = 1; w <= 8; w++) begin
      width_select[w] = width == 4'(w);
    end
  end

  // sign-extended field of each pixel, added to the base
  always_comb begin
    logic [7:0] field;
    for (int j = 0; j < 32; j++) begin
      field = '0;
      for (int w = 1; w <= 8; w++) begin
        for (int b = 0; b < 8; b++) begin
          field[b] = field[b] | (width_select[w] & plane[j*w + ((b < w) ? b : w - 1)]);
        end
      end
      pixels[j] = base + field;
    end
  end

endmodule
