module round_robin #(
  parameter int INDEX_BITS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [(1 << INDEX_BITS)-1:0] request,
  input  logic enable,
  input  logic advance,
  output logic [(1 << INDEX_BITS)-1:0] grant
);

  localparam int COUNT = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] start;
  logic [INDEX_BITS-1:0] granted_index;
  logic [COUNT-1:0] first;
  logic [COUNT-1:0] winner;

  // requesters ranked ahead of target
  function automatic logic [COUNT-1:0] ahead(int first_index, int target);
    logic [COUNT-1:0] mask;
    mask = '0;
    for (int step = 0; step < COUNT; step++) begin
      if (step < ((target - first_index) & (COUNT - 1))) begin
        mask[(first_index + step) & (COUNT - 1)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // priority starts one past the last grant
  assign start = last + 1'b1;

  always_comb begin
    for (int index = 0; index < COUNT; index++) begin
      first[index] = (start == INDEX_BITS'(index));
    end
  end

  // one product term for each first requester
  always_comb begin
    for (int target = 0; target < COUNT; target++) begin
      winner[target] = 1'b0;
      for (int first_index = 0; first_index < COUNT; first_index++) begin
        winner[target] = winner[target] | (first[first_index] & !(|(request & ahead(first_index, target))));
      end
    end
  end

  assign grant = request & winner & {COUNT{enable}};

  // pointer
  always_comb begin
    granted_index = '0;
    for (int index = 0; index < COUNT; index++) begin
      granted_index = granted_index | (grant[index] ? INDEX_BITS'(index) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(COUNT - 1);
    end else if (advance) begin
      last <= granted_index;
    end
  end

endmodule
