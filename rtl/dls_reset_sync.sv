// Reset synchronizer, both edges, with test bypass
module dls_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced_n;

  // Assertion is synchronized too, so outputs to running neighbours only
  // ever change from a clock edge.
  dls_sync u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (synced_n)
  );

  assign rst_n = test_mode ? rst_pin_n : synced_n;

endmodule
