module scoreboard_reach
  import ldpc_pkg::*;
#(
  parameter int TARGET = 0                // 0 pending bits, 1 a clear of column 46, 2 write-back active, 3 outputs
)
(
  input logic clk
);

  // One decode of one iteration that converges, with every other input idle or ready
  scoreboard_equivalence u_pair (
    .clk (clk), .rst_n (1'b1), .cmd_valid (1'b1), .cmd_tag ('0), .cmd_max_iter (ITER_BITS'(1)),
    .cmd_fixed_iter (1'b0), .cmd_no_trials (1'b1), .sts_ready (1'b1), .rpl_ready (1'b1), .cfg_valid (1'b1),
    .cfg_trial_limit (4'd0), .load_done (1'b1), .load_error (1'b0), .rank_active (1'b0), .pass_found (1'b0),
    .cand_count (4'd0), .unl_done (1'b1), .layer_bad (1'b0), .flip_diff (1'b0)
  );

  if (TARGET == 0) begin : g_pending
    always_comb pending_reached : assert (!u_pair.pending_differ);
  end else if (TARGET == 1) begin : g_clear
    always_comb clear_reached : assert (!(u_pair.original.clear_valid && u_pair.original.clear_column == COL_BITS'(46)));
  end else if (TARGET == 2) begin : g_active
    always_comb active_reached : assert (!u_pair.active_differ);
  end else begin : g_outputs
    always_comb outputs_agree : assert (u_pair.mutant_idle == u_pair.write_idle
                                        && (!u_pair.lookup_valid || u_pair.mutant_busy == u_pair.lookup_busy));
  end

endmodule
