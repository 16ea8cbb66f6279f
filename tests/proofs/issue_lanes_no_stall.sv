module issue_lanes_no_stall
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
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
  input  logic                  rank_active,      // ranking
  input  logic                  pass_found,
  input  logic [3:0]            cand_count,
  input  logic                  unl_done,
  input  logic                  layer_bad,
  input  logic                  flip_diff
);

  // SEQUENCER, ISSUE CONTROL, SCOREBOARD AND WRITE-BACK
  logic                  write_idle;
  logic                  run_start;
  run_kind_t             run_kind;
  logic [ITER_BITS-1:0]  run_max_iter;
  logic                  run_fixed;
  logic                  run_done;
  logic                  run_success;
  logic [ITER_BITS-1:0]  run_iterations;
  logic                  issue_active;
  logic [COL_BITS-1:0]   lookup_column;
  logic                  lookup_busy;
  logic                  set_valid;
  logic [COL_BITS-1:0]   set_column;
  logic                  clear_valid;
  logic [COL_BITS-1:0]   clear_column;
  logic                  any_pending;
  logic                  back_active;
  slot_meta_t            stage [7];

  assign write_idle = !issue_active & !back_active & !any_pending & !rank_active;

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
    .done_iterations (run_iterations), .active (issue_active),
    .lookup_column (lookup_column), .lookup_busy (lookup_busy), .set_valid (set_valid),
    .set_column (set_column), .ev_stall (), .fire (), .fire_column (), .fire_flip (), .stage (stage),
    .op_valid (), .op_write (), .op_state (), .op_address (), .op_subset (), .op_parity (),
    .layer_bad (layer_bad), .flip_diff (flip_diff)
  );

  ldpc_scoreboard u_scoreboard (
    .clk (clk), .rst_n (rst_n), .set_valid (set_valid), .set_column (set_column),
    .clear_valid (clear_valid), .clear_column (clear_column), .lookup_column (lookup_column),
    .lookup_busy (lookup_busy), .any_pending (any_pending)
  );

  ldpc_writeback u_writeback (
    .clk (clk), .rst_n (rst_n), .finished (stage[5]), .fifo_read_next (), .fifo_odd_next (),
    .new_edge_next (), .new_pass_next (), .add_pass_next (), .rotate_shift (), .rank_read_next (),
    .rank_read_column (), .clear_valid (clear_valid), .clear_column (clear_column), .write_valid (),
    .write_column (), .rank_valid (), .rank_column (), .active (back_active)
  );

  // NO FAILED LOOKUP
  always_comb
    assert (!u_issue.waiting);

  // INDUCTION STRENGTHENING
  // A column is pending from the set of its slot until the write-back clears it. The pending slots form a
  // window from the oldest slot not yet cleared to the youngest slot set, at most 32 slots long, and with this
  // code table two slots of one column are at least 47 slots apart, so the slot looked up is never pending.
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic [EDGE_BITS-1:0]  edge_index;
    logic                  decode;
    logic                  rank;
    logic [COL_BITS-1:0]   column;
    logic [SHIFT_BITS-1:0] shift;
  } edge_meta_t;

  function automatic logic [SLOT_BITS-1:0] following(logic [SLOT_BITS-1:0] slot);
    return (slot == LAST_SLOT) ? '0 : slot + SLOT_BITS'(1);
  endfunction

  // slots from one to another, across an iteration's end
  function automatic logic [SLOT_BITS-1:0] distance(logic [SLOT_BITS-1:0] from, logic [SLOT_BITS-1:0] to);
    return (to >= from) ? to - from : to + SLOT_BITS'(SLOTS) - from;
  endfunction

  function automatic logic consistent(slot_meta_t slot);
    return !slot.valid
           || (slot.slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(slot.layer) + SLOT_BITS'(slot.edge_index)
               && slot.layer_first == (slot.edge_index == '0)
               && slot.layer_last == (slot.edge_index == EDGE_BITS'(ROW_WEIGHT - 1))
               && slot.layer <= LAYER_BITS'(LAYERS - 1) && slot.edge_index <= EDGE_BITS'(ROW_WEIGHT - 1));
  endfunction

  function automatic logic last_slot(slot_meta_t slot);
    return slot.valid && slot.slot == LAST_SLOT;
  endfunction

  // the columns of the code table
  logic [COL_BITS-1:0] table_column [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_table
    ldpc_schedule_rom u_rom (
      .slot (SLOT_BITS'(s)), .column (table_column[s]), .shift (), .first_read (), .last_read ()
    );
  end

  // the window of pending slots
  slot_meta_t            b;
  slot_meta_t            c;
  edge_meta_t            writes [4];              // oldest first: rotate, add, new, sequence
  logic                  window_valid;
  logic [SLOT_BITS-1:0]  window_first;
  logic [SLOT_BITS-1:0]  window_last;
  logic                  stage_any;
  logic                  write_any;
  logic [COLUMNS-1:0]    window_columns;
  logic                  issue_idle;
  logic [3:0]            last_slots;

  assign b = u_issue.b_meta;
  assign c = u_issue.c_meta;
  assign writes[0] = u_writeback.rotate_q;
  assign writes[1] = u_writeback.add_q;
  assign writes[2] = u_writeback.new_q;
  assign writes[3] = u_writeback.sequence_q;
  assign issue_idle = !issue_active & !u_issue.fire;

  always_comb begin
    stage_any = 1'b0;
    window_last = '0;
    for (int k = 6; k >= 2; k--)
      if (stage[k].valid && stage[k].decode) begin
        stage_any = 1'b1;
        window_last = stage[k].slot;
      end
    write_any = 1'b0;
    window_first = '0;
    for (int k = 3; k >= 0; k--)
      if (writes[k].valid && writes[k].decode) begin
        write_any = 1'b1;
        window_first = writes[k].slot;
      end
    if (!write_any)
      for (int k = 2; k <= 6; k++)
        if (stage[k].valid && stage[k].decode)
          window_first = stage[k].slot - SLOT_BITS'(stage[k].edge_index);
    if (!stage_any)
      for (int k = 0; k <= 3; k++)
        if (writes[k].valid && writes[k].decode)
          window_last = writes[k].slot - SLOT_BITS'(writes[k].edge_index) + SLOT_BITS'(ROW_WEIGHT - 1);
    window_valid = stage_any | write_any;
    window_columns = '0;
    for (int s = 0; s < SLOTS; s++)
      if (window_valid && distance(window_first, SLOT_BITS'(s)) <= distance(window_first, window_last))
        window_columns[table_column[s]] = 1'b1;
  end

  // a slot before an iteration's last always has a younger one behind it
  logic younger [7];
  logic none_younger [7];                         // stages younger than this one are empty
  logic none_between [7][7];

  always_comb begin
    none_younger[0] = 1'b1;
    for (int k = 1; k < 7; k++)
      none_younger[k] = none_younger[k-1] & !stage[k-1].valid;
    for (int j = 0; j < 7; j++)
      for (int k = 0; k < 7; k++) begin
        none_between[j][k] = 1'b1;
        for (int i = 0; i < 7; i++)
          if (i > j && i < k && stage[i].valid)
            none_between[j][k] = 1'b0;
      end
  end

  always_comb begin
    younger[0] = c.valid | b.valid | u_issue.a_valid;
    for (int k = 1; k < 7; k++)
      younger[k] = younger[k-1] | stage[k-1].valid;
  end

  always_comb begin
    last_slots = 4'(u_issue.a_valid && u_issue.a_slot == LAST_SLOT);
    last_slots += 4'(last_slot(b)) + 4'(last_slot(c));
    for (int k = 0; k < 7; k++)
      last_slots += 4'(last_slot(stage[k]));
  end

  always_comb begin
    // pending columns lie in the window, which stays short and ahead of the slots looked up
    assert ((u_scoreboard.pending_q & ~window_columns) == '0);
    assert (!window_valid || distance(window_first, window_last) <= SLOT_BITS'(31));
    for (int k = 0; k < 7; k++)
      assert (!(c.valid && stage[k].valid && none_younger[k])
              || (c.slot == following(stage[k].slot)
                  && c.iteration == stage[k].iteration + ITER_BITS'(stage[k].slot == LAST_SLOT)
                  && (stage[k].slot == LAST_SLOT ? k <= 4 && u_issue.hold_q == 3'(4 - k) : k == 0)));
    for (int k = 1; k < 7; k++)
      for (int j = 0; j < k; j++)
        assert (!(stage[j].valid && stage[k].valid && none_between[j][k])
                || (stage[j].slot == following(stage[k].slot)
                    && stage[j].iteration == stage[k].iteration + ITER_BITS'(stage[k].slot == LAST_SLOT)
                    && k == j + ((stage[k].slot == LAST_SLOT) ? 1 + HOLD_CYCLES : 1)));
    for (int w = 0; w < 4; w++)
      for (int k = 0; k < 7; k++)
        assert (!(writes[w].valid && writes[w].decode && stage[k].valid)
                || (distance(writes[w].slot, stage[k].slot) <= SLOT_BITS'(33 - w - k)
                    && (stage[k].slot < writes[w].slot || distance(writes[w].slot, stage[k].slot) == SLOT_BITS'(33 - w - k))
                    && distance(writes[w].slot, stage[k].slot) + SLOT_BITS'(writes[w].edge_index)
                       >= SLOT_BITS'(k < 6 ? ROW_WEIGHT : ROW_WEIGHT - 1)));
    for (int w = 0; w < 3; w++)
      for (int k = 0; k < 7; k++)
        assert (!(writes[w].valid && writes[w].decode && !writes[3].valid && stage[k].valid)
                || distance(writes[w].slot - SLOT_BITS'(writes[w].edge_index), stage[k].slot)
                   <= SLOT_BITS'(k < 6 ? 2 * ROW_WEIGHT + 4 - k : 2 * ROW_WEIGHT - 2));
    assert (!(c.valid && !stage_any) || !window_valid || !stage[0].valid && !stage[1].valid);
    for (int k = 0; k < 7; k++)
      assert (!stage[k].valid || stage[k].slot == LAST_SLOT || younger[k]);

    // columns are those of the code table
    assert (u_issue.rom_slot == u_issue.a_slot);
    assert (!b.valid || b.column == table_column[b.slot]);
    assert (!c.valid || c.column == table_column[c.slot]);
    for (int k = 0; k < 7; k++)
      assert (!stage[k].valid || stage[k].column == table_column[stage[k].slot]);
    for (int w = 0; w < 3; w++)
      assert (!(writes[w].valid && writes[w].decode) || writes[w].column == table_column[writes[w].slot]);

    // the write-back takes consecutive slots of one layer
    for (int w = 0; w < 4; w++)
      assert (!(writes[w].valid && writes[w].decode)
              || (writes[w].edge_index <= EDGE_BITS'(ROW_WEIGHT - 1) && writes[w].slot <= LAST_SLOT
                  && writes[w].slot >= SLOT_BITS'(writes[w].edge_index)
                  && (writes[w].slot - SLOT_BITS'(writes[w].edge_index)) % SLOT_BITS'(ROW_WEIGHT) == '0));
    for (int w = 1; w < 4; w++)
      assert (!(writes[w].valid && writes[w].decode && writes[w-1].valid && writes[w-1].decode)
              || writes[w].slot == following(writes[w-1].slot));
    for (int w = 0; w < 4; w++)
      assert (!writes[w].valid || writes[w].decode == (u_issue.kind_q == RUN_DECODE) || !issue_active);
    for (int w = 0; w < 4; w++)
      assert (!(writes[w].valid && writes[w].decode) || stage_any || writes[w].edge_index >= EDGE_BITS'(ROW_WEIGHT - 4)
              || writes[w].slot - SLOT_BITS'(writes[w].edge_index) == SLOT_BITS'(SLOTS - ROW_WEIGHT));

    // slot fields agree with each other
    assert (u_issue.a_slot <= LAST_SLOT);
    assert (consistent(b));
    assert (consistent(c));
    for (int k = 0; k < 7; k++)
      assert (consistent(stage[k]));
    assert (!u_issue.a_valid
            || (u_issue.a_slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(u_issue.a_layer) + SLOT_BITS'(u_issue.a_edge)
                && u_issue.a_layer <= LAYER_BITS'(LAYERS - 1) && u_issue.a_edge <= EDGE_BITS'(ROW_WEIGHT - 1)));

    // slots A, B and C follow each other, across an iteration's end too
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
    assert (!u_issue.a_valid || u_issue.a_iteration != '0);

    // a hold keeps a slot waiting in stage C
    assert (u_issue.hold_q <= 3'd4);
    assert (u_issue.hold_q == '0 || !u_issue.a_valid || (c.valid && c.slot == '0));
    for (int h = 1; h <= 4; h++)
      assert (u_issue.hold_q != 3'(h)
              || (stage[4-h].valid && stage[4-h].decode && stage[4-h].slot == LAST_SLOT));
    assert (!u_issue.decided_q || u_issue.hold_q == '0);
    for (int h = 1; h <= 4; h++)
      assert (u_issue.hold_q != 3'(h) || stage[4-h].iteration < u_issue.max_iter_q);
    for (int k = 0; k < 7; k++)
      assert (!(stage[k].valid && stage[k].decode)
              || (stage[k].iteration != '0 && (stage[k].iteration <= u_issue.max_iter_q || stage[k].iteration == ITER_BITS'(1))));
    assert (!(c.valid && c.decode) || (c.iteration != '0 && (c.iteration <= u_issue.max_iter_q || c.iteration == ITER_BITS'(1))));
    assert (!u_issue.stall_q);

    // one last slot at a time, and the slot counter only a few slots past it
    assert (last_slots <= 4'd1);
    for (int k = 0; k < 7; k++)
      assert (!last_slot(stage[k]) || !u_issue.a_valid || u_issue.a_slot <= SLOT_BITS'(k + 2));
    assert (!u_issue.decided_q || last_slot(stage[6]));

    // slots issued after an iteration's last slot are fresh, so that a kill drops them
    for (int k = 1; k < 7; k++)
      for (int j = 0; j < k; j++)
        assert (!last_slot(stage[k]) || !stage[j].valid || stage[j].fresh);
    for (int k = 0; k < 6; k++)
      assert (!(last_slot(stage[k]) && stage[k].decode) || stage[k].iteration >= u_issue.max_iter_q
              || u_issue.decision_pending);
    assert (!u_issue.decision_pending || u_issue.kind_q == RUN_DECODE);

    // every valid slot belongs to the run that the settings describe
    assert (!b.valid || b.decode == (u_issue.kind_q == RUN_DECODE));
    assert (!c.valid || c.decode == (u_issue.kind_q == RUN_DECODE));
    for (int k = 0; k < 7; k++)
      assert (!stage[k].valid || stage[k].decode == (u_issue.kind_q == RUN_DECODE));

    // runs start only while the issue control and the write-back are idle
    assert (!u_sequencer.cmd_ready_q || (issue_idle && !back_active && !any_pending));
    assert (!u_sequencer.rpl_valid_q || (issue_idle && !back_active && !any_pending));
    assert (u_sequencer.state_q != 4'd1 || (issue_idle && !back_active && !any_pending));   // LOAD
    assert (!run_start || (issue_idle && !back_active && !any_pending));
    assert (!run_start || u_sequencer.state_q == 4'd2 || u_sequencer.state_q == 4'd4
            || u_sequencer.state_q == 4'd6);                                                // DECODE, PARITY, RANK
  end

endmodule
