module memories_flip_read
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
  input  logic                  others_idle,      // scoreboard and ranking
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  unl_ready,
  input  logic                  lookup_busy,
  input  logic                  layer_bad,
  input  logic                  flip_diff,        // convergence input of the issue control
  input  logic                  load_open,
  input  logic                  load_valid,
  input  logic [COL_BITS-1:0]   load_column,
  input  logic [Z-1:0]          load_signs,
  input  logic [COL_BITS-1:0]   found_column,
  input  logic [LANE_BITS-1:0]  found_position,
  input  logic [Z*APP_BITS-1:0] app_read
);

  // SEQUENCER, ISSUE CONTROL, WRITE-BACK AND UNLOAD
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
  logic                  clear_read;
  logic                  clear_write;
  logic                  unload_start;
  logic                  unload_read;
  logic [COL_BITS-1:0]   unload_column;
  slot_meta_t            stage [7];
  logic                  fire;
  logic [COL_BITS-1:0]   fire_column;
  logic                  fire_flip;
  logic                  rank_read_next;
  logic [COL_BITS-1:0]   rank_read_column;

  assign write_idle = !issue_active & !back_active & others_idle;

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
    .pass_found (pass_found), .cand_count (cand_count), .clear_read (clear_read), .clear_write (clear_write),
    .pin_valid (), .pin_negative (), .unload_start (unload_start), .unl_tag (), .unl_done (unl_done)
  );

  ldpc_issue u_issue (
    .clk (clk), .rst_n (rst_n), .start (run_start), .kind (run_kind), .max_iter (run_max_iter),
    .fixed_iter (run_fixed), .done (run_done), .done_success (run_success), .done_iterations (run_iterations),
    .active (issue_active), .lookup_column (), .lookup_busy (lookup_busy), .set_valid (), .set_column (),
    .ev_stall (), .fire (fire), .fire_column (fire_column), .fire_flip (fire_flip), .stage (stage),
    .op_valid (), .op_write (), .op_state (), .op_address (), .op_subset (), .op_parity (),
    .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  ldpc_writeback u_writeback (
    .clk (clk), .rst_n (rst_n), .finished (stage[5]), .fifo_read_next (), .fifo_odd_next (),
    .new_edge_next (), .new_pass_next (), .add_pass_next (), .rotate_shift (), .rank_read_next (rank_read_next),
    .rank_read_column (rank_read_column), .clear_valid (), .clear_column (), .write_valid (), .write_column (),
    .rank_valid (), .rank_column (), .active (back_active)
  );

  ldpc_unload u_unload (
    .clk (clk), .rst_n (rst_n), .start (unload_start), .read_next (unload_read), .read_column (unload_column),
    .start_signs ('0), .unl_valid (), .unl_ready (unl_ready), .unl_bits ()
  );

  // ORIGINAL AND MUTANT
  ldpc_flip_memory u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .track_read_next (fire & fire_flip),
    .track_column (fire_column), .rank_read_next (rank_read_next), .rank_column (rank_read_column),
    .other_read_next (unload_read | clear_read), .other_column (clear_read ? found_column : unload_column),
    .track (stage[2]), .app_read (app_read), .flip_diff (), .load_open (load_open),
    .load_valid (load_valid), .load_column (load_column), .load_signs (load_signs), .clear_valid (clear_write),
    .clear_column (found_column), .clear_position (found_position), .start_signs (), .flags ()
  );

  ldpc_flip_memory_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .track_read_next (fire & fire_flip),
    .track_column (fire_column), .rank_read_next (rank_read_next), .rank_column (rank_read_column),
    .other_read_next (unload_read | clear_read), .other_column (clear_read ? found_column : unload_column),
    .track (stage[2]), .app_read (app_read), .flip_diff (), .load_open (load_open),
    .load_valid (load_valid), .load_column (load_column), .load_signs (load_signs), .clear_valid (clear_write),
    .clear_column (found_column), .clear_position (found_position), .start_signs (), .flags ()
  );

  // READ BEFORE EVERY USE
  // flip_q holds the word of the read issued three cycles before, which both copies took at the same read
  // clock edge from the same address. Every user of flip_q (the tracker at issue stage 2, a flag clear, the
  // ranking at the write-back's write stage and the unload's push) must find that read in both copies. The
  // macro contents then agree too, since only the tracker and a flag clear write data taken from flip_q. The
  // flip register, the macros and the write port are the same logic in both copies and are left out.
  logic both_read;
  logic both_read_q;
  logic both_read_2q;
  logic low_q;
  logic flag_clear;
  logic tracking;
  logic ranking;
  logic clearing;
  logic pushing;
  (* keep *) logic reads_differ;

  assign both_read = u_original.read_q & u_mutant.read_q;
  assign reads_differ = u_mutant.read_q != u_original.read_q;

  always_ff @(posedge clk) begin
    both_read_q <= both_read;
    both_read_2q <= both_read_q;
    low_q <= !rst_n;
  end

  assign flag_clear = u_sequencer.state_q == 4'd8;   // FLAG_CLEAR of ldpc_sequencer
  assign tracking = stage[2].valid & stage[2].tracker;
  assign ranking = u_writeback.rank_valid;
  assign clearing = clear_write;
  assign pushing = u_unload.push;

  always_comb begin
    assert (!tracking || both_read_2q);
    assert (!ranking || both_read_2q);
    assert (!clearing || both_read_2q);
    assert (!pushing || both_read_2q);
    assert (u_mutant.read_address_q == u_original.read_address_q);
    assert (u_mutant.loading_q == u_original.loading_q);
    assert (u_mutant.write_q == u_original.write_q);
    assert (u_mutant.write_address_q == u_original.write_address_q);
  end

  // INDUCTION STRENGTHENING
  // The extra reads come only after an edge inside a reset.
  always_comb begin
    assert (!reads_differ || low_q);
    assert (!(stage[0].valid && stage[0].tracker) || both_read);
    assert (!(stage[1].valid && stage[1].tracker) || both_read_q);
    assert (!(u_writeback.add_q.valid && u_writeback.add_q.rank) || both_read);
    assert (!(u_writeback.rotate_q.valid && u_writeback.rotate_q.rank) || both_read_q);
    assert (!(flag_clear && u_sequencer.clear_step_q == 3'd1) || both_read);
    assert (!(flag_clear && u_sequencer.clear_step_q == 3'd2) || both_read_q);
    assert (!u_unload.arrive_q[0] || both_read);
    assert (!u_unload.arrive_q[1] || both_read_q);
  end

endmodule
