module ebc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Assertion and release both take two clock edges, since the scan flops
  // of the kit have no asynchronous reset.
  logic rst_n_synced;

  ebc_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_n_synced)
  );

  assign reset = ~rst_n_synced;

endmodule
