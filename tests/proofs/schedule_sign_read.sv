module schedule_sign_read
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
#(
  parameter int LANE = 45
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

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

  // MEMORY WRITE DATA AND LANE DATA LEFT FREE
  input  logic [Z*8-1:0]              sign_buffers,
  input  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] store_data,
  input  logic [Z*STATE_BITS-1:0]     old_states,
  input  logic [Z*APP_BITS-1:0]       app,
  input  logic [EDGE_BITS-1:0]        new_edge_next,
  input  logic                        new_pass_next,
  input  logic                        add_pass_next,
  input  logic [Z*STATE_BITS-1:0]     fin_states,
  input  logic [Z*APP_BITS-1:0]       q_back,

  // MACRO WORD MODEL
  input  logic [7:0]                  tracked,
  input  logic [CHECK_GROUPS-1:0][127:0] other
);

  localparam int G = LANE / (Z / 8);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // SEQUENCER AND ISSUE CONTROL, ORIGINAL AND MUTANT
  logic                  write_idle;
  logic                  start;
  run_kind_t             kind;
  logic [ITER_BITS-1:0]  max_iter;
  logic                  fixed_iter;
  slot_meta_t            stage [7];
  logic                  op_valid;
  logic                  op_write;
  logic                  op_state;
  logic [7:0]            op_address;
  logic [1:0]            op_subset;
  logic                  op_parity;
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

  assign write_idle = !active & others_idle;

  ldpc_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_ready (), .cmd_tag (cmd_tag), .cmd_max_iter (cmd_max_iter),
    .cmd_fixed_iter (cmd_fixed_iter), .cmd_no_trials (cmd_no_trials),
    .sts_valid (), .sts_ready (sts_ready), .sts_tag (), .sts_result (), .sts_trial (), .sts_iterations (),
    .rpl_valid (), .rpl_ready (rpl_ready), .cfg_valid (cfg_valid), .cfg_trial_limit (cfg_trial_limit),
    .load_start (), .load_open (), .load_tag (), .load_done (load_done), .load_error (load_error),
    .write_idle (write_idle), .run_start (start), .run_kind (kind), .run_max_iter (max_iter),
    .run_fixed (fixed_iter), .run_done (done), .run_success (done_success),
    .run_iterations (done_iterations), .list_clear (), .pass_start (), .pass_append (),
    .pass_found (pass_found), .cand_count (cand_count), .clear_read (), .clear_write (), .pin_valid (),
    .pin_negative (), .unload_start (), .unl_tag (), .unl_done (unl_done)
  );

  ldpc_issue u_original (
    .clk (clk), .rst_n (rst_n), .start (start), .kind (kind), .max_iter (max_iter), .fixed_iter (fixed_iter),
    .done (done), .done_success (done_success), .done_iterations (done_iterations), .active (active),
    .lookup_column (lookup_column), .lookup_busy (lookup_busy), .set_valid (set_valid),
    .set_column (set_column), .ev_stall (ev_stall), .fire (fire), .fire_column (fire_column),
    .fire_flip (fire_flip), .stage (stage), .op_valid (op_valid), .op_write (op_write), .op_state (op_state),
    .op_address (op_address), .op_subset (op_subset), .op_parity (op_parity), .layer_bad (layer_bad),
    .flip_diff (flip_diff)
  );

  slot_meta_t            mutant_stage [7];
  logic                  mutant_op_valid;
  logic                  mutant_op_write;
  logic                  mutant_op_state;
  logic [7:0]            mutant_op_address;
  logic [1:0]            mutant_op_subset;
  logic                  mutant_op_parity;
  logic                  mutant_done;
  logic                  mutant_done_success;
  logic [ITER_BITS-1:0]  mutant_done_iterations;
  logic                  mutant_active;
  logic [COL_BITS-1:0]   mutant_lookup_column;
  logic                  mutant_set_valid;
  logic [COL_BITS-1:0]   mutant_set_column;
  logic                  mutant_ev_stall;
  logic                  mutant_fire;
  logic [COL_BITS-1:0]   mutant_fire_column;
  logic                  mutant_fire_flip;

  ldpc_issue_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .kind (kind), .max_iter (max_iter), .fixed_iter (fixed_iter),
    .done (mutant_done), .done_success (mutant_done_success), .done_iterations (mutant_done_iterations),
    .active (mutant_active), .lookup_column (mutant_lookup_column), .lookup_busy (lookup_busy),
    .set_valid (mutant_set_valid), .set_column (mutant_set_column), .ev_stall (mutant_ev_stall),
    .fire (mutant_fire), .fire_column (mutant_fire_column), .fire_flip (mutant_fire_flip),
    .stage (mutant_stage), .op_valid (mutant_op_valid), .op_write (mutant_op_write),
    .op_state (mutant_op_state), .op_address (mutant_op_address), .op_subset (mutant_op_subset),
    .op_parity (mutant_op_parity), .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  // STATE MEMORIES
  logic                  sign_load_next;
  logic [Z*4-1:0]        sign_words;
  logic                  prefetch_next;
  logic [1:0]            prefetch_subset_next;
  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] prefetch_data;

  ldpc_state_memory u_original_memory (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .op_valid (op_valid), .op_write (op_write),
    .op_state (op_state), .op_address (op_address), .op_subset (op_subset), .op_parity (op_parity),
    .sign_buffers (sign_buffers), .store_data (store_data), .sign_load_next (sign_load_next),
    .sign_words (sign_words), .prefetch_next (prefetch_next), .prefetch_subset_next (prefetch_subset_next),
    .prefetch_data (prefetch_data)
  );

  logic                  mutant_sign_load_next;
  logic [Z*4-1:0]        mutant_sign_words;
  logic                  mutant_prefetch_next;
  logic [1:0]            mutant_prefetch_subset_next;
  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] mutant_prefetch_data;

  ldpc_state_memory u_mutant_memory (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .op_valid (mutant_op_valid), .op_write (mutant_op_write),
    .op_state (mutant_op_state), .op_address (mutant_op_address), .op_subset (mutant_op_subset),
    .op_parity (mutant_op_parity), .sign_buffers (sign_buffers), .store_data (store_data),
    .sign_load_next (mutant_sign_load_next), .sign_words (mutant_sign_words),
    .prefetch_next (mutant_prefetch_next), .prefetch_subset_next (mutant_prefetch_subset_next),
    .prefetch_data (mutant_prefetch_data)
  );

  // Each macro keeps the word at one free address, fixed for the run and zero at the start in both copies,
  // and a read of any other address returns the same free word in both. Both copies take the same writes,
  // so a read of one address in one cycle agrees, and with the address free the proof covers every word.
  logic [7:0] tracked_q;
  logic       started_q;

  always_ff @(posedge clk) begin
    tracked_q <= tracked;
    started_q <= 1'b1;
  end

  always_comb assume (!started_q || tracked == tracked_q);

  for (genvar g = 0; g < CHECK_GROUPS; g++) begin : g_model
    assign u_original_memory.g_macro[g].u_ram.u_macro.tracked = tracked;
    assign u_mutant_memory.g_macro[g].u_ram.u_macro.tracked = tracked;
    assign u_original_memory.g_macro[g].u_ram.u_macro.other = other[g];
    assign u_mutant_memory.g_macro[g].u_ram.u_macro.other = other[g];

    always_comb
      assert (u_mutant_memory.g_macro[g].u_ram.u_macro.word == u_original_memory.g_macro[g].u_ram.u_macro.word);
  end

  // LANES
  // The design's lane array runs on the original memory. The mutant's lane sits beside lane LANE on the
  // array's group registers, with its own load register behind the mutant memory. Every lane takes the
  // same loads and uses, so one lane stands for all of them.
  logic [Z*STATE_BITS-1:0] accumulators;
  logic [Z*APP_BITS-1:0]   fifo_data;
  logic [Z*8-1:0]          lane_sign_buffers;
  logic [Z*APP_BITS-1:0]   app_new;

  ldpc_lane_array u_lanes (
    .clk (clk), .rst_n (rst_n), .old_next (stage[2]), .sub_next (stage[3]), .min_next (stage[4]),
    .sign_load_next (sign_load_next), .sign_words (sign_words), .old_states (old_states), .app (app),
    .layer_bad (), .accumulators (accumulators), .fifo_data (fifo_data), .sign_buffers (lane_sign_buffers),
    .new_edge_next (new_edge_next), .new_pass_next (new_pass_next), .add_pass_next (add_pass_next),
    .fin_states (fin_states), .q_back (q_back), .app_new (app_new)
  );

  logic mutant_sign_load_q;

  always_ff @(posedge clk)
    if (!rst_n)
      mutant_sign_load_q <= 1'b0;
    else
      mutant_sign_load_q <= mutant_sign_load_next;

  logic [STATE_BITS-1:0] mutant_accumulator;
  logic [APP_BITS-1:0]   mutant_fifo_data;
  logic [7:0]            mutant_lane_buffers;
  logic [APP_BITS-1:0]   mutant_app_new;
  logic                  mutant_parity;

  ldpc_lane u_mutant_lane (
    .clk          (clk),
    .old_edge     (u_lanes.old_edge_q[G]),
    .old_slot     (u_lanes.old_slot_q[G]),
    .old_valid    (u_lanes.old_valid_q[G]),
    .old_state    (old_states[LANE*STATE_BITS +: STATE_BITS]),
    .sign_load    (mutant_sign_load_q),
    .sign_word    (mutant_sign_words[LANE*4 +: 4]),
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
    .sign_buffers (mutant_lane_buffers),
    .new_edge     (u_lanes.new_edge_q[G]),
    .new_pass     (u_lanes.new_pass_q[G]),
    .fin_state    (fin_states[LANE*STATE_BITS +: STATE_BITS]),
    .add_pass     (u_lanes.add_pass_q[G]),
    .q_back       (q_back[LANE*APP_BITS +: APP_BITS]),
    .app_new      (mutant_app_new)
  );

  // OUTPUTS AGREE
  // The issue control's own outputs, the lane beside its copy, and the state memory's prefetch as the
  // register file takes it, one cycle after prefetch_next. An empty slot can carry old_valid into the lanes
  // after a run start at a reset edge, so fifo_data is compared only where the FIFO writes it (stage 5).
  logic prefetch_take_q;

  always_ff @(posedge clk)
    if (!rst_n)
      prefetch_take_q <= 1'b0;
    else
      prefetch_take_q <= prefetch_next;

  (* keep *) logic reads_differ;
  (* keep *) logic outputs_differ;

  assign reads_differ = u_mutant.sign_read != u_original.sign_read;
  assign outputs_differ = mutant_done != done || mutant_done_success != done_success
                          || mutant_done_iterations != done_iterations || mutant_active != active
                          || mutant_lookup_column != lookup_column || mutant_set_valid != set_valid
                          || mutant_set_column != set_column || mutant_ev_stall != ev_stall
                          || mutant_fire != fire || mutant_fire_column != fire_column
                          || mutant_fire_flip != fire_flip || mutant_stage != stage
                          || mutant_prefetch_next != prefetch_next
                          || mutant_prefetch_subset_next != prefetch_subset_next
                          || (prefetch_take_q && mutant_prefetch_data != prefetch_data)
                          || mutant_accumulator != accumulators[LANE*STATE_BITS +: STATE_BITS]
                          || (u_lanes.min_valid_q[G] && mutant_fifo_data != fifo_data[LANE*APP_BITS +: APP_BITS])
                          || mutant_lane_buffers != lane_sign_buffers[LANE*8 +: 8]
                          || mutant_app_new != app_new[LANE*APP_BITS +: APP_BITS]
                          || mutant_parity != u_lanes.lane_parity[LANE];

  always_comb assert (!outputs_differ);

`ifndef OUTPUTS_ONLY
  // INDUCTION STRENGTHENING
  // load[0] to load[3] follow the design's sign read from issue to the lane's load register. The mutant
  // loads there too, so a buffer that differs is loaded again before a slot with R_old reaches the lane.
  slot_meta_t a;
  slot_meta_t b;
  slot_meta_t c;
  logic [3:0] load;
  logic       last_b;
  logic       last_c;
  logic       extra_load;
  logic       buffers_differ;

  assign a = u_original.a_meta;
  assign b = u_original.b_meta;
  assign c = u_original.c_meta;
  assign last_b = b.valid && b.decode && b.slot == LAST_SLOT;
  assign last_c = c.valid && c.decode && c.slot == LAST_SLOT;
  assign load = {u_lanes.sign_load_q[G], sign_load_next, u_original_memory.read_sign_q, u_original.sign_read};
  assign extra_load = (u_mutant.sign_read && !u_original.sign_read)
                      || (u_mutant_memory.read_sign_q && !u_original_memory.read_sign_q)
                      || (mutant_sign_load_next && !sign_load_next)
                      || (mutant_sign_load_q && !u_lanes.sign_load_q[G]);
  assign buffers_differ = u_mutant_lane.old_buffer != u_lanes.g_lane[LANE].u_lane.old_buffer;

  // The slot invariants follow issue_lanes_slot.sv.
  function automatic logic consistent(slot_meta_t slot);
    return !slot.valid
           || (slot.slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(slot.layer) + SLOT_BITS'(slot.edge_index)
               && slot.layer_last == (slot.edge_index == EDGE_BITS'(ROW_WEIGHT - 1))
               && slot.layer <= LAYER_BITS'(LAYERS - 1) && slot.edge_index <= EDGE_BITS'(ROW_WEIGHT - 1)
               && slot.old_valid == (slot.decode && slot.iteration != ITER_BITS'(1)));
  endfunction

  function automatic logic [SLOT_BITS-1:0] following(logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  function automatic logic last_slot(slot_meta_t slot);
    return slot.valid && slot.slot == LAST_SLOT;
  endfunction

  logic [3:0] last_slots;
  logic       issue_idle;

  assign issue_idle = !active & !fire;

  always_comb begin
    last_slots = 4'(u_original.a_valid && u_original.a_slot == LAST_SLOT);
    last_slots += 4'(last_slot(b)) + 4'(last_slot(c));
    for (int k = 0; k < 7; k++)
      last_slots += 4'(last_slot(stage[k]));
  end

  always_comb begin
    // slot fields agree with each other
    assert (u_original.rom_slot == u_original.a_slot);
    assert (u_original.a_slot <= LAST_SLOT);
    assert (consistent(b));
    assert (consistent(c));
    for (int k = 0; k < 7; k++)
      assert (consistent(stage[k]));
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
      assert (u_original.hold_q != 3'(h) || (stage[4-h].valid && stage[4-h].decode && stage[4-h].slot == LAST_SLOT));
    assert (!u_original.decided_q || u_original.hold_q == '0);

    // one last slot at a time, and the slot counter only a few slots past it
    assert (last_slots <= 4'd1);
    for (int k = 0; k < 7; k++)
      assert (!last_slot(stage[k]) || !u_original.a_valid || u_original.a_slot <= SLOT_BITS'(k + 2));
    assert (!u_original.decided_q || last_slot(stage[6]));
    assert (u_original.hold_q == '0 || !u_original.stall_q);

    // every valid slot belongs to the run that the settings describe
    assert (!b.valid || b.decode == (u_original.kind_q == RUN_DECODE));
    assert (!c.valid || c.decode == (u_original.kind_q == RUN_DECODE));
    for (int k = 0; k < 7; k++)
      assert (!stage[k].valid || stage[k].decode == (u_original.kind_q == RUN_DECODE));

    // runs start only while the issue control is idle
    assert (!u_sequencer.cmd_ready_q || issue_idle);
    assert (!u_sequencer.rpl_valid_q || issue_idle);
    assert (u_sequencer.state_q != 4'd1 || issue_idle);                                  // LOAD
    assert (!start || issue_idle);
    assert (!start || u_sequencer.state_q == 4'd2 || u_sequencer.state_q == 4'd4
            || u_sequencer.state_q == 4'd6);                                                // DECODE, PARITY, RANK
  end

  always_comb begin
    // the issue registers agree
    assert (u_mutant.kind_q == u_original.kind_q && u_mutant.max_iter_q == u_original.max_iter_q
            && u_mutant.fixed_q == u_original.fixed_q);
    assert (u_mutant.a_valid == u_original.a_valid && u_mutant.a_slot == u_original.a_slot
            && u_mutant.rom_slot == u_original.rom_slot && u_mutant.a_edge == u_original.a_edge
            && u_mutant.a_layer == u_original.a_layer && u_mutant.a_iteration == u_original.a_iteration
            && u_mutant.a_parity == u_original.a_parity);
    assert (u_mutant.b_meta == u_original.b_meta && u_mutant.c_meta == u_original.c_meta
            && u_mutant.c_ok == u_original.c_ok && u_mutant.stall_q == u_original.stall_q
            && u_mutant.hold_q == u_original.hold_q);
    assert (u_mutant.prefetch_count == u_original.prefetch_count
            && u_mutant.store_count == u_original.store_count);
    assert (u_mutant.iteration_bad == u_original.iteration_bad && u_mutant.flip_bad == u_original.flip_bad
            && u_mutant.decided_q == u_original.decided_q && u_mutant.good_q == u_original.good_q
            && u_mutant.decided_iteration_q == u_original.decided_iteration_q
            && u_mutant.decode_q == u_original.decode_q && u_mutant.decision_pending == u_original.decision_pending
            && u_mutant.fired_q == u_original.fired_q && u_mutant.gap_odd_q == u_original.gap_odd_q);

    // the macros hold the same words and take the same writes
    assert (u_mutant_memory.write_q == u_original_memory.write_q
            && u_mutant_memory.read_state_q == u_original_memory.read_state_q
            && u_mutant_memory.subset_q == u_original_memory.subset_q
            && u_mutant_memory.data_q == u_original_memory.data_q);
    assert (!u_original_memory.enable_q
            || (u_mutant_memory.enable_q && u_mutant_memory.address_q == u_original_memory.address_q));
    assert (!u_original_memory.read_sign_q || u_mutant_memory.read_sign_q);
    assert (!sign_load_next || mutant_sign_load_next);
    assert (!u_lanes.sign_load_q[G] || mutant_sign_load_q);

    // the rest of the lane agrees
    assert (!u_lanes.sub_valid_q[G] || u_mutant_lane.old_negative_q == u_lanes.g_lane[LANE].u_lane.old_negative_q);
    assert (u_mutant_lane.old_magnitude_q == u_lanes.g_lane[LANE].u_lane.old_magnitude_q);
    assert (!u_lanes.min_valid_q[G] || u_mutant_lane.q_q == u_lanes.g_lane[LANE].u_lane.q_q);
    assert (u_mutant_lane.parity_q == u_lanes.g_lane[LANE].u_lane.parity_q);
    assert (u_mutant_lane.sign_buffer_q == u_lanes.g_lane[LANE].u_lane.sign_buffer_q);
    assert (u_mutant_lane.accumulator_q == u_lanes.g_lane[LANE].u_lane.accumulator_q);
    assert (u_mutant_lane.new_magnitude_q == u_lanes.g_lane[LANE].u_lane.new_magnitude_q);
    assert (u_mutant_lane.new_sign_q == u_lanes.g_lane[LANE].u_lane.new_sign_q);

    // a read of both copies returns the same word
    assert (!(sign_load_next || prefetch_next) || u_mutant_memory.read_data == u_original_memory.read_data);
    assert (!(u_lanes.sign_load_q[G] || prefetch_take_q) || u_mutant_memory.read_q == u_original_memory.read_q);

    // the design's own loads follow its sign reads
    for (int k = 1; k < 4; k++)
      assert (!(stage[k].valid && stage[k].decode && stage[k].slot == LAST_SLOT) || load[k]);

    // an extra load has a pass's last slot behind it, and no slot with R_old until the design's next load
    if (extra_load) begin
      assert (!(u_original.a_valid && a.old_valid) && !(b.valid && b.old_valid) && !(c.valid && c.old_valid));
      for (int k = 0; k < 4; k++)
        assert (!(stage[k].valid && stage[k].old_valid));
    end
    if (extra_load || buffers_differ) begin
      assert (!(stage[3].valid && u_lanes.old_valid_q[G]));
      assert (!(stage[2].valid && stage[2].old_valid) || load[3]);
      assert (!(stage[1].valid && stage[1].old_valid) || load[2] || load[3]);
      assert (!(stage[0].valid && stage[0].old_valid) || load[1] || load[2] || load[3]);
      assert (!(c.valid && c.old_valid) || load[0] || load[1] || load[2] || load[3]);
      assert (!(b.valid && b.old_valid) || last_c || load[0] || load[1] || load[2] || load[3]);
      assert (!(u_original.a_valid && a.old_valid) || last_b || last_c || load[0] || load[1] || load[2] || load[3]);
    end
  end

`endif

endmodule
