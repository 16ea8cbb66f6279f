// Reset synchronizer whose assertion and release both follow the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // Scan controls the reset directly from the pin.
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
