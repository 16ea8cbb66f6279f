module issue_lanes_layer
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
  input  logic                  others_idle,      // write-back, scoreboard and ranking
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  lookup_busy,
  input  logic                  layer_bad,
  input  logic                  flip_diff
);

  typedef struct packed {
    logic                  done;
    logic                  done_success;
    logic [ITER_BITS-1:0]  done_iterations;
    logic                  active;
    logic [COL_BITS-1:0]   lookup_column;
    logic                  set_valid;
    logic [COL_BITS-1:0]   set_column;
    logic                  ev_stall;
    logic                  fire;
    logic [COL_BITS-1:0]   fire_column;
    logic                  fire_flip;
    logic                  op_valid;
    logic                  op_write;
    logic                  op_state;
    logic [7:0]            op_address;
    logic [1:0]            op_subset;
    logic                  op_parity;
  } outputs_t;

  // SEQUENCER, DRIVEN BY THE ORIGINAL ISSUE CONTROL
  logic                  write_idle;
  logic                  run_start;
  run_kind_t             run_kind;
  logic [ITER_BITS-1:0]  run_max_iter;
  logic                  run_fixed;
  outputs_t              original;
  outputs_t              mutant;
  slot_meta_t            original_stage [7];
  slot_meta_t            mutant_stage [7];

  assign write_idle = !original.active & others_idle;

  ldpc_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials),
    .sts_valid (), .sts_ready (sts_ready), .sts_tag (), .sts_result (), .sts_trial (), .sts_iterations (),
    .rpl_valid (), .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit),
    .load_start (), .load_open (), .load_tag (), .load_done (load_done), .load_error (load_error),
    .write_idle (write_idle), .run_start (run_start), .run_kind (run_kind), .run_max_iter (run_max_iter),
    .run_fixed (run_fixed), .run_done (original.done), .run_success (original.done_success),
    .run_iterations (original.done_iterations), .list_clear (), .pass_start (), .pass_append (),
    .pass_found (pass_found), .cand_count (cand_count), .clear_read (), .clear_write (), .pin_valid (),
    .pin_negative (), .unload_start (), .unl_tag (), .unl_done (unl_done)
  );

  ldpc_issue u_original (
    .clk (clk), .rst_n (rst_n), .start (run_start), .kind (run_kind), .max_iter (run_max_iter),
    .fixed_iter (run_fixed), .done (original.done), .done_success (original.done_success),
    .done_iterations (original.done_iterations), .active (original.active),
    .lookup_column (original.lookup_column), .lookup_busy (lookup_busy), .set_valid (original.set_valid),
    .set_column (original.set_column), .ev_stall (original.ev_stall), .fire (original.fire),
    .fire_column (original.fire_column), .fire_flip (original.fire_flip), .stage (original_stage),
    .op_valid (original.op_valid), .op_write (original.op_write), .op_state (original.op_state),
    .op_address (original.op_address), .op_subset (original.op_subset), .op_parity (original.op_parity),
    .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  ldpc_issue_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .start (run_start), .kind (run_kind), .max_iter (run_max_iter),
    .fixed_iter (run_fixed), .done (mutant.done), .done_success (mutant.done_success),
    .done_iterations (mutant.done_iterations), .active (mutant.active),
    .lookup_column (mutant.lookup_column), .lookup_busy (lookup_busy), .set_valid (mutant.set_valid),
    .set_column (mutant.set_column), .ev_stall (mutant.ev_stall), .fire (mutant.fire),
    .fire_column (mutant.fire_column), .fire_flip (mutant.fire_flip), .stage (mutant_stage),
    .op_valid (mutant.op_valid), .op_write (mutant.op_write), .op_state (mutant.op_state),
    .op_address (mutant.op_address), .op_subset (mutant.op_subset), .op_parity (mutant.op_parity),
    .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  // NO FAILED LOOKUP
  // The scoreboard never fails a lookup with this code table, as the proof on issue_lanes_no_stall shows, so
  // issue stops only for the hold at an iteration boundary.
  always_comb
    assume (!u_original.waiting);

  // OUTPUTS AGREE
  // After a reset in the middle of a run the mutant's layer number can step while no run is active, and only
  // empty slots carry it. The issue control reads the layer of valid slots only, and nothing outside it reads
  // the layer, so the state memory address is compared with op_valid only.
  function automatic slot_meta_t seen(slot_meta_t slot);
    seen = slot;
    if (!slot.valid)
      seen.layer = '0;
  endfunction

  function automatic outputs_t used(outputs_t outputs);
    used = outputs;
    if (!outputs.op_valid)
      used.op_address = '0;
  endfunction

  (* keep *) logic outputs_differ;

  always_comb begin
    outputs_differ = used(mutant) != used(original);
    for (int s = 0; s < 7; s++)
      outputs_differ |= seen(mutant_stage[s]) != seen(original_stage[s]);
  end

  always_comb
    assert (!outputs_differ);

  // INDUCTION STRENGTHENING
  // The layer number changes only at a layer's last edge. Issue stops only for the hold, while the third slot of
  // the next iteration waits in stage A, or at a kill, which leaves the number alone in both.
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  function automatic logic consistent(slot_meta_t slot);
    return !slot.valid
           || (slot.slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(slot.layer) + SLOT_BITS'(slot.edge_index)
               && slot.layer_last == (slot.edge_index == EDGE_BITS'(ROW_WEIGHT - 1))
               && slot.layer <= LAYER_BITS'(LAYERS - 1) && slot.edge_index <= EDGE_BITS'(ROW_WEIGHT - 1));
  endfunction

  function automatic logic [SLOT_BITS-1:0] following(logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  function automatic logic last_slot(slot_meta_t slot);
    return slot.valid && slot.slot == LAST_SLOT;
  endfunction

  logic [3:0] last_slots;

  always_comb begin
    last_slots = 4'(u_original.a_valid && u_original.a_slot == LAST_SLOT);
    last_slots += 4'(last_slot(u_original.b_meta)) + 4'(last_slot(u_original.c_meta));
    for (int k = 0; k < 7; k++)
      last_slots += 4'(last_slot(u_original.stage[k]));
  end

  slot_meta_t b;
  slot_meta_t c;
  logic       issue_idle;
  (* keep *) logic layers_differ;

  assign b = u_original.b_meta;
  assign c = u_original.c_meta;
  assign issue_idle = !original.active & !original.fire;

  assign layers_differ = u_original.a_valid & (u_mutant.a_layer != u_original.a_layer);

  always_comb begin
    assert (u_mutant.a_valid == u_original.a_valid);
    assert (u_mutant.a_slot == u_original.a_slot);
    assert (u_mutant.rom_slot == u_original.rom_slot);
    assert (u_original.rom_slot == u_original.a_slot);
    assert (u_mutant.a_edge == u_original.a_edge);
    assert (!u_original.a_valid || u_mutant.a_layer == u_original.a_layer);
    assert (!u_original.stall_q);
    assert (u_mutant.a_iteration == u_original.a_iteration);
    assert (u_mutant.a_parity == u_original.a_parity);
    assert (u_mutant.kind_q == u_original.kind_q);
    assert (u_mutant.max_iter_q == u_original.max_iter_q);
    assert (u_mutant.fixed_q == u_original.fixed_q);
    assert (seen(u_mutant.b_meta) == seen(u_original.b_meta));
    assert (seen(u_mutant.c_meta) == seen(u_original.c_meta));
    assert (u_mutant.c_ok == u_original.c_ok);
    assert (u_mutant.stall_q == u_original.stall_q);
    assert (u_mutant.hold_q == u_original.hold_q);
    assert (u_mutant.prefetch_count == u_original.prefetch_count);
    assert (u_mutant.store_count == u_original.store_count);
    assert (u_mutant.iteration_bad == u_original.iteration_bad);
    assert (u_mutant.flip_bad == u_original.flip_bad);
    assert (u_mutant.decided_q == u_original.decided_q);
    assert (u_mutant.good_q == u_original.good_q);
    assert (u_mutant.decided_iteration_q == u_original.decided_iteration_q);
    assert (u_mutant.decode_q == u_original.decode_q);
    assert (u_mutant.decision_pending == u_original.decision_pending);
    assert (u_mutant.fired_q == u_original.fired_q);
    assert (u_mutant.gap_odd_q == u_original.gap_odd_q);

    // slot fields agree with each other
    assert (u_original.a_slot <= LAST_SLOT);
    assert (consistent(u_original.b_meta));
    assert (consistent(u_original.c_meta));
    for (int k = 0; k < 7; k++)
      assert (consistent(u_original.stage[k]));
    assert (!u_original.a_valid
            || (u_original.a_slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(u_original.a_layer) + SLOT_BITS'(u_original.a_edge)
                && u_original.a_layer <= LAYER_BITS'(LAYERS - 1) && u_original.a_edge <= EDGE_BITS'(ROW_WEIGHT - 1)));

    // slots A, B and C follow each other, across an iteration's end too
    assert (!b.valid || u_original.a_slot == following(b.slot));
    assert (!b.valid || u_original.a_iteration == b.iteration + ITER_BITS'(b.slot == LAST_SLOT));
    assert (!(b.valid && c.valid) || b.slot == following(c.slot));
    assert (!(b.valid && c.valid) || b.iteration == c.iteration + ITER_BITS'(c.slot == LAST_SLOT));
    assert (!(c.valid && !b.valid) || (c.slot == LAST_SLOT && !u_original.a_valid));
    assert (!b.valid || b.slot == LAST_SLOT || u_original.a_valid);
    assert (!(b.valid && b.slot == LAST_SLOT)
            || u_original.a_valid == (u_original.kind_q == RUN_DECODE && b.iteration < u_original.max_iter_q));
    assert (!(c.valid && c.slot == LAST_SLOT)
            || b.valid == (u_original.kind_q == RUN_DECODE && c.iteration < u_original.max_iter_q));
    assert (!u_original.a_valid || u_original.a_iteration != '0);

    // a hold or a stall keeps a slot waiting in stage C
    assert (u_original.hold_q <= 3'd4);
    assert (u_original.hold_q == '0 || !u_original.a_valid || (c.valid && c.slot == '0));
    assert (!u_original.stall_q || c.valid);
    for (int h = 1; h <= 4; h++)
      assert (u_original.hold_q != 3'(h)
              || (u_original.stage[4-h].valid && u_original.stage[4-h].decode && u_original.stage[4-h].slot == LAST_SLOT));
    assert (!u_original.decided_q || u_original.hold_q == '0);

    // one last slot at a time, and the slot counter only a few slots past it
    assert (last_slots <= 4'd1);
    for (int k = 0; k < 7; k++)
      assert (!last_slot(u_original.stage[k]) || !u_original.a_valid || u_original.a_slot <= SLOT_BITS'(k + 2));
    assert (!u_original.decided_q || last_slot(u_original.stage[6]));
    assert (u_original.hold_q == '0 || !u_original.stall_q);

    // every valid slot belongs to the run that the settings describe
    assert (!b.valid || b.decode == (u_original.kind_q == RUN_DECODE));
    assert (!c.valid || c.decode == (u_original.kind_q == RUN_DECODE));
    for (int k = 0; k < 7; k++)
      assert (!u_original.stage[k].valid || u_original.stage[k].decode == (u_original.kind_q == RUN_DECODE));

    // runs start only while the issue control is idle
    assert (!u_sequencer.cmd_ready_q || issue_idle);
    assert (!u_sequencer.rpl_valid_q || issue_idle);
    assert (u_sequencer.state_q != 4'd1 || issue_idle);                                  // LOAD
    assert (!run_start || issue_idle);
    assert (!run_start || u_sequencer.state_q == 4'd2 || u_sequencer.state_q == 4'd4
            || u_sequencer.state_q == 4'd6);                                                // DECODE, PARITY, RANK
  end

endmodule
