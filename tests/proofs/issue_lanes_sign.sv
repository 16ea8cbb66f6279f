module issue_lanes_sign
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
#(
  parameter int LANE = 82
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
  logic                  op_valid;
  logic                  op_write;
  logic                  op_state;
  logic                  op_parity;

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
    .op_valid (op_valid), .op_write (op_write), .op_state (op_state), .op_address (), .op_subset (),
    .op_parity (op_parity),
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

  // NO FAILED LOOKUP
  // The scoreboard never fails a lookup with this code table, as the proof on issue_lanes_no_stall shows, so
  // bubbles come only from the hold at an iteration boundary.
  always_comb
    assume (!u_issue.waiting);

  // OUTPUTS AGREE
  // The state memory takes a lane's edge-sign buffer only for an edge-sign write, the nibble that op_parity
  // selects, so the buffers are compared there. The other outputs agree in every cycle.
  logic sign_store;
  logic [3:0] original_stored;
  logic [3:0] mutant_stored;
  (* keep *) logic outputs_differ;

  assign sign_store = op_valid & op_write & !op_state;
  assign original_stored = op_parity ? sign_buffers[LANE*8+4 +: 4] : sign_buffers[LANE*8 +: 4];
  assign mutant_stored = op_parity ? mutant_sign_buffers[7:4] : mutant_sign_buffers[3:0];
  assign outputs_differ = (sign_store && mutant_stored != original_stored)
                          || mutant_accumulator != accumulators[LANE*STATE_BITS +: STATE_BITS]
                          || mutant_fifo_data != fifo_data[LANE*APP_BITS +: APP_BITS]
                          || mutant_app_new != app_new[LANE*APP_BITS +: APP_BITS]
                          || mutant_parity != u_lanes.lane_parity[LANE];

  always_comb
    assert (!outputs_differ);

  // INDUCTION STRENGTHENING
  // A bubble carries the fields of the slot waiting at issue and writes the entry that this slot writes next.
  // No invariant that bounds the entries in which the two buffers may differ has been found yet, so the
  // induction below does not close.
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  function automatic logic [SLOT_BITS-1:0] following(logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  function automatic logic consistent(slot_meta_t slot);
    return !slot.valid
           || (slot.slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(slot.layer) + SLOT_BITS'(slot.edge_index)
               && slot.layer_first == (slot.edge_index == '0)
               && slot.layer_last == (slot.edge_index == EDGE_BITS'(ROW_WEIGHT - 1))
               && slot.layer <= LAYER_BITS'(LAYERS - 1) && slot.edge_index <= EDGE_BITS'(ROW_WEIGHT - 1));
  endfunction

  slot_meta_t b;
  slot_meta_t c;
  logic       issue_idle;
  logic       entry_differs [2][4];
  (* keep *) logic buffers_differ;

  assign b = u_issue.b_meta;
  assign c = u_issue.c_meta;
  assign issue_idle = !active & !fire;

  always_comb begin
    buffers_differ = 1'b0;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 4; s++) begin
        entry_differs[p][s] = u_mutant.sign_buffer_q[p][s] != u_lanes.g_lane[LANE].u_lane.sign_buffer_q[p][s];
        buffers_differ |= entry_differs[p][s];
      end
  end

  always_comb begin
    // the group registers of the lane follow stage 4
    assert (u_lanes.sub_valid_q[G] == stage[4].valid);
    assert (!stage[4].valid || (u_lanes.sub_slot_q[G] == stage[4].slot[1:0]
                                && u_lanes.sub_parity_q[G] == stage[4].word_parity));

    // the rest of the lane agrees
    assert (u_mutant.old_buffer == u_lanes.g_lane[LANE].u_lane.old_buffer);
    assert (u_mutant.old_negative_q == u_lanes.g_lane[LANE].u_lane.old_negative_q);
    assert (u_mutant.old_magnitude_q == u_lanes.g_lane[LANE].u_lane.old_magnitude_q);
    assert (u_mutant.q_q == u_lanes.g_lane[LANE].u_lane.q_q);
    assert (u_mutant.parity_q == u_lanes.g_lane[LANE].u_lane.parity_q);
    assert (u_mutant.accumulator_q == u_lanes.g_lane[LANE].u_lane.accumulator_q);
    assert (u_mutant.new_magnitude_q == u_lanes.g_lane[LANE].u_lane.new_magnitude_q);
    assert (u_mutant.new_sign_q == u_lanes.g_lane[LANE].u_lane.new_sign_q);
    assert (!u_issue.stall_q);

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


  end

endmodule
