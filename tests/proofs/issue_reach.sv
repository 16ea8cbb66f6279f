module issue_reach
  import ldpc_pkg::*;
(
  input logic clk
);

  // One decode of one iteration that converges, with every other input idle or ready
  issue_equivalence u_pair (
    .clk (clk), .rst_n (1'b1), .cmd_valid (1'b1), .cmd_tag ('0), .cmd_max_iter (ITER_BITS'(1)),
    .cmd_fixed_iter (1'b0), .cmd_no_trials (1'b1), .sts_ready (1'b1), .rpl_ready (1'b1), .cfg_valid (1'b1),
    .cfg_trial_limit (4'd0), .load_done (1'b1), .load_error (1'b0), .others_idle (1'b1), .pass_found (1'b0),
    .cand_count (4'd0), .unl_done (1'b1), .lookup_busy (1'b0), .layer_bad (1'b0), .flip_diff (1'b0)
  );

  always_comb begin
    kill_reached : assert (!u_pair.kill_differ);
    flag_reached : assert (!u_pair.flag_differ);
  end

endmodule
