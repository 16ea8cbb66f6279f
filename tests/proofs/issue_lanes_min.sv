module issue_lanes_min
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
#(
  parameter int LANE = 40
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
  // The lane array is driven from the issue stages as in the decoder. Its layer_bad goes nowhere, because the
  // issue control above takes a free one.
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

  // FINISHED STATE
  // The register file loads its finished entry from the accumulators in the cycle after a layer's last slot
  // leaves stage 5, which is the only read of an accumulator. The capture is modelled here.
  logic                  finish_q;
  logic [STATE_BITS-1:0] original_finished;
  logic [STATE_BITS-1:0] mutant_finished;

  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_q <= 1'b0;
    else
      finish_q <= stage[5].valid & stage[5].layer_last;
    if (finish_q) begin
      original_finished <= accumulators[LANE*STATE_BITS +: STATE_BITS];
      mutant_finished <= mutant_accumulator;
    end
  end

  // OUTPUTS AGREE
  (* keep *) logic outputs_differ;

  assign outputs_differ = mutant_finished != original_finished
                          || mutant_fifo_data != fifo_data[LANE*APP_BITS +: APP_BITS]
                          || mutant_sign_buffers != sign_buffers[LANE*8 +: 8]
                          || mutant_app_new != app_new[LANE*APP_BITS +: APP_BITS]
                          || mutant_parity != u_lanes.lane_parity[LANE];

  always_comb
    assert (!outputs_differ);

  // INDUCTION STRENGTHENING
  // A bubble carries the fields of the slot waiting at issue, so one that carries the layer-first flag is
  // followed by that slot, or by a new run, before any other valid slot. The accumulators may then differ
  // until the next valid slot, which starts a layer in both.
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
  (* keep *) logic accumulators_differ;

  assign b = u_issue.b_meta;
  assign c = u_issue.c_meta;
  assign issue_idle = !active & !fire;
  assign accumulators_differ = mutant_accumulator != accumulators[LANE*STATE_BITS +: STATE_BITS];

  // pipeline entries from the min stage (its group registers, then stage 4) back to slot A
  slot_meta_t entry [10];
  logic       first_ahead [10];               // the oldest valid entry from here back starts a layer

  always_comb begin
    entry[0] = stage[5];
    entry[0].valid = u_lanes.min_valid_q[G];
    entry[0].layer_first = u_lanes.min_first_q[G];
    for (int k = 1; k < 6; k++)
      entry[k] = stage[5-k];
    entry[6] = u_issue.c_meta;
    entry[7] = u_issue.b_meta;
    entry[8] = '0;
    entry[8].valid = u_issue.a_valid;
    entry[8].layer_first = u_issue.a_edge == '0;
    entry[9] = '0;
    first_ahead[9] = 1'b1;
    for (int k = 8; k >= 0; k--)
      first_ahead[k] = entry[k].valid ? entry[k].layer_first : first_ahead[k+1];
  end

  always_comb begin
    assert (!accumulators_differ || (!finish_q && first_ahead[0]));
    for (int k = 0; k < 8; k++)
      assert (entry[k].valid || !entry[k].layer_first || first_ahead[k+1]);

    // slot fields agree with each other
    assert (consistent(u_issue.b_meta));
    assert (consistent(u_issue.c_meta));
    for (int k = 0; k < 7; k++)
      assert (consistent(stage[k]));
    assert (!u_issue.a_valid
            || (u_issue.a_slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(u_issue.a_layer) + SLOT_BITS'(u_issue.a_edge)
                && u_issue.a_layer <= LAYER_BITS'(LAYERS - 1) && u_issue.a_edge <= EDGE_BITS'(ROW_WEIGHT - 1)));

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

    // runs start only while the issue control is idle
    assert (!u_sequencer.cmd_ready_q || issue_idle);
    assert (!u_sequencer.rpl_valid_q || issue_idle);
    assert (u_sequencer.state_q != 4'd1 || issue_idle);                                  // LOAD
    assert (!run_start || issue_idle);
    assert (!run_start || u_sequencer.state_q == 4'd2 || u_sequencer.state_q == 4'd4
            || u_sequencer.state_q == 4'd6);                                                // DECODE, PARITY, RANK

    // the group registers of the lane follow stage 5
    assert (u_lanes.min_valid_q[G] == stage[5].valid);
    assert (!stage[5].valid || u_lanes.min_first_q[G] == stage[5].layer_first);
    assert (!stage[5].valid || u_lanes.min_edge_q[G] == stage[5].edge_index);

    // the rest of the lane agrees
    assert (u_mutant.old_buffer == u_lanes.g_lane[LANE].u_lane.old_buffer);
    assert (u_mutant.old_negative_q == u_lanes.g_lane[LANE].u_lane.old_negative_q);
    assert (u_mutant.old_magnitude_q == u_lanes.g_lane[LANE].u_lane.old_magnitude_q);
    assert (u_mutant.q_q == u_lanes.g_lane[LANE].u_lane.q_q);
    assert (u_mutant.parity_q == u_lanes.g_lane[LANE].u_lane.parity_q);
    assert (u_mutant.sign_buffer_q == u_lanes.g_lane[LANE].u_lane.sign_buffer_q);
    assert (u_mutant.new_magnitude_q == u_lanes.g_lane[LANE].u_lane.new_magnitude_q);
    assert (u_mutant.new_sign_q == u_lanes.g_lane[LANE].u_lane.new_sign_q);
  end

endmodule
