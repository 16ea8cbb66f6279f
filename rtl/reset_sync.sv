// Reset synchronizer whose assertion and release both follow the clock.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;
  logic functional;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (synced)
  );

  // TEST BYPASS
  // Scan controls the reset directly from the pin. The bypass is built from kit cells so that synthesis
  // cannot fold it into a mux with a consensus term, through which the raw reset would still reach the
  // logic in functional mode.
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (synced),
    .A2 (functional),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
