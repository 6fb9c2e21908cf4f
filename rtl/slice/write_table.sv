module write_table #(
  parameter int QUERIES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic alloc_valid,
  input  logic [32:0] alloc_region,
  input  logic [2:0] alloc_count,
  output logic alloc_free,
  output logic [2:0] alloc_id,
  input  logic done_valid,
  input  logic [2:0] done_id,
  input  logic [QUERIES-1:0][32:0] query_region,
  output logic [QUERIES-1:0] query_busy,
  input  logic [29:0] tile_address,
  output logic tile_busy,
  output logic empty
);

  logic [7:0] entry_valid;
  logic [7:0][2:0] entry_count;
  logic [7:0][32:0] entry_region;
  logic [7:0] free_first;
  logic [7:0] entry_load;
  logic [7:0] entry_clk;
  logic [7:0] tile_match;

  // first free entry
  always_comb begin
    free_first = '0;
    alloc_id = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
        alloc_id = 3'(i);
      end
    end
  end

  assign alloc_free = !(&entry_valid);
  assign empty = !(|entry_valid);

  // counts of incomplete beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (alloc_valid && free_first[i]) begin
          entry_valid[i] <= 1'b1;
          entry_count[i] <= alloc_count;
        end else if (done_valid && done_id == 3'(i) && entry_valid[i]) begin
          entry_count[i] <= entry_count[i] - 3'd1;
          if (entry_count[i] == 3'd1) begin
            entry_valid[i] <= 1'b0;
          end
        end
      end
    end
  end

  // regions
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [32:0] region;

    assign entry_load[i] = alloc_valid && free_first[i];

    clock_gate u_region_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .in_reset(!rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      region <= alloc_region;
    end

    assign entry_region[i] = region;

    assign tile_match[i] = entry_valid[i] && entry_region[i][32:3] == tile_address;
  end

  // region checks
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      query_busy[q] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        query_busy[q] = query_busy[q] | (entry_valid[i] && entry_region[i] == query_region[q]);
      end
    end
  end

  assign tile_busy = |tile_match;

endmodule
