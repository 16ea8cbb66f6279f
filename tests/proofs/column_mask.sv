module column_mask_equivalence
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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
  input  logic                  write_idle,
  input  logic                  run_done,
  input  logic                  run_success,
  input  logic [ITER_BITS-1:0]  run_iterations,
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  llr_valid,
  input  logic [TAG_BITS-1:0]   llr_tag,
  input  logic [COL_BITS-1:0]   llr_col,
  input  logic [LLR_WORD-1:0]   llr_data
);

  logic                  load_start;
  logic                  load_open;
  logic [TAG_BITS-1:0]   load_tag;
  logic                  load_done;
  logic                  load_error;

  ldpc_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (),
    .cmd_tag         (cmd_tag),
    .cmd_max_iter    (cmd_max_iter),
    .cmd_fixed_iter  (cmd_fixed_iter),
    .cmd_no_trials   (cmd_no_trials),
    .sts_valid       (),
    .sts_ready       (sts_ready),
    .sts_tag         (),
    .sts_result      (),
    .sts_trial       (),
    .sts_iterations  (),
    .rpl_valid       (),
    .rpl_ready       (rpl_ready),
    .cfg_valid       (cfg_valid),
    .cfg_trial_limit (cfg_trial_limit),
    .load_start      (load_start),
    .load_open       (load_open),
    .load_tag        (load_tag),
    .load_done       (load_done),
    .load_error      (load_error),
    .write_idle      (write_idle),
    .run_start       (),
    .run_kind        (),
    .run_max_iter    (),
    .run_fixed       (),
    .run_done        (run_done),
    .run_success     (run_success),
    .run_iterations  (run_iterations),
    .list_clear      (),
    .pass_start      (),
    .pass_append     (),
    .pass_found      (pass_found),
    .cand_count      (cand_count),
    .clear_read      (),
    .clear_write     (),
    .pin_valid       (),
    .pin_negative    (),
    .unload_start    (),
    .unl_tag         (),
    .unl_done        (unl_done)
  );

  // ORIGINAL
  logic                  llr_ready;
  logic                  ld_wr_valid;
  logic [COL_BITS-1:0]   ld_wr_col;
  logic [LLR_WORD-1:0]   ld_wr_llr;

  load_unit u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_tag     (llr_tag),
    .llr_col     (llr_col),
    .llr_data    (llr_data),
    .load_start  (load_start),
    .load_open   (load_open),
    .load_tag    (load_tag),
    .ld_wr_valid (ld_wr_valid),
    .ld_wr_col   (ld_wr_col),
    .ld_wr_llr   (ld_wr_llr),
    .load_done   (load_done),
    .load_error  (load_error)
  );

  // MUTANT
  logic                  mutant_llr_ready;
  logic                  mutant_ld_wr_valid;
  logic [COL_BITS-1:0]   mutant_ld_wr_col;
  logic [LLR_WORD-1:0]   mutant_ld_wr_llr;
  logic                  mutant_load_done;
  logic                  mutant_load_error;

  load_unit_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .llr_valid   (llr_valid),
    .llr_ready   (mutant_llr_ready),
    .llr_tag     (llr_tag),
    .llr_col     (llr_col),
    .llr_data    (llr_data),
    .load_start  (load_start),
    .load_open   (load_open),
    .load_tag    (load_tag),
    .ld_wr_valid (mutant_ld_wr_valid),
    .ld_wr_col   (mutant_ld_wr_col),
    .ld_wr_llr   (mutant_ld_wr_llr),
    .load_done   (mutant_load_done),
    .load_error  (mutant_load_error)
  );

  // OUTPUTS AGREE
  always_comb begin
    assert (mutant_llr_ready == llr_ready);
    assert (mutant_ld_wr_valid == ld_wr_valid);
    assert (mutant_ld_wr_col == ld_wr_col);
    assert (mutant_ld_wr_llr == ld_wr_llr);
    assert (mutant_load_done == load_done);
    assert (mutant_load_error == load_error);
  end

  // INDUCTION STRENGTHENING
  // The two masks may differ only between a reset and the next load start, and in that time no beat
  // reaches the column check: the port is closed and nothing is in flight.
  logic masks_differ;

  assign masks_differ = (u_mutant.column_mask != u_original.column_mask)
                      | (u_mutant.error_seen != u_original.error_seen);

  always_comb begin
    assert (u_mutant.ready == u_original.ready);
    assert (u_mutant.beat_valid == u_original.beat_valid);
    assert (u_mutant.count == u_original.count);
    assert (u_mutant.last_beat == u_original.last_beat);
    assert (u_mutant.beat_tag == u_original.beat_tag);
    assert (u_mutant.beat_col == u_original.beat_col);
    assert (u_mutant.beat_data == u_original.beat_data);
    assert (!masks_differ || (!u_original.ready && !u_original.beat_valid && !u_original.last_beat
                              && (!load_open || load_start)));
  end

endmodule
