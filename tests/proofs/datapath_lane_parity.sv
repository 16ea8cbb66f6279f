module datapath_lane_parity
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
#(
  parameter int LANE = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // PORTS AND DECODER SIGNALS LEFT FREE
  input  logic                        cmd_valid,
  input  logic [TAG_BITS-1:0]         cmd_tag,
  input  logic [ITER_BITS-1:0]        cmd_max_iter,
  input  logic                        cmd_fixed_iter,
  input  logic                        cmd_no_trials,
  input  logic                        sts_ready,
  input  logic                        rpl_ready,
  input  logic                        cfg_valid,
  input  logic [3:0]                  cfg_trial_limit,
  input  logic                        load_done,
  input  logic                        load_error,
  input  logic                        others_idle,      // write-back, scoreboard and ranking
  input  logic                        pass_found,
  input  logic [3:0]                  cand_count,
  input  logic                        unl_done,
  input  logic                        lookup_busy,
  input  logic                        layer_bad,
  input  logic                        flip_diff,

  // LANE DATA LEFT FREE
  input  logic                        sign_load_next,
  input  logic [Z*4-1:0]              sign_words,
  input  logic [Z*STATE_BITS-1:0]     old_states,
  input  logic [Z*APP_BITS-1:0]       app,
  input  logic [EDGE_BITS-1:0]        new_edge_next,
  input  logic                        new_pass_next,
  input  logic                        add_pass_next,
  input  logic [Z*STATE_BITS-1:0]     fin_states,
  input  logic [Z*APP_BITS-1:0]       q_back
);

  localparam int G = LANE / (Z / 8);

  // SEQUENCER AND ISSUE CONTROL
  logic                  write_idle;
  logic                  active;
  logic                  fire;
  logic                  run_start;
  run_kind_t             run_kind;
  logic [ITER_BITS-1:0]  run_max_iter;
  logic                  run_fixed;
  logic                  run_done;
  logic                  run_success;
  logic [ITER_BITS-1:0]  run_iterations;
  slot_meta_t            stage [7];

  assign write_idle = !active & others_idle;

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
    .fixed_iter (run_fixed), .done (run_done), .done_success (run_success),
    .done_iterations (run_iterations), .active (active),
    .lookup_column (), .lookup_busy (lookup_busy), .set_valid (), .set_column (), .ev_stall (),
    .fire (fire), .fire_column (), .fire_flip (), .stage (stage),
    .op_valid (), .op_write (), .op_state (), .op_address (), .op_subset (), .op_parity (),
    .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  // LANES, WITH THE MUTANT BESIDE ONE OF THEM
  // The issue control takes a free layer_bad, and the array's own is rebuilt below from the lane parities.
  logic [Z*STATE_BITS-1:0] accumulators;
  logic [Z*APP_BITS-1:0]   fifo_data;
  logic [Z*8-1:0]          sign_buffers;
  logic [Z*APP_BITS-1:0]   app_new;

  ldpc_lane_array u_lanes (
    .clk (clk), .rst_n (rst_n), .old_next (stage[2]), .sub_next (stage[3]), .min_next (stage[4]),
    .sign_load_next (sign_load_next), .sign_words (sign_words), .old_states (old_states), .app (app),
    .layer_bad (), .accumulators (accumulators), .fifo_data (fifo_data), .sign_buffers (sign_buffers),
    .new_edge_next (new_edge_next), .new_pass_next (new_pass_next), .add_pass_next (add_pass_next),
    .fin_states (fin_states), .q_back (q_back), .app_new (app_new)
  );

  logic [STATE_BITS-1:0] mutant_accumulator;
  logic [APP_BITS-1:0]   mutant_fifo_data;
  logic [7:0]            mutant_sign_buffers;
  logic [APP_BITS-1:0]   mutant_app_new;
  logic                  mutant_parity;

  ldpc_lane_mutant u_mutant (
    .clk          (clk),
    .old_edge     (u_lanes.old_edge_q[G]),
    .old_slot     (u_lanes.old_slot_q[G]),
    .old_valid    (u_lanes.old_valid_q[G]),
    .old_state    (old_states[LANE*STATE_BITS +: STATE_BITS]),
    .sign_load    (u_lanes.sign_load_q[G]),
    .sign_word    (sign_words[LANE*4 +: 4]),
    .app          (app[LANE*APP_BITS +: APP_BITS]),
    .sub_valid    (u_lanes.sub_valid_q[G]),
    .sub_first    (u_lanes.sub_first_q[G]),
    .sub_slot     (u_lanes.sub_slot_q[G]),
    .sub_parity   (u_lanes.sub_parity_q[G]),
    .layer_parity (mutant_parity),
    .min_valid    (u_lanes.min_valid_q[G]),
    .min_first    (u_lanes.min_first_q[G]),
    .min_edge     (u_lanes.min_edge_q[G]),
    .min_pass     (u_lanes.min_pass_q[G]),
    .accumulator  (mutant_accumulator),
    .fifo_data    (mutant_fifo_data),
    .sign_buffers (mutant_sign_buffers),
    .new_edge     (u_lanes.new_edge_q[G]),
    .new_pass     (u_lanes.new_pass_q[G]),
    .fin_state    (fin_states[LANE*STATE_BITS +: STATE_BITS]),
    .add_pass     (u_lanes.add_pass_q[G]),
    .q_back       (q_back[LANE*APP_BITS +: APP_BITS]),
    .app_new      (mutant_app_new)
  );

  // NO FAILED LOOKUP
  // The scoreboard never fails a lookup with this code table (the no-stall proof of prove_issue_lanes.sh), so
  // issue waits only in the hold at an iteration boundary.
  always_comb
    assume (!u_issue.waiting);

  // OUTPUTS AGREE
  // The layer parity is read only into layer_bad, in the cycle in which a layer's last slot is in the sub stage.
  // The other outputs agree in every cycle.
  logic original_bad;
  logic mutant_bad;
  (* keep *) logic outputs_differ;
  (* keep *) logic parities_differ;

  assign original_bad = u_lanes.sub_last_q & u_lanes.lane_parity[LANE];
  assign mutant_bad = u_lanes.sub_last_q & mutant_parity;
  assign parities_differ = u_mutant.parity_q != u_lanes.g_lane[LANE].u_lane.parity_q;
  assign outputs_differ = mutant_bad != original_bad
                          || mutant_accumulator != accumulators[LANE*STATE_BITS +: STATE_BITS]
                          || mutant_fifo_data != fifo_data[LANE*APP_BITS +: APP_BITS]
                          || mutant_sign_buffers != sign_buffers[LANE*8 +: 8]
                          || mutant_app_new != app_new[LANE*APP_BITS +: APP_BITS];

  always_comb
    assert (!outputs_differ);

  // INDUCTION STRENGTHENING
  // Without a failed lookup a bubble reaches the sub stage only ahead of a layer's first slot or after a run's
  // last, so the parity that the mutant takes from a bubble is never read.
  function automatic logic consistent(slot_meta_t slot);
    return !slot.valid
           || (slot.slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(slot.layer) + SLOT_BITS'(slot.edge_index)
               && slot.layer_first == (slot.edge_index == '0)
               && slot.layer_last == (slot.edge_index == EDGE_BITS'(ROW_WEIGHT - 1))
               && slot.layer <= LAYER_BITS'(LAYERS - 1) && slot.edge_index <= EDGE_BITS'(ROW_WEIGHT - 1));
  endfunction

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  function automatic logic [SLOT_BITS-1:0] following(logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  slot_meta_t b;
  slot_meta_t c;
  logic       issue_idle;

  assign b = u_issue.b_meta;
  assign c = u_issue.c_meta;
  assign issue_idle = !active & !fire;

  // slots from B to stage 6, youngest first
  // Valid slots are consecutive in the run and move on at most one place a cycle, so a younger slot is ahead
  // of an older one by no more places in the run than it is in this list.
  function automatic logic ahead(slot_meta_t younger, slot_meta_t older, int places);
    if (younger.iteration == older.iteration)
      return younger.slot > older.slot && younger.slot - older.slot <= SLOT_BITS'(places);
    return younger.iteration == older.iteration + ITER_BITS'(1)
           && 10'(younger.slot) + 10'(SLOTS) - 10'(older.slot) <= 10'(places);
  endfunction

  slot_meta_t chain [9];
  slot_meta_t a;
  logic       chain_valid;

  always_comb begin
    a = '0;
    a.slot = u_issue.a_slot;
    a.iteration = u_issue.a_iteration;
    chain[0] = u_issue.b_meta;
    chain[1] = u_issue.c_meta;
    for (int k = 0; k < 7; k++)
      chain[k+2] = stage[k];
    chain_valid = 1'b0;
    for (int k = 0; k < 9; k++)
      chain_valid |= chain[k].valid;
  end

  // pipeline entries from the sub stage (stage 4) back to slot A
  slot_meta_t entry [8];
  logic       first_ahead [9];               // the oldest valid entry from here back starts a layer

  always_comb begin
    for (int k = 0; k < 5; k++)
      entry[k] = stage[4-k];
    entry[5] = u_issue.c_meta;
    entry[6] = u_issue.b_meta;
    entry[7] = '0;
    entry[7].valid = u_issue.a_valid;
    entry[7].layer_first = u_issue.a_edge == '0;
    first_ahead[8] = 1'b1;
    for (int k = 7; k >= 0; k--)
      first_ahead[k] = entry[k].valid ? entry[k].layer_first : first_ahead[k+1];
  end

  always_comb begin
    assert (!parities_differ || first_ahead[0]);
    for (int k = 0; k < 7; k++)
      assert (entry[k].valid || first_ahead[k+1]);

    // slot fields agree with each other
    assert (consistent(u_issue.b_meta));
    assert (consistent(u_issue.c_meta));
    for (int k = 0; k < 7; k++)
      assert (consistent(stage[k]));
    assert (!u_issue.a_valid
            || (u_issue.a_slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(u_issue.a_layer) + SLOT_BITS'(u_issue.a_edge)
                && u_issue.a_layer <= LAYER_BITS'(LAYERS - 1) && u_issue.a_edge <= EDGE_BITS'(ROW_WEIGHT - 1)));
    assert (!u_issue.stall_q);

    // slots A, B and C follow each other, across an iteration's end too
    assert (u_issue.a_slot <= LAST_SLOT);
    assert (!b.valid || u_issue.a_slot == following(b.slot));
    assert (!b.valid || u_issue.a_iteration == b.iteration + ITER_BITS'(b.slot == LAST_SLOT));
    assert (!(b.valid && c.valid) || b.slot == following(c.slot));
    assert (!(b.valid && c.valid) || b.iteration == c.iteration + ITER_BITS'(c.slot == LAST_SLOT));
    assert (!(c.valid && !b.valid) || (c.slot == LAST_SLOT && !u_issue.a_valid));
    assert (!b.valid || b.slot == LAST_SLOT || u_issue.a_valid);
    assert (!(b.valid && b.slot == LAST_SLOT)
            || u_issue.a_valid == (u_issue.kind_q == RUN_DECODE && b.iteration < u_issue.max_iter_q));
    assert (!(c.valid && c.slot == LAST_SLOT)
            || b.valid == (u_issue.kind_q == RUN_DECODE && c.iteration < u_issue.max_iter_q));

    // a hold follows a layer's last slot
    assert (u_issue.hold_q == '0 || !c.valid || c.layer_first);

    // An iteration's last slot is alone from slot B to stage 6. If another iteration follows, the decision is
    // pending once it has issued and every slot issued after it is fresh, so a kill drops them all, otherwise
    // none follows.
    assert (b.valid || !u_issue.a_valid || !chain_valid);
    for (int j = 0; j < 9; j++) begin
      assert (!chain[j].valid || chain[j].decode == (u_issue.kind_q == RUN_DECODE));
      assert (!(chain[j].valid && u_issue.a_valid) || ahead(a, chain[j], j + 1));
      for (int k = 0; k < j; k++)
        assert (!(chain[j].valid && chain[k].valid) || ahead(chain[k], chain[j], j - k));
      if (chain[j].valid && chain[j].slot == LAST_SLOT) begin
        if (chain[j].decode && chain[j].iteration < u_issue.max_iter_q) begin
          assert (j < 2 || u_issue.decision_pending);
          for (int k = 2; k < j; k++)
            assert (!chain[k].valid || chain[k].fresh);
        end else begin
          assert (!u_issue.a_valid);
          for (int k = 0; k < j; k++)
            assert (!chain[k].valid);
        end
        for (int k = 0; k < j; k++)
          assert (!chain[k].valid || chain[k].slot != LAST_SLOT);
      end
    end

    // runs start only while the issue control is idle
    assert (!u_sequencer.cmd_ready_q || issue_idle);
    assert (!u_sequencer.rpl_valid_q || issue_idle);
    assert (u_sequencer.state_q != 4'd1 || issue_idle);                                  // LOAD
    assert (!run_start || issue_idle);
    assert (!run_start || u_sequencer.state_q == 4'd2 || u_sequencer.state_q == 4'd4
            || u_sequencer.state_q == 4'd6);                                                // DECODE, PARITY, RANK

    // the group registers of the lane follow stage 4
    assert (u_lanes.sub_valid_q[G] == stage[4].valid);
    assert (!stage[4].valid || u_lanes.sub_first_q[G] == stage[4].layer_first);
    assert (u_lanes.sub_last_q == (stage[4].valid & stage[4].layer_last));

    // the rest of the lane agrees
    assert (u_mutant.old_buffer == u_lanes.g_lane[LANE].u_lane.old_buffer);
    assert (u_mutant.old_negative_q == u_lanes.g_lane[LANE].u_lane.old_negative_q);
    assert (u_mutant.old_magnitude_q == u_lanes.g_lane[LANE].u_lane.old_magnitude_q);
    assert (u_mutant.q_q == u_lanes.g_lane[LANE].u_lane.q_q);
    assert (u_mutant.sign_buffer_q == u_lanes.g_lane[LANE].u_lane.sign_buffer_q);
    assert (u_mutant.accumulator_q == u_lanes.g_lane[LANE].u_lane.accumulator_q);
    assert (u_mutant.new_magnitude_q == u_lanes.g_lane[LANE].u_lane.new_magnitude_q);
    assert (u_mutant.new_sign_q == u_lanes.g_lane[LANE].u_lane.new_sign_q);
  end

endmodule
