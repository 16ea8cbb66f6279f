module memories_fifo_order
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PORTS AND DECODER SIGNALS LEFT FREE
  input  logic                  cmd_valid,
  input  logic [TAG_BITS-1:0]   cmd_tag,
  input  logic [ITER_BITS-1:0]  cmd_max_iter,
  input  logic                  cmd_fixed_iter,
  input  logic                  cmd_no_trials,
  input  logic                  sts_ready,
  input  logic                  rpl_ready,
  input  logic                  cfg_valid,
  input  logic [3:0]            cfg_trial_limit,
  input  logic                  load_done,
  input  logic                  load_error,
  input  logic                  rank_idle,
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  layer_bad,
  input  logic                  flip_diff,

  // WORD WATCHED
  input  logic [Z*APP_BITS-1:0] fifo_data,
  input  logic [5:0]            tracked
);

  // SEQUENCER, ISSUE CONTROL, SCOREBOARD AND WRITE-BACK
  logic                  write_idle;
  logic                  run_start;
  run_kind_t             run_kind;
  logic [ITER_BITS-1:0]  run_max_iter;
  logic                  run_fixed;
  logic                  run_done;
  logic                  run_success;
  logic [ITER_BITS-1:0]  run_iterations;
  logic                  issue_active;
  logic                  back_active;
  logic                  any_pending;
  logic [COL_BITS-1:0]   lookup_column;
  logic                  lookup_busy;
  logic                  set_valid;
  logic [COL_BITS-1:0]   set_column;
  logic                  clear_valid;
  logic [COL_BITS-1:0]   clear_column;
  slot_meta_t            stage [7];
  logic                  fifo_read_next;
  logic                  fifo_odd_next;

  assign write_idle = !issue_active & !back_active & !any_pending & rank_idle;

  ldpc_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials),
    .sts_valid (), .sts_ready (sts_ready), .sts_tag (), .sts_result (), .sts_trial (), .sts_iterations (),
    .rpl_valid (), .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit),
    .load_start (), .load_open (), .load_tag (), .load_done (load_done), .load_error (load_error),
    .write_idle (write_idle), .run_start (run_start), .run_kind (run_kind), .run_max_iter (run_max_iter),
    .run_fixed (run_fixed), .run_done (run_done), .run_success (run_success),
    .run_iterations (run_iterations), .list_clear (), .pass_start (), .pass_append (),
    .pass_found (pass_found), .cand_count (cand_count), .clear_read (), .clear_write (), .pin_valid (),
    .pin_negative (), .unload_start (), .unl_tag (), .unl_done (unl_done)
  );

  ldpc_issue u_issue (
    .clk (clk), .rst_n (rst_n), .start (run_start), .kind (run_kind), .max_iter (run_max_iter),
    .fixed_iter (run_fixed), .done (run_done), .done_success (run_success), .done_iterations (run_iterations),
    .active (issue_active), .lookup_column (lookup_column), .lookup_busy (lookup_busy),
    .set_valid (set_valid), .set_column (set_column), .ev_stall (), .fire (), .fire_column (), .fire_flip (),
    .stage (stage), .op_valid (), .op_write (), .op_state (), .op_address (), .op_subset (), .op_parity (),
    .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  ldpc_scoreboard u_scoreboard (
    .clk (clk), .rst_n (rst_n), .set_valid (set_valid), .set_column (set_column), .clear_valid (clear_valid),
    .clear_column (clear_column), .lookup_column (lookup_column), .lookup_busy (lookup_busy),
    .any_pending (any_pending)
  );

  ldpc_writeback u_writeback (
    .clk (clk), .rst_n (rst_n), .finished (stage[5]), .fifo_read_next (fifo_read_next),
    .fifo_odd_next (fifo_odd_next), .new_edge_next (), .new_pass_next (), .add_pass_next (),
    .rotate_shift (), .rank_read_next (), .rank_read_column (), .clear_valid (clear_valid),
    .clear_column (clear_column), .write_valid (), .write_column (), .rank_valid (), .rank_column (),
    .active (back_active)
  );

  ldpc_v2c_fifo u_fifo (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .start (run_start), .write_valid (stage[5].valid),
    .write_odd (stage[5].slot[0]), .lane_data (fifo_data), .read_next (fifo_read_next),
    .odd_next (fifo_odd_next), .q_back ()
  );

  // WORD WATCHED
  logic [5:0] tracked_q;
  logic       started_q;

  always_ff @(posedge clk) begin
    tracked_q <= tracked;
    started_q <= 1'b1;
  end

  always_comb assume (!started_q || tracked == tracked_q);

  // READ ORDER
  // The five macros take enable_q, write_q and address_q. No word may be read twice without a write in between.
  logic read_last_q;
  logic access;

  assign access = u_fifo.enable_q && u_fifo.address_q == tracked;

  always_ff @(posedge clk)
    if (access)
      read_last_q <= !u_fifo.write_q;

  always_comb assert (!(access && !u_fifo.write_q && read_last_q));

  // The read register is captured only after a read cycle, because a write cycle returns the old word.
  always_comb assert (!(u_fifo.write_now && fifo_read_next));

endmodule
