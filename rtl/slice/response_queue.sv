module response_queue #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic head_valid;
  logic [1:0] spare_count;
  logic [1:0] spare_count_next;
  logic head_valid_next;
  logic head_free;
  logic head_load;
  logic first_load;
  logic second_load;
  logic head_clk;
  logic first_clk;
  logic second_clk;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] first_data;
  logic [WIDTH-1:0] second_data;

  // occupancy
  assign head_free = !head_valid || out_ready;

  always_comb begin
    head_valid_next = head_valid;
    spare_count_next = spare_count;
    if (head_free) begin
      head_valid_next = in_valid || (spare_count != 2'd0);
      if (spare_count != 2'd0 && !in_valid) begin
        spare_count_next = spare_count - 2'd1;
      end
    end else if (in_valid) begin
      spare_count_next = spare_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_count <= 2'd0;
    end else begin
      head_valid <= head_valid_next;
      spare_count <= spare_count_next;
    end
  end

  // The writer counts its entries and never offers a fourth, so there is no ready.

  // entry loads
  assign head_load = head_free && (in_valid || spare_count != 2'd0);
  assign first_load = (head_free && spare_count != 2'd0) || (!head_free && in_valid && spare_count == 2'd0);
  assign second_load = in_valid && ((head_free && spare_count == 2'd2) || (!head_free && spare_count == 2'd1));

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load),
    .in_reset(!rst_n),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (spare_count != 2'd0) ? first_data : in_data;
  end

  always_ff @(posedge first_clk) begin
    first_data <= (spare_count == 2'd2) ? second_data : in_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
