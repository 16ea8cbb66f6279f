module scoreboard_equivalence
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
    logic                  fifo_read_next;
    logic                  fifo_odd_next;
    logic [EDGE_BITS-1:0]  new_edge_next;
    logic                  new_pass_next;
    logic                  add_pass_next;
    logic [SHIFT_BITS-1:0] rotate_shift;
    logic                  rank_read_next;
    logic [COL_BITS-1:0]   rank_read_column;
    logic                  clear_valid;
    logic [COL_BITS-1:0]   clear_column;
    logic                  write_valid;
    logic [COL_BITS-1:0]   write_column;
    logic                  rank_valid;
    logic [COL_BITS-1:0]   rank_column;
  } writeback_t;

  // SEQUENCER AND ISSUE CONTROL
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
  slot_meta_t            stage [7];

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

  // DESIGN AND MUTANT SCOREBOARD AND WRITE-BACK
  // The design's copies close the loop, and the mutant's take the same inputs.
  writeback_t original;
  writeback_t mutant;
  logic       back_active;
  logic       mutant_active;
  logic       any_pending;
  logic       mutant_busy;
  logic       mutant_pending;
  logic       mutant_idle;

  ldpc_scoreboard u_scoreboard (
    .clk (clk), .rst_n (rst_n), .set_valid (set_valid), .set_column (set_column),
    .clear_valid (original.clear_valid), .clear_column (original.clear_column),
    .lookup_column (lookup_column), .lookup_busy (lookup_busy), .any_pending (any_pending)
  );

  ldpc_scoreboard_mutant u_scoreboard_mutant (
    .clk (clk), .rst_n (rst_n), .set_valid (set_valid), .set_column (set_column),
    .clear_valid (original.clear_valid), .clear_column (original.clear_column),
    .lookup_column (lookup_column), .lookup_busy (mutant_busy), .any_pending (mutant_pending)
  );

  ldpc_writeback u_writeback (
    .clk (clk), .rst_n (rst_n), .finished (stage[5]),
    .fifo_read_next (original.fifo_read_next), .fifo_odd_next (original.fifo_odd_next),
    .new_edge_next (original.new_edge_next), .new_pass_next (original.new_pass_next),
    .add_pass_next (original.add_pass_next), .rotate_shift (original.rotate_shift),
    .rank_read_next (original.rank_read_next), .rank_read_column (original.rank_read_column),
    .clear_valid (original.clear_valid), .clear_column (original.clear_column),
    .write_valid (original.write_valid), .write_column (original.write_column),
    .rank_valid (original.rank_valid), .rank_column (original.rank_column), .active (back_active)
  );

  ldpc_writeback_mutant u_writeback_mutant (
    .clk (clk), .rst_n (rst_n), .finished (stage[5]),
    .fifo_read_next (mutant.fifo_read_next), .fifo_odd_next (mutant.fifo_odd_next),
    .new_edge_next (mutant.new_edge_next), .new_pass_next (mutant.new_pass_next),
    .add_pass_next (mutant.add_pass_next), .rotate_shift (mutant.rotate_shift),
    .rank_read_next (mutant.rank_read_next), .rank_read_column (mutant.rank_read_column),
    .clear_valid (mutant.clear_valid), .clear_column (mutant.clear_column),
    .write_valid (mutant.write_valid), .write_column (mutant.write_column),
    .rank_valid (mutant.rank_valid), .rank_column (mutant.rank_column), .active (mutant_active)
  );

  assign write_idle = !issue_active & !back_active & !any_pending & !rank_active;
  assign mutant_idle = !issue_active & !mutant_active & !mutant_pending & !rank_active;

  // OUTPUTS AGREE
  // The write-back's active is read only in write_idle, which is compared instead. The issue control reads
  // its registered verdict only with a valid slot in c_meta, so lookup_busy is compared only while the slot
  // that it is looked up for is valid.
  logic lookup_valid;

  assign lookup_valid = u_issue.advance ? u_issue.b_meta.valid : u_issue.c_meta.valid;

  always_comb begin
    assert (!lookup_valid || mutant_busy == lookup_busy);
    assert (mutant_idle == write_idle);
    assert (mutant == original);
  end

  // INDUCTION STRENGTHENING
  // Every slot carries its age from the cycle it issued. Stages 0 to 6 hold ages 1 to 7, and the registers
  // below carry stage 6 on to age 35, where the write-back has written it. A read sets its column's bit at
  // age 2 and the write-back clears it at age 34, so the pending bits are exactly the columns of the valid
  // decode slots aged 3 to 34. No column comes back within 47 slots of the code table, so none of them is
  // the column looked up next, and none is in that window twice.
  localparam int OLDEST = 35;

  slot_meta_t older [8:OLDEST];
  slot_meta_t line [1:OLDEST];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 8; d <= OLDEST; d++)
        older[d] <= '0;
    end else begin
      older[8] <= stage[6];
      for (int d = 9; d <= OLDEST; d++)
        older[d] <= older[d-1];
    end
  end

  always_comb begin
    for (int d = 1; d <= 7; d++)
      line[d] = stage[d-1];
    for (int d = 8; d <= OLDEST; d++)
      line[d] = older[d];
  end

  // column of every slot from the schedule ROM
  logic [COL_BITS-1:0] line_column [1:OLDEST];
  logic [COL_BITS-1:0] b_column;
  logic [COL_BITS-1:0] c_column;

  for (genvar d = 1; d <= OLDEST; d++) begin : g_line_rom
    ldpc_schedule_rom u_rom (
      .slot (line[d].slot), .column (line_column[d]), .shift (), .first_read (), .last_read ()
    );
  end

  ldpc_schedule_rom u_b_rom (.slot (u_issue.b_meta.slot), .column (b_column), .shift (), .first_read (), .last_read ());
  ldpc_schedule_rom u_c_rom (.slot (u_issue.c_meta.slot), .column (c_column), .shift (), .first_read (), .last_read ());

  function automatic logic consistent(slot_meta_t slot);
    return !slot.valid
           || (slot.slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(slot.layer) + SLOT_BITS'(slot.edge_index)
               && slot.layer_last == (slot.edge_index == EDGE_BITS'(ROW_WEIGHT - 1))
               && slot.layer <= LAYER_BITS'(LAYERS - 1) && slot.edge_index <= EDGE_BITS'(ROW_WEIGHT - 1));
  endfunction

  function automatic logic next_slot(logic [SLOT_BITS-1:0] younger, logic [ITER_BITS-1:0] younger_iteration,
                                     logic [SLOT_BITS-1:0] elder, logic [ITER_BITS-1:0] elder_iteration);
    return (younger == elder + SLOT_BITS'(1) && younger_iteration == elder_iteration)
           || (elder == SLOT_BITS'(SLOTS - 1) && younger == '0 && younger_iteration == elder_iteration + ITER_BITS'(1));
  endfunction

  function automatic logic same_back(logic valid, logic [SLOT_BITS-1:0] slot, logic [EDGE_BITS-1:0] edge_index,
                                     logic decode, logic rank, slot_meta_t reference);
    return valid == reference.valid
           && (!valid || (slot == reference.slot && edge_index == reference.edge_index
                          && decode == reference.decode && rank == reference.rank));
  endfunction

  logic                      line_empty;
  logic                      everything_idle;
  logic [COLUMNS-1:0]        window;
  logic [SLOT_BITS-1:0]      youngest_slot;
  logic [ITER_BITS-1:0]      youngest_iteration;
  logic                      youngest_decode;
  logic                      youngest_valid;

  always_comb begin
    line_empty = 1'b1;
    for (int d = 1; d <= OLDEST; d++)
      line_empty &= !line[d].valid;
    everything_idle = line_empty & !issue_active & !back_active & !any_pending
                      & !u_issue.b_meta.valid & !u_issue.c_meta.valid & !u_issue.a_valid;

    window = '0;
    for (int d = 3; d <= OLDEST - 1; d++)
      if (line[d].valid && line[d].decode)
        window[line[d].column] = 1'b1;

    youngest_valid = 1'b0;
    youngest_slot = '0;
    youngest_iteration = '0;
    youngest_decode = 1'b0;
    for (int d = OLDEST; d >= 1; d--)
      if (line[d].valid) begin
        youngest_valid = 1'b1;
        youngest_slot = line[d].slot;
        youngest_iteration = line[d].iteration;
        youngest_decode = line[d].decode;
      end
  end

  always_comb begin
    // the design never holds issue on the scoreboard
    assert (!lookup_valid || !lookup_busy);
    assert (!u_issue.c_meta.valid || u_issue.c_ok);
    assert (!u_issue.stall_q);

    // pending bits are the window, and the mutant's are among them
    assert (u_scoreboard.pending_q == window);
    assert ((u_scoreboard_mutant.pending_q & ~u_scoreboard.pending_q) == '0);

    // slots hold their own fields and ROM column
    for (int d = 1; d <= OLDEST; d++) begin
      assert (consistent(line[d]));
      assert (!line[d].valid || line[d].column == line_column[d]);
    end
    assert (consistent(u_issue.b_meta));
    assert (consistent(u_issue.c_meta));
    assert (!u_issue.b_meta.valid || u_issue.b_meta.column == b_column);
    assert (!u_issue.c_meta.valid || u_issue.c_meta.column == c_column);
    assert (!u_issue.a_valid
            || (u_issue.rom_slot == u_issue.a_slot
                && u_issue.a_slot == SLOT_BITS'(ROW_WEIGHT) * SLOT_BITS'(u_issue.a_layer) + SLOT_BITS'(u_issue.a_edge)
                && u_issue.a_layer <= LAYER_BITS'(LAYERS - 1) && u_issue.a_edge <= EDGE_BITS'(ROW_WEIGHT - 1)));

    // every slot in flight belongs to the run that the settings describe
    for (int d = 1; d <= OLDEST; d++)
      assert (!line[d].valid
              || (line[d].decode == (u_issue.kind_q == RUN_DECODE) && line[d].rank == (u_issue.kind_q == RUN_RANK)));
    assert (!u_issue.b_meta.valid
            || (u_issue.b_meta.decode == (u_issue.kind_q == RUN_DECODE) && u_issue.b_meta.rank == (u_issue.kind_q == RUN_RANK)));
    assert (!u_issue.c_meta.valid
            || (u_issue.c_meta.decode == (u_issue.kind_q == RUN_DECODE) && u_issue.c_meta.rank == (u_issue.kind_q == RUN_RANK)));

    // slots issue in order, with a gap only between an iteration's last slot and the next one's first
    for (int d = 1; d < OLDEST; d++) begin
      assert (!(line[d].valid && line[d+1].valid)
              || (line[d].slot == line[d+1].slot + SLOT_BITS'(1) && line[d].decode == line[d+1].decode
                  && line[d].rank == line[d+1].rank && line[d].iteration == line[d+1].iteration));
      assert (!(line[d].valid && !line[d+1].valid) || line[d].slot == '0);
      assert (!(!line[d].valid && line[d+1].valid) || line[d+1].slot == SLOT_BITS'(SLOTS - 1));
    end
    for (int d = 2; d <= OLDEST; d++)
      for (int j = 1; j <= 4; j++)
        if (d - j >= 1)
          assert (!(line[d].valid && line[d].slot == SLOT_BITS'(SLOTS - 1)) || !line[d-j].valid);

    // the slots waiting to issue follow the youngest issued one
    assert (!(u_issue.b_meta.valid && u_issue.c_meta.valid)
            || (next_slot(u_issue.b_meta.slot, u_issue.b_meta.iteration, u_issue.c_meta.slot, u_issue.c_meta.iteration)
                && u_issue.b_meta.decode == u_issue.c_meta.decode && u_issue.b_meta.rank == u_issue.c_meta.rank));
    assert (!(u_issue.b_meta.valid && !u_issue.c_meta.valid) || (line_empty && u_issue.b_meta.slot == '0));
    assert (!(u_issue.a_valid && u_issue.b_meta.valid)
            || (next_slot(u_issue.a_slot, u_issue.a_iteration, u_issue.b_meta.slot, u_issue.b_meta.iteration)
                && u_issue.b_meta.decode == (u_issue.kind_q == RUN_DECODE) && u_issue.b_meta.rank == (u_issue.kind_q == RUN_RANK)));
    assert (!u_issue.a_valid || u_issue.b_meta.valid || u_issue.a_iteration == ITER_BITS'(1));
    assert (!(u_issue.a_valid && !u_issue.b_meta.valid) || (line_empty && !u_issue.c_meta.valid && u_issue.a_slot == '0));
    assert (!(line[1].valid && !u_issue.c_meta.valid) || line[1].slot == SLOT_BITS'(SLOTS - 1));
    assert (!(u_issue.c_meta.valid && !u_issue.b_meta.valid) || u_issue.c_meta.slot == SLOT_BITS'(SLOTS - 1));
    assert (!(u_issue.b_meta.valid && !u_issue.a_valid) || u_issue.b_meta.slot == SLOT_BITS'(SLOTS - 1));
    assert (!(u_issue.c_meta.valid && !youngest_valid) || u_issue.c_meta.slot == '0);
    assert (!(u_issue.c_meta.valid && youngest_valid)
            || (next_slot(u_issue.c_meta.slot, u_issue.c_meta.iteration, youngest_slot, youngest_iteration)
                && u_issue.c_meta.decode == youngest_decode));

    // the write-back holds the slots aged 31 to 35
    assert (same_back(u_writeback.sequence_q.valid, u_writeback.sequence_q.slot, u_writeback.sequence_q.edge_index,
                      u_writeback.sequence_q.decode, u_writeback.sequence_q.rank, line[31]));
    assert (same_back(u_writeback.new_q.valid, u_writeback.new_q.slot, u_writeback.new_q.edge_index,
                      u_writeback.new_q.decode, u_writeback.new_q.rank, line[32]));
    assert (same_back(u_writeback.add_q.valid, u_writeback.add_q.slot, u_writeback.add_q.edge_index,
                      u_writeback.add_q.decode, u_writeback.add_q.rank, line[33]));
    assert (same_back(u_writeback.rotate_q.valid, u_writeback.rotate_q.slot, u_writeback.rotate_q.edge_index,
                      u_writeback.rotate_q.decode, u_writeback.rotate_q.rank, line[34]));
    assert (same_back(u_writeback.write_q.valid, u_writeback.write_q.slot, u_writeback.write_q.edge_index,
                      u_writeback.write_q.decode, u_writeback.write_q.rank, line[35]));
    assert (!u_writeback.new_q.valid || u_writeback.new_q.column == line[32].column);
    assert (!u_writeback.add_q.valid || u_writeback.add_q.column == line[33].column);
    assert (!u_writeback.rotate_q.valid || u_writeback.rotate_q.column == line[34].column);
    assert (!u_writeback.write_q.valid || u_writeback.write_q.column == line[35].column);

    // the mutant's write-back registers are the design's
    assert (u_writeback_mutant.sequence_q == u_writeback.sequence_q);
    assert (u_writeback_mutant.new_q == u_writeback.new_q);
    assert (u_writeback_mutant.add_q == u_writeback.add_q);
    assert (u_writeback_mutant.rotate_q == u_writeback.rotate_q);
    assert (u_writeback_mutant.write_q == u_writeback.write_q);

    // the hold at an iteration boundary, the decision and the slots issued after it
    assert (u_issue.hold_q <= 3'd4);
    assert (u_issue.hold_q == '0 || (line[5 - u_issue.hold_q].valid && line[5 - u_issue.hold_q].slot == SLOT_BITS'(SLOTS - 1)));
    for (int d = 1; d <= 4; d++)
      assert (!(line[d].valid && line[d].slot == SLOT_BITS'(SLOTS - 1) && u_issue.c_meta.valid)
              || u_issue.hold_q == 3'(5 - d));
    for (int d = 1; d <= 6; d++)
      assert (!(line[d].valid && line[d].slot == SLOT_BITS'(SLOTS - 1) && u_issue.c_meta.valid)
              || (u_issue.decision_pending && line[d].decode && line[d].iteration < u_issue.max_iter_q));
    for (int d = 1; d <= 6; d++)
      for (int e = 2; e <= 7; e++)
        if (e > d)
          assert (!(line[d].valid && line[e].valid && line[e].slot == SLOT_BITS'(SLOTS - 1)) || line[d].fresh);
    assert (!u_issue.c_meta.valid || u_issue.c_meta.slot != SLOT_BITS'(SLOTS - 1)
            || !u_issue.b_meta.valid || (u_issue.c_meta.decode && u_issue.c_meta.iteration < u_issue.max_iter_q));
    assert (!u_issue.b_meta.valid || u_issue.b_meta.slot != SLOT_BITS'(SLOTS - 1)
            || !u_issue.a_valid || (u_issue.b_meta.decode && u_issue.b_meta.iteration < u_issue.max_iter_q));
    assert (!u_issue.decided_q || (line[7].valid && line[7].slot == SLOT_BITS'(SLOTS - 1)
                                   && u_issue.decode_q == line[7].decode));

    // runs start only with every stage empty
    assert (!u_sequencer.cmd_ready_q || everything_idle);
    assert (!u_sequencer.rpl_valid_q || everything_idle);
    assert (u_sequencer.state_q != 4'd1 || everything_idle);                               // LOAD
    assert (!run_start || everything_idle);
    assert (!run_start || u_sequencer.state_q == 4'd2 || u_sequencer.state_q == 4'd4
            || u_sequencer.state_q == 4'd6);                                                // DECODE, PARITY, RANK
  end

  // REACH SIGNALS
  (* keep *) logic pending_differ;
  (* keep *) logic active_differ;

  assign pending_differ = u_scoreboard_mutant.pending_q != u_scoreboard.pending_q;
  assign active_differ = mutant_active != back_active;

endmodule
