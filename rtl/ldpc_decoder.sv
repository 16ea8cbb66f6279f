// Layered min-sum decoder core on dclk: memories, lanes, rotators, control and the trial search.
module ldpc_decoder
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // COMMAND
  input  logic                                 cmd_valid,
  output logic                                 cmd_ready,
  input  logic [TAG_BITS-1:0]                  cmd_tag,
  input  logic [ITER_BITS-1:0]                 cmd_max_iter,
  input  logic                                 cmd_fixed_iter,
  input  logic                                 cmd_no_trials,

  // STATUS
  output logic                                 sts_valid,
  input  logic                                 sts_ready,
  output logic [TAG_BITS-1:0]                  sts_tag,
  output logic [1:0]                           sts_result,
  output logic [TRIAL_BITS-1:0]                sts_trial,
  output logic [ITER_BITS-1:0]                 sts_iterations,

  // REPLAY
  output logic                                 rpl_valid,
  input  logic                                 rpl_ready,

  // CONFIGURATION
  input  logic                                 cfg_valid,
  input  logic [3:0]                           cfg_trial_limit,

  // LOAD
  output logic                                 load_start,
  output logic                                 load_open,
  output logic [TAG_BITS-1:0]                  load_tag,
  input  logic                                 ld_wr_valid,
  input  logic [COL_BITS-1:0]                  ld_wr_col,
  input  logic [LLR_WORD-1:0]                  ld_wr_llr,
  input  logic                                 load_done,
  input  logic                                 load_error,

  // UNLOAD
  output logic                                 unl_valid,
  input  logic                                 unl_ready,
  output logic [Z-1:0]                         unl_bits,
  output logic [TAG_BITS-1:0]                  unl_tag,
  input  logic                                 unl_done,

  // EVENTS AND CANDIDATES
  output logic                                 ev_stall,
  output logic [3:0]                           cand_count,
  output logic [CANDIDATES-1:0][VAR_BITS-1:0]  cand_var,
  output logic [CANDIDATES-1:0][4:0]           cand_mag
);

  // SIZING CHECK
  if (LANES != Z) begin : g_lanes_check
    $fatal(1, "ldpc_decoder is built for LANES = 96 only");
  end

  // SEQUENCER
  logic                  write_idle;
  logic                  run_start;
  run_kind_t             run_kind;
  logic [ITER_BITS-1:0]  run_max_iter;
  logic                  run_fixed;
  logic                  run_done;
  logic                  run_success;
  logic [ITER_BITS-1:0]  run_iterations;
  logic                  list_clear;
  logic                  pass_start;
  logic                  pass_append;
  logic                  pass_found;
  logic                  clear_read;
  logic                  clear_write;
  logic [PINS-1:0]       pin_valid;
  logic [PINS-1:0]       pin_negative;
  logic                  unload_start;

  ldpc_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_tag         (cmd_tag),
    .cmd_max_iter    (cmd_max_iter),
    .cmd_fixed_iter  (cmd_fixed_iter),
    .cmd_no_trials   (cmd_no_trials),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_tag         (sts_tag),
    .sts_result      (sts_result),
    .sts_trial       (sts_trial),
    .sts_iterations  (sts_iterations),
    .rpl_valid       (rpl_valid),
    .rpl_ready       (rpl_ready),
    .cfg_valid       (cfg_valid),
    .cfg_trial_limit (cfg_trial_limit),
    .load_start      (load_start),
    .load_open       (load_open),
    .load_tag        (load_tag),
    .load_done       (load_done),
    .load_error      (load_error),
    .write_idle      (write_idle),
    .run_start       (run_start),
    .run_kind        (run_kind),
    .run_max_iter    (run_max_iter),
    .run_fixed       (run_fixed),
    .run_done        (run_done),
    .run_success     (run_success),
    .run_iterations  (run_iterations),
    .list_clear      (list_clear),
    .pass_start      (pass_start),
    .pass_append     (pass_append),
    .pass_found      (pass_found),
    .cand_count      (cand_count),
    .clear_read      (clear_read),
    .clear_write     (clear_write),
    .pin_valid       (pin_valid),
    .pin_negative    (pin_negative),
    .unload_start    (unload_start),
    .unl_tag         (unl_tag),
    .unl_done        (unl_done)
  );

  // ISSUE
  slot_meta_t            stage [7];
  logic                  issue_active;
  logic [COL_BITS-1:0]   lookup_column;
  logic                  lookup_busy;
  logic                  set_valid;
  logic [COL_BITS-1:0]   set_column;
  logic                  fire;
  logic [COL_BITS-1:0]   fire_column;
  logic                  fire_flip;
  logic                  op_valid;
  logic                  op_write;
  logic                  op_state;
  logic [7:0]            op_address;
  logic [1:0]            op_subset;
  logic                  op_parity;
  logic                  layer_bad;
  logic                  flip_diff;

  ldpc_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (run_start),
    .kind            (run_kind),
    .max_iter        (run_max_iter),
    .fixed_iter      (run_fixed),
    .done            (run_done),
    .done_success    (run_success),
    .done_iterations (run_iterations),
    .active          (issue_active),
    .lookup_column   (lookup_column),
    .lookup_busy     (lookup_busy),
    .set_valid       (set_valid),
    .set_column      (set_column),
    .ev_stall        (ev_stall),
    .fire            (fire),
    .fire_column     (fire_column),
    .fire_flip       (fire_flip),
    .stage           (stage),
    .op_valid        (op_valid),
    .op_write        (op_write),
    .op_state        (op_state),
    .op_address      (op_address),
    .op_subset       (op_subset),
    .op_parity       (op_parity),
    .layer_bad       (layer_bad),
    .flip_diff       (flip_diff)
  );

  // SCOREBOARD
  logic                  clear_valid;
  logic [COL_BITS-1:0]   clear_column;
  logic                  any_pending;

  ldpc_scoreboard u_scoreboard (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_valid     (set_valid),
    .set_column    (set_column),
    .clear_valid   (clear_valid),
    .clear_column  (clear_column),
    .lookup_column (lookup_column),
    .lookup_busy   (lookup_busy),
    .any_pending   (any_pending)
  );

  // WRITE-BACK CONTROL
  logic                  fifo_read_next;
  logic                  fifo_odd_next;
  logic [EDGE_BITS-1:0]  new_edge_next;
  logic                  new_pass_next;
  logic                  add_pass_next;
  logic [SHIFT_BITS-1:0] back_shift;
  logic                  rank_read_next;
  logic [COL_BITS-1:0]   rank_read_column;
  logic                  back_valid;
  logic [COL_BITS-1:0]   back_column;
  logic                  rank_valid;
  logic [COL_BITS-1:0]   rank_column;
  logic                  back_active;

  ldpc_writeback u_writeback (
    .clk              (clk),
    .rst_n            (rst_n),
    .finished         (stage[5]),
    .fifo_read_next   (fifo_read_next),
    .fifo_odd_next    (fifo_odd_next),
    .new_edge_next    (new_edge_next),
    .new_pass_next    (new_pass_next),
    .add_pass_next    (add_pass_next),
    .rotate_shift     (back_shift),
    .rank_read_next   (rank_read_next),
    .rank_read_column (rank_read_column),
    .clear_valid      (clear_valid),
    .clear_column     (clear_column),
    .write_valid      (back_valid),
    .write_column     (back_column),
    .rank_valid       (rank_valid),
    .rank_column      (rank_column),
    .active           (back_active)
  );

  // APP MEMORY
  logic [Z*APP_BITS-1:0]               app_read;
  logic [Z*APP_BITS-1:0]               back_data;
  logic [Z-1:0]                        load_signs;
  logic [PINS-1:0][COL_BITS-1:0]       pin_column;
  logic [PINS-1:0][LANE_BITS-1:0]      pin_position;

  ldpc_app_memory u_app (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_next    (fire),
    .read_column  (fire_column),
    .app_read     (app_read),
    .load_open    (load_open),
    .load_valid   (ld_wr_valid),
    .load_column  (ld_wr_col),
    .load_llr     (ld_wr_llr),
    .back_valid   (back_valid),
    .back_column  (back_column),
    .back_data    (back_data),
    .pin_valid    (pin_valid),
    .pin_column   (pin_column),
    .pin_position (pin_position),
    .pin_negative (pin_negative),
    .load_signs   (load_signs)
  );

  // FLIP HISTORY
  logic                  unload_read;
  logic [COL_BITS-1:0]   unload_column;
  logic [COL_BITS-1:0]   found_column;
  logic [LANE_BITS-1:0]  found_position;
  logic [Z-1:0]          start_signs;
  logic [Z-1:0]          flags;

  ldpc_flip_memory u_flip (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .track_read_next (fire & fire_flip),
    .track_column    (fire_column),
    .rank_read_next  (rank_read_next),
    .rank_column     (rank_read_column),
    .other_read_next (unload_read | clear_read),
    .other_column    (clear_read ? found_column : unload_column),
    .track           (stage[2]),
    .app_read        (app_read),
    .flip_diff       (flip_diff),
    .load_open       (load_open),
    .load_valid      (ld_wr_valid),
    .load_column     (ld_wr_col),
    .load_signs      (load_signs),
    .clear_valid     (clear_write),
    .clear_column    (found_column),
    .clear_position  (found_position),
    .start_signs     (start_signs),
    .flags           (flags)
  );

  // FORWARD ROTATOR
  logic [Z*APP_BITS-1:0] lane_app;

  ldpc_rotator #(
    .INVERSE      (1'b0),
    .WIDTH        (APP_BITS),
    .FIRST_LEVELS (7'b1111000)
  ) u_rotator (
    .clk      (clk),
    .shift    (stage[2].shift),
    .data_in  (app_read),
    .data_out (lane_app)
  );

  // LANES
  logic                                          sign_load_next;
  logic [Z*4-1:0]                                sign_words;
  logic [Z*STATE_BITS-1:0]                       old_states;
  logic [Z*STATE_BITS-1:0]                       fin_states;
  logic [Z*STATE_BITS-1:0]                       accumulators;
  logic [Z*APP_BITS-1:0]                         fifo_data;
  logic [Z*8-1:0]                                sign_buffers;
  logic [Z*APP_BITS-1:0]                         q_back;
  logic [Z*APP_BITS-1:0]                         app_new;

  ldpc_lane_array u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .old_next       (stage[2]),
    .sub_next       (stage[3]),
    .min_next       (stage[4]),
    .sign_load_next (sign_load_next),
    .sign_words     (sign_words),
    .old_states     (old_states),
    .app            (lane_app),
    .layer_bad      (layer_bad),
    .accumulators   (accumulators),
    .fifo_data      (fifo_data),
    .sign_buffers   (sign_buffers),
    .new_edge_next  (new_edge_next),
    .new_pass_next  (new_pass_next),
    .add_pass_next  (add_pass_next),
    .fin_states     (fin_states),
    .q_back         (q_back),
    .app_new        (app_new)
  );

  // CHECK-STATE REGISTER FILE
  logic                                          prefetch_next;
  logic [1:0]                                    prefetch_subset_next;
  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] prefetch_data;
  logic [CHECK_GROUPS*SUBSET_CHECKS*STATE_BITS-1:0] store_data;

  check_state_rf u_state_rf (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .copy_next            (stage[1].valid & stage[1].layer_first),
    .old_states           (old_states),
    .finish_next          (stage[5].valid & stage[5].layer_last),
    .accumulators         (accumulators),
    .fin_states           (fin_states),
    .store_subset         (op_subset),
    .store_data           (store_data),
    .prefetch_next        (prefetch_next),
    .prefetch_subset_next (prefetch_subset_next),
    .prefetch_data        (prefetch_data)
  );

  // EDGE-SIGN AND LAYER-STATE MEMORY
  ldpc_state_memory u_state_memory (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_write             (op_write),
    .op_state             (op_state),
    .op_address           (op_address),
    .op_subset            (op_subset),
    .op_parity            (op_parity),
    .sign_buffers         (sign_buffers),
    .store_data           (store_data),
    .sign_load_next       (sign_load_next),
    .sign_words           (sign_words),
    .prefetch_next        (prefetch_next),
    .prefetch_subset_next (prefetch_subset_next),
    .prefetch_data        (prefetch_data)
  );

  // V2C FIFO
  ldpc_v2c_fifo u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (run_start),
    .write_valid (stage[5].valid),
    .write_odd   (stage[5].slot[0]),
    .lane_data   (fifo_data),
    .read_next   (fifo_read_next),
    .odd_next    (fifo_odd_next),
    .q_back      (q_back)
  );

  // INVERSE ROTATOR
  ldpc_rotator #(
    .INVERSE      (1'b1),
    .WIDTH        (APP_BITS),
    .FIRST_LEVELS (7'b0000111)
  ) u_inverse_rotator (
    .clk      (clk),
    .shift    (back_shift),
    .data_in  (app_new),
    .data_out (back_data)
  );

  // RANKING
  logic rank_active;

  ldpc_ranking u_ranking (
    .clk            (clk),
    .rst_n          (rst_n),
    .list_clear     (list_clear),
    .pass_start     (pass_start),
    .pass_append    (pass_append),
    .pass_found     (pass_found),
    .found_column   (found_column),
    .found_position (found_position),
    .active         (rank_active),
    .rank_valid     (rank_valid),
    .rank_column    (rank_column),
    .returned       (back_data),
    .flags          (flags),
    .cand_count     (cand_count),
    .cand_var       (cand_var),
    .cand_mag       (cand_mag),
    .pin_column     (pin_column),
    .pin_position   (pin_position)
  );

  // UNLOAD
  ldpc_unload u_unload (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (unload_start),
    .read_next   (unload_read),
    .read_column (unload_column),
    .start_signs (start_signs),
    .unl_valid   (unl_valid),
    .unl_ready   (unl_ready),
    .unl_bits    (unl_bits)
  );

  assign write_idle = !issue_active & !back_active & !any_pending & !rank_active;

  // TURNAROUND
  // The APP write register loads a cycle after back_valid and the macro takes the word a cycle later, so a count
  // of 10 here is a write landing 12 cycles after the read.
  logic [3:0] since_last_read_q;
  logic       awaiting_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_write_q <= 1'b0;
      since_last_read_q <= '0;
    end else if (stage[0].valid && stage[0].layer_last && stage[0].decode) begin
      awaiting_write_q <= 1'b1;
      since_last_read_q <= '0;
    end else if (awaiting_write_q) begin
      since_last_read_q <= since_last_read_q + 4'd1;
      if (back_valid)
        awaiting_write_q <= 1'b0;
    end
  end

  turnaround : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) awaiting_write_q |-> since_last_read_q <= 4'd10);

endmodule
