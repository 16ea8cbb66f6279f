module schedule_reach
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input logic clk
);

  // One decode of one iteration that fails, then its parity pass, with every other input idle or ready
  schedule_sign_read u_pair (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b0), .cmd_valid (1'b1), .cmd_tag ('0),
    .cmd_max_iter (ITER_BITS'(1)), .cmd_fixed_iter (1'b0), .cmd_no_trials (1'b1), .sts_ready (1'b1),
    .rpl_ready (1'b1), .cfg_valid (1'b1), .cfg_trial_limit (4'd0), .load_done (1'b1), .load_error (1'b0),
    .others_idle (1'b1), .pass_found (1'b0), .cand_count (4'd0), .unl_done (1'b1), .lookup_busy (1'b0),
    .layer_bad (1'b1), .flip_diff (1'b0), .sign_buffers ('0), .store_data ('0), .old_states ('0), .app ('0),
    .new_edge_next ('0), .new_pass_next (1'b0), .add_pass_next (1'b0), .fin_states ('0), .q_back ('0),
    .tracked ('0), .other ('1)
  );

  always_comb
    read_reached : assert (!u_pair.reads_differ);

endmodule

module schedule_control_reach
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input logic clk
);

  // One decode of two iterations, with word 0 tracked and written with ones at slot 8, and an R_old of 14
  schedule_sign_read u_pair (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b0), .cmd_valid (1'b1), .cmd_tag ('0),
    .cmd_max_iter (ITER_BITS'(2)), .cmd_fixed_iter (1'b0), .cmd_no_trials (1'b1), .sts_ready (1'b1),
    .rpl_ready (1'b1), .cfg_valid (1'b1), .cfg_trial_limit (4'd0), .load_done (1'b1), .load_error (1'b0),
    .others_idle (1'b1), .pass_found (1'b0), .cand_count (4'd0), .unl_done (1'b1), .lookup_busy (1'b0),
    .layer_bad (1'b1), .flip_diff (1'b0), .sign_buffers ('1), .store_data ('0), .old_states ('1), .app ('0),
    .new_edge_next ('0), .new_pass_next (1'b0), .add_pass_next (1'b0), .fin_states ('0), .q_back ('0),
    .tracked ('0), .other ('0)
  );

  always_comb
    outputs_reached : assert (!u_pair.outputs_differ);

endmodule
