// Check-state register file: old, next and finished state of every check, in flops.
module check_state_rf
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // R0 AND THE OLD ENTRY
  input  logic                                copy_next,      // OLD takes NEXT at the next layer's first R_old
  output logic [Z*STATE_BITS-1:0]             old_states,

  // R1, R2 AND THE FINISHED ENTRY
  input  logic                                finish_next,    // W1, the lane accumulators at a layer's end
  input  logic [Z*STATE_BITS-1:0]             accumulators,
  output logic [Z*STATE_BITS-1:0]             fin_states,
  input  logic [1:0]                          store_subset,
  output logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] store_data,

  // W0 AND THE NEXT ENTRY
  input  logic                                prefetch_next,
  input  logic [1:0]                          prefetch_subset_next,
  input  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] prefetch_data
);

  localparam int SUBSET_BITS = SUBSET_CHECKS * STATE_BITS;

  typedef logic [STATE_BITS-1:0] state_t;

  state_t [Z-1:0] old_q;
  state_t [Z-1:0] next_q;
  state_t [Z-1:0] fin_q;

  // WRITE ENABLES, ONE COPY A GROUP AND SUBSET
  logic [CHECK_GROUPS-1:0]                   copy_q;
  logic [CHECK_GROUPS-1:0]                   finish_q;
  logic [CHECK_GROUPS-1:0][STATE_WORDS-1:0]  prefetch_q;

  always_ff @(posedge clk) begin
    for (int g = 0; g < CHECK_GROUPS; g++) begin
      if (!rst_n) begin
        copy_q[g] <= 1'b0;
        finish_q[g] <= 1'b0;
        prefetch_q[g] <= '0;
      end else begin
        copy_q[g] <= copy_next;
        finish_q[g] <= finish_next;
        for (int s = 0; s < STATE_WORDS; s++)
          prefetch_q[g][s] <= prefetch_next & (prefetch_subset_next == 2'(s));
      end
    end
  end

  // CLOCK GATES, ONE A GROUP AND WRITE PORT
  logic [CHECK_GROUPS-1:0]                  copy_clk;
  logic [CHECK_GROUPS-1:0]                  finish_clk;
  logic [CHECK_GROUPS-1:0][STATE_WORDS-1:0] prefetch_clk;

  for (genvar g = 0; g < CHECK_GROUPS; g++) begin : g_gate
    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_q[g]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[g])
    );

    clock_gate u_finish_gate (
      .clk         (clk),
      .enable      (finish_q[g]),
      .test_enable (scan_en),
      .gated_clk   (finish_clk[g])
    );

    for (genvar s = 0; s < STATE_WORDS; s++) begin : g_subset
      clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (prefetch_q[g][s]),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clk[g][s])
      );
    end
  end

  // ENTRIES
  // The roles stay fixed: OLD copies NEXT as the next layer's first R_old is formed, and FIN is read for the
  // last time as the next layer's accumulators arrive, so no read port needs an entry select.
  for (genvar i = 0; i < Z; i++) begin : g_check
    localparam int G = i / GROUP_LANES;
    localparam int S = (i % GROUP_LANES) / SUBSET_CHECKS;
    localparam int P = i % SUBSET_CHECKS;

    always_ff @(posedge copy_clk[G])
      old_q[i] <= next_q[i];

    always_ff @(posedge prefetch_clk[G][S])
      next_q[i] <= prefetch_data[G*SUBSET_BITS + P*STATE_BITS +: STATE_BITS];

    always_ff @(posedge finish_clk[G])
      fin_q[i] <= accumulators[i*STATE_BITS +: STATE_BITS];
  end

  assign old_states = old_q;
  assign fin_states = fin_q;

  // R2
  always_comb begin
    for (int g = 0; g < CHECK_GROUPS; g++)
      for (int p = 0; p < SUBSET_CHECKS; p++)
        store_data[g*SUBSET_BITS + p*STATE_BITS +: STATE_BITS] = fin_q[g*GROUP_LANES + int'(store_subset)*SUBSET_CHECKS + p];
  end

endmodule
