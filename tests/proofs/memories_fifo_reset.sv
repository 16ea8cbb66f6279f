module memories_fifo_reset
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // RUN CONTROL AND LANES LEFT FREE
  input  logic                   run_start,
  input  run_kind_t              run_kind,
  input  logic [ITER_BITS-1:0]   run_max_iter,
  input  logic                   run_fixed,
  input  logic                   lookup_busy,
  input  logic                   layer_bad,
  input  logic                   flip_diff,
  input  logic [Z*APP_BITS-1:0]  fifo_data
);

  // ISSUE AND WRITE-BACK
  slot_meta_t stage [7];
  logic       fifo_read_next;
  logic       fifo_odd_next;

  ldpc_issue u_issue (
    .clk (clk), .rst_n (rst_n), .start (run_start), .kind (run_kind), .max_iter (run_max_iter),
    .fixed_iter (run_fixed), .done (), .done_success (), .done_iterations (), .active (),
    .lookup_column (), .lookup_busy (lookup_busy), .set_valid (), .set_column (), .ev_stall (),
    .fire (), .fire_column (), .fire_flip (), .stage (stage), .op_valid (), .op_write (), .op_state (),
    .op_address (), .op_subset (), .op_parity (), .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  ldpc_writeback u_writeback (
    .clk (clk), .rst_n (rst_n), .finished (stage[5]), .fifo_read_next (fifo_read_next),
    .fifo_odd_next (fifo_odd_next), .new_edge_next (), .new_pass_next (), .add_pass_next (),
    .rotate_shift (), .rank_read_next (), .rank_read_column (), .clear_valid (), .clear_column (),
    .write_valid (), .write_column (), .rank_valid (), .rank_column (), .active ()
  );

  // ORIGINAL AND MUTANT

  ldpc_v2c_fifo u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .start (run_start), .write_valid (stage[5].valid),
    .write_odd (stage[5].slot[0]), .lane_data (fifo_data), .read_next (fifo_read_next),
    .odd_next (fifo_odd_next), .q_back ()
  );

  ldpc_v2c_fifo_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .start (run_start), .write_valid (stage[5].valid),
    .write_odd (stage[5].slot[0]), .lane_data (fifo_data), .read_next (fifo_read_next),
    .odd_next (fifo_odd_next), .q_back ()
  );

  // RESET LENGTH
  // A dclk reset lasts at least two edges, since the pin must stay low for 7.5 ns and the synchronizer passes
  // every edge at which it sampled the pin low (Athyrium-LDPC engine interface, section Resets).
  logic low_q;
  logic first_q;

  always_ff @(posedge clk) begin
    low_q <= !rst_n;
    first_q <= !rst_n & !low_q;
  end

`ifndef SHORT_RESET
  always_comb assume (!(first_q && rst_n));
`endif

  // DATAPATH CONTROLS AGREE
  // Only read_capture_q reads read_issued_q. The staging slots, macros and output registers are the same logic in
  // both copies, so q_back agrees in every cycle when the registers that steer them agree. The datapath is left
  // out of the proof, and with it the clock gates, whose enables are compared here.
  logic issued_differ;

  assign issued_differ = u_mutant.read_issued_q != u_original.read_issued_q;

  always_comb begin
    assert (u_mutant.read_capture_q == u_original.read_capture_q);
    assert (u_mutant.enable_q == u_original.enable_q);
    assert (u_mutant.write_q == u_original.write_q);
    assert (u_mutant.address_q == u_original.address_q);
    assert (u_mutant.write_pointer == u_original.write_pointer);
    assert (u_mutant.read_pointer == u_original.read_pointer);
  end

  // INDUCTION STRENGTHENING
  // read_issued_q may differ only after the first edge of a reset, which cleared the issue and write-back
  // registers that form read_next.
`ifndef SHORT_RESET
  always_comb begin
    assert (!issued_differ || first_q);
    assert (!first_q || (low_q && !fifo_read_next));
  end
`endif

endmodule
