module issue_active_equivalence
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
  input  logic                  rank_active,
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  layer_bad,
  input  logic                  flip_diff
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

  // DESIGN LOOP
  // The wrapper of the scoreboard group closes the loop of sequencer, issue control, scoreboard and
  // write-back, with plain copies in its mutant places, and carries the invariants of that loop.
  scoreboard_equivalence u_loop (
    .clk (clk), .rst_n (rst_n), .cmd_valid (cmd_valid), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials), .sts_ready (sts_ready),
    .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit), .load_done (load_done),
    .load_error (load_error), .rank_active (rank_active), .pass_found (pass_found), .cand_count (cand_count),
    .unl_done (unl_done), .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  // MUTANT ISSUE ACTIVE
  // The mutant's issue control differs from the design's in its active alone. It takes the design's inputs,
  // which are the mutant sequencer's as long as the two sequencers agree, and that is asserted below.
  logic mutant_active;
  logic mutant_idle;

  ldpc_issue_mutant u_issue_mutant (
    .clk (clk), .rst_n (rst_n), .start (u_loop.run_start), .kind (u_loop.run_kind), .max_iter (u_loop.run_max_iter),
    .fixed_iter (u_loop.run_fixed), .done (), .done_success (), .done_iterations (), .active (mutant_active),
    .lookup_column (), .lookup_busy (u_loop.lookup_busy), .set_valid (), .set_column (), .ev_stall (), .fire (),
    .fire_column (), .fire_flip (), .stage (), .op_valid (), .op_write (), .op_state (), .op_address (),
    .op_subset (), .op_parity (), .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  assign mutant_idle = !mutant_active & !u_loop.back_active & !u_loop.any_pending & !rank_active;

  // SEQUENCERS
  outputs_t original;
  outputs_t mutant;

  always_comb begin
    original.cmd_ready = u_loop.u_sequencer.cmd_ready;
    original.sts_valid = u_loop.u_sequencer.sts_valid;
    original.sts_tag = u_loop.u_sequencer.sts_tag;
    original.sts_result = u_loop.u_sequencer.sts_result;
    original.sts_trial = u_loop.u_sequencer.sts_trial;
    original.sts_iterations = u_loop.u_sequencer.sts_iterations;
    original.rpl_valid = u_loop.u_sequencer.rpl_valid;
    original.load_start = u_loop.u_sequencer.load_start;
    original.load_open = u_loop.u_sequencer.load_open;
    original.load_tag = u_loop.u_sequencer.load_tag;
    original.run_start = u_loop.u_sequencer.run_start;
    original.run_kind = u_loop.u_sequencer.run_kind;
    original.run_max_iter = u_loop.u_sequencer.run_max_iter;
    original.run_fixed = u_loop.u_sequencer.run_fixed;
    original.list_clear = u_loop.u_sequencer.list_clear;
    original.pass_start = u_loop.u_sequencer.pass_start;
    original.pass_append = u_loop.u_sequencer.pass_append;
    original.clear_read = u_loop.u_sequencer.clear_read;
    original.clear_write = u_loop.u_sequencer.clear_write;
    original.pin_valid = u_loop.u_sequencer.pin_valid;
    original.pin_negative = u_loop.u_sequencer.pin_negative;
    original.unload_start = u_loop.u_sequencer.unload_start;
    original.unl_tag = u_loop.u_sequencer.unl_tag;
  end

  ldpc_sequencer u_sequencer_mutant (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (mutant.cmd_ready), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials),
    .sts_valid (mutant.sts_valid), .sts_ready (sts_ready), .sts_tag (mutant.sts_tag),
    .sts_result (mutant.sts_result), .sts_trial (mutant.sts_trial), .sts_iterations (mutant.sts_iterations),
    .rpl_valid (mutant.rpl_valid), .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit),
    .load_start (mutant.load_start), .load_open (mutant.load_open), .load_tag (mutant.load_tag),
    .load_done (load_done), .load_error (load_error), .write_idle (mutant_idle),
    .run_start (mutant.run_start), .run_kind (mutant.run_kind), .run_max_iter (mutant.run_max_iter),
    .run_fixed (mutant.run_fixed), .run_done (u_loop.run_done), .run_success (u_loop.run_success),
    .run_iterations (u_loop.run_iterations), .list_clear (mutant.list_clear), .pass_start (mutant.pass_start),
    .pass_append (mutant.pass_append), .pass_found (pass_found), .cand_count (cand_count),
    .clear_read (mutant.clear_read), .clear_write (mutant.clear_write), .pin_valid (mutant.pin_valid),
    .pin_negative (mutant.pin_negative), .unload_start (mutant.unload_start), .unl_tag (mutant.unl_tag),
    .unl_done (unl_done)
  );

  // OUTPUTS AGREE
  (* keep *) logic active_differ;

  assign active_differ = mutant_active != u_loop.issue_active;

  always_comb assert (mutant == original);

  // INDUCTION STRENGTHENING
  // The two issue controls hold the same registers. The issue control is active only during the sequencer's
  // state of its own run, in which the sequencer does not read write_idle. Slots follow an iteration's last
  // slot only in a decode run that may go on, and a kill drops them all.
  logic [1:7] younger;

  always_comb begin
    assert (!u_loop.u_issue.decided_q || u_loop.u_issue.decided_iteration_q == u_loop.line[7].iteration);
    for (int e = 1; e <= 7; e++) begin
      younger[e] = u_loop.u_issue.a_valid | u_loop.u_issue.b_meta.valid | u_loop.u_issue.c_meta.valid;
      for (int d = 1; d < e; d++)
        younger[e] |= u_loop.line[d].valid;
    end
  end

  always_comb begin
    assert (!u_loop.u_issue.decided_q || u_loop.u_issue.decided_iteration_q == u_loop.line[7].iteration);
    for (int e = 1; e <= 7; e++)
      assert (!(u_loop.line[e].valid && u_loop.line[e].slot == SLOT_BITS'(SLOTS - 1) && younger[e])
              || (u_loop.line[e].decode && u_loop.line[e].iteration < u_loop.u_issue.max_iter_q));
    assert (u_issue_mutant.a_edge == u_loop.u_issue.a_edge);
    assert (u_issue_mutant.a_iteration == u_loop.u_issue.a_iteration);
    assert (u_issue_mutant.a_layer == u_loop.u_issue.a_layer);
    assert (u_issue_mutant.a_parity == u_loop.u_issue.a_parity);
    assert (u_issue_mutant.a_slot == u_loop.u_issue.a_slot);
    assert (u_issue_mutant.a_valid == u_loop.u_issue.a_valid);
    assert (u_issue_mutant.b_meta == u_loop.u_issue.b_meta);
    assert (u_issue_mutant.c_meta == u_loop.u_issue.c_meta);
    assert (u_issue_mutant.c_ok == u_loop.u_issue.c_ok);
    assert (u_issue_mutant.decided_iteration_q == u_loop.u_issue.decided_iteration_q);
    assert (u_issue_mutant.decided_q == u_loop.u_issue.decided_q);
    assert (u_issue_mutant.decision_pending == u_loop.u_issue.decision_pending);
    assert (u_issue_mutant.decode_q == u_loop.u_issue.decode_q);
    assert (u_issue_mutant.ev_stall == u_loop.u_issue.ev_stall);
    assert (u_issue_mutant.fired_q == u_loop.u_issue.fired_q);
    assert (u_issue_mutant.fixed_q == u_loop.u_issue.fixed_q);
    assert (u_issue_mutant.flip_bad == u_loop.u_issue.flip_bad);
    assert (u_issue_mutant.gap_odd_q == u_loop.u_issue.gap_odd_q);
    assert (u_issue_mutant.good_q == u_loop.u_issue.good_q);
    assert (u_issue_mutant.hold_q == u_loop.u_issue.hold_q);
    assert (u_issue_mutant.iteration_bad == u_loop.u_issue.iteration_bad);
    assert (u_issue_mutant.kind_q == u_loop.u_issue.kind_q);
    assert (u_issue_mutant.max_iter_q == u_loop.u_issue.max_iter_q);
    assert (u_issue_mutant.prefetch_count == u_loop.u_issue.prefetch_count);
    assert (u_issue_mutant.rom_slot == u_loop.u_issue.rom_slot);
    assert (u_issue_mutant.stall_q == u_loop.u_issue.stall_q);
    assert (u_issue_mutant.store_count == u_loop.u_issue.store_count);
    for (int s = 0; s < 7; s++)
      assert (u_issue_mutant.stage[s] == u_loop.u_issue.stage[s]);
    assert (u_sequencer_mutant.state_q == u_loop.u_sequencer.state_q);
    assert (u_sequencer_mutant.tag_q == u_loop.u_sequencer.tag_q);
    assert (u_sequencer_mutant.max_iter_q == u_loop.u_sequencer.max_iter_q);
    assert (u_sequencer_mutant.fixed_q == u_loop.u_sequencer.fixed_q);
    assert (u_sequencer_mutant.no_trials_q == u_loop.u_sequencer.no_trials_q);
    assert (u_sequencer_mutant.limit_q == u_loop.u_sequencer.limit_q);
    assert (u_sequencer_mutant.trial_q == u_loop.u_sequencer.trial_q);
    assert (u_sequencer_mutant.clear_step_q == u_loop.u_sequencer.clear_step_q);
    assert (u_sequencer_mutant.rpl_valid_q == u_loop.u_sequencer.rpl_valid_q);
    assert (u_sequencer_mutant.sts_valid_q == u_loop.u_sequencer.sts_valid_q);
    assert (u_sequencer_mutant.cmd_ready_q == u_loop.u_sequencer.cmd_ready_q);
    assert (!u_loop.run_start
            || (u_loop.u_sequencer.state_q == 4'd2 && u_loop.run_kind == RUN_DECODE)
            || (u_loop.u_sequencer.state_q == 4'd4 && u_loop.run_kind == RUN_PARITY)
            || (u_loop.u_sequencer.state_q == 4'd6 && u_loop.run_kind == RUN_RANK));
    assert (!u_loop.issue_active
            || (u_loop.u_sequencer.state_q == 4'd2 && u_loop.u_issue.kind_q == RUN_DECODE)   // DECODE
            || (u_loop.u_sequencer.state_q == 4'd4 && u_loop.u_issue.kind_q == RUN_PARITY)   // PARITY
            || (u_loop.u_sequencer.state_q == 4'd6 && u_loop.u_issue.kind_q == RUN_RANK));   // RANK
  end

endmodule
