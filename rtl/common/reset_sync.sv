module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // no scan flop has an asynchronous reset, so both edges are synchronized
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk(clk),
    .async_in(async_rst_n),
    .sync_out(sync_rst_n)
  );

endmodule
