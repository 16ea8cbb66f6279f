module memories_state_order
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
  input  logic                  others_idle,      // write-back, scoreboard and ranking
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  lookup_busy,
  input  logic                  layer_bad,
  input  logic                  flip_diff,

  // WORD WATCHED
  input  logic [7:0]            tracked
);

  // SEQUENCER AND ISSUE CONTROL
  logic                  write_idle;
  logic                  run_start;
  run_kind_t             run_kind;
  logic [ITER_BITS-1:0]  run_max_iter;
  logic                  run_fixed;
  logic                  run_done;
  logic                  run_success;
  logic [ITER_BITS-1:0]  run_iterations;
  logic                  issue_active;
  logic                  op_valid;
  logic                  op_write;
  logic                  op_state;
  logic [7:0]            op_address;
  logic [1:0]            op_subset;
  logic                  op_parity;

  assign write_idle = !issue_active & others_idle;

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
    .active (issue_active), .lookup_column (), .lookup_busy (lookup_busy), .set_valid (), .set_column (),
    .ev_stall (), .fire (), .fire_column (), .fire_flip (), .stage (), .op_valid (op_valid),
    .op_write (op_write), .op_state (op_state), .op_address (op_address), .op_subset (op_subset),
    .op_parity (op_parity), .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  ldpc_state_memory u_state_memory (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .op_valid (op_valid), .op_write (op_write),
    .op_state (op_state), .op_address (op_address), .op_subset (op_subset), .op_parity (op_parity),
    .sign_buffers ('0), .store_data ('0), .sign_load_next (), .sign_words (), .prefetch_next (),
    .prefetch_subset_next (), .prefetch_data ()
  );

  // WORD WATCHED
  logic [7:0] tracked_q;
  logic       started_q;

  always_ff @(posedge clk) begin
    tracked_q <= tracked;
    started_q <= 1'b1;
  end

  always_comb assume (!started_q || tracked == tracked_q);

  // READ ORDER
  // The macros take enable_q, write_q and address_q. No word may be read twice without a write in between.
  logic read_last_q;
  logic access;

  assign access = u_state_memory.enable_q && u_state_memory.address_q == tracked;

  always_ff @(posedge clk)
    if (access)
      read_last_q <= !u_state_memory.write_q;

  always_comb assert (!(access && !u_state_memory.write_q && read_last_q));

endmodule
