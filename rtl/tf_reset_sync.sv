// Reset synchronizer giving an active-high synchronous reset.
module tf_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_sync;

  tf_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (~rst_n_pin),
    .q   (rst_sync)
  );

  // Scan data in the synchronizer must never reset the chains, so test mode takes the pin.
  assign rst = test_mode ? ~rst_n_pin : rst_sync;

endmodule
