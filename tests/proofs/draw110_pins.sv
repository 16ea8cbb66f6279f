module draw110_pins_equivalence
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
  input  logic                  load_done,
  input  logic                  load_error,
  input  logic                  write_idle,
  input  logic                  run_done,
  input  logic                  run_success,
  input  logic [ITER_BITS-1:0]  run_iterations,
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done
);

  typedef struct packed {
    logic                  cmd_ready;
    logic                  sts_valid;
    logic [TAG_BITS-1:0]   sts_tag;
    logic [1:0]            sts_result;
    logic [TRIAL_BITS-1:0] sts_trial;
    logic [ITER_BITS-1:0]  sts_iterations;
    logic                  rpl_valid;
    logic                  load_start;
    logic                  load_open;
    logic [TAG_BITS-1:0]   load_tag;
    logic                  run_start;
    run_kind_t             run_kind;
    logic [ITER_BITS-1:0]  run_max_iter;
    logic                  run_fixed;
    logic                  list_clear;
    logic                  pass_start;
    logic                  pass_append;
    logic                  clear_read;
    logic                  clear_write;
    logic [PINS-1:0]       pin_valid;
    logic [PINS-1:0]       pin_negative;
    logic                  unload_start;
    logic [TAG_BITS-1:0]   unl_tag;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  ldpc_sequencer u_original (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (original.cmd_ready), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials),
    .sts_valid (original.sts_valid), .sts_ready (sts_ready), .sts_tag (original.sts_tag),
    .sts_result (original.sts_result), .sts_trial (original.sts_trial), .sts_iterations (original.sts_iterations),
    .rpl_valid (original.rpl_valid), .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit),
    .load_start (original.load_start), .load_open (original.load_open), .load_tag (original.load_tag),
    .load_done (load_done), .load_error (load_error), .write_idle (write_idle),
    .run_start (original.run_start), .run_kind (original.run_kind), .run_max_iter (original.run_max_iter),
    .run_fixed (original.run_fixed), .run_done (run_done), .run_success (run_success), .run_iterations (run_iterations),
    .list_clear (original.list_clear), .pass_start (original.pass_start), .pass_append (original.pass_append),
    .pass_found (pass_found), .cand_count (cand_count), .clear_read (original.clear_read),
    .clear_write (original.clear_write), .pin_valid (original.pin_valid), .pin_negative (original.pin_negative),
    .unload_start (original.unload_start), .unl_tag (original.unl_tag), .unl_done (unl_done)
  );

  ldpc_sequencer_mutant u_mutant (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (mutant.cmd_ready), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials),
    .sts_valid (mutant.sts_valid), .sts_ready (sts_ready), .sts_tag (mutant.sts_tag),
    .sts_result (mutant.sts_result), .sts_trial (mutant.sts_trial), .sts_iterations (mutant.sts_iterations),
    .rpl_valid (mutant.rpl_valid), .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit),
    .load_start (mutant.load_start), .load_open (mutant.load_open), .load_tag (mutant.load_tag),
    .load_done (load_done), .load_error (load_error), .write_idle (write_idle),
    .run_start (mutant.run_start), .run_kind (mutant.run_kind), .run_max_iter (mutant.run_max_iter),
    .run_fixed (mutant.run_fixed), .run_done (run_done), .run_success (run_success), .run_iterations (run_iterations),
    .list_clear (mutant.list_clear), .pass_start (mutant.pass_start), .pass_append (mutant.pass_append),
    .pass_found (pass_found), .cand_count (cand_count), .clear_read (mutant.clear_read),
    .clear_write (mutant.clear_write), .pin_valid (mutant.pin_valid), .pin_negative (mutant.pin_negative),
    .unload_start (mutant.unload_start), .unl_tag (mutant.unl_tag), .unl_done (unl_done)
  );

  // OUTPUTS AGREE
  // pin_negative is read only together with its pin_valid bit, so it is compared only where that bit is set.
  (* keep *) logic negatives_differ;

  assign negatives_differ = mutant.pin_negative != original.pin_negative;

  always_comb begin
    assert (mutant.pin_valid == original.pin_valid);
    assert ((mutant.pin_negative & mutant.pin_valid) == (original.pin_negative & original.pin_valid));
    assert ({mutant.cmd_ready, mutant.sts_valid, mutant.sts_tag, mutant.sts_result, mutant.sts_trial,
             mutant.sts_iterations, mutant.rpl_valid, mutant.load_start, mutant.load_open, mutant.load_tag,
             mutant.run_start, mutant.run_kind, mutant.run_max_iter, mutant.run_fixed, mutant.list_clear,
             mutant.pass_start, mutant.pass_append, mutant.clear_read, mutant.clear_write, mutant.unload_start,
             mutant.unl_tag}
            == {original.cmd_ready, original.sts_valid, original.sts_tag, original.sts_result, original.sts_trial,
                original.sts_iterations, original.rpl_valid, original.load_start, original.load_open,
                original.load_tag, original.run_start, original.run_kind, original.run_max_iter, original.run_fixed,
                original.list_clear, original.pass_start, original.pass_append, original.clear_read,
                original.clear_write, original.unload_start, original.unl_tag});
  end

  // INDUCTION STRENGTHENING
  // Only trial 0 reaches the ranking, and its pins are all cleared at the command. Every later write of
  // pin_valid writes pin_negative too.
  always_comb begin
    assert (u_mutant.state_q == u_original.state_q);
    assert (u_mutant.tag_q == u_original.tag_q);
    assert (u_mutant.max_iter_q == u_original.max_iter_q);
    assert (u_mutant.fixed_q == u_original.fixed_q);
    assert (u_mutant.no_trials_q == u_original.no_trials_q);
    assert (u_mutant.limit_q == u_original.limit_q);
    assert (u_mutant.trial_q == u_original.trial_q);
    assert (u_mutant.clear_step_q == u_original.clear_step_q);
    assert (u_mutant.rpl_valid_q == u_original.rpl_valid_q);
    assert (u_mutant.sts_valid_q == u_original.sts_valid_q);
    assert (u_mutant.cmd_ready_q == u_original.cmd_ready_q);
    assert (u_original.state_q <= 4'd12);                                     // STATUS, the last state
    assert (u_original.trial_q != '0 || u_original.pin_valid == '0);
    assert (u_original.state_q < 4'd5 || u_original.state_q > 4'd9 || u_original.trial_q == '0);   // RANK_WAIT to RANK_END
  end

endmodule
