// Codeword sequence: command, load, decode, passes, ranking, trials, unload and status.
module ldpc_sequencer
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // COMMAND, STATUS AND REPLAY PORTS
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [TAG_BITS-1:0]     cmd_tag,
  input  logic [ITER_BITS-1:0]    cmd_max_iter,
  input  logic                    cmd_fixed_iter,
  input  logic                    cmd_no_trials,
  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [TAG_BITS-1:0]     sts_tag,
  output logic [1:0]              sts_result,
  output logic [TRIAL_BITS-1:0]   sts_trial,
  output logic [ITER_BITS-1:0]    sts_iterations,
  output logic                    rpl_valid,
  input  logic                    rpl_ready,
  input  logic                    cfg_valid,
  input  logic [3:0]              cfg_trial_limit,

  // LOAD UNIT
  output logic                    load_start,
  output logic                    load_open,
  output logic [TAG_BITS-1:0]     load_tag,
  input  logic                    load_done,
  input  logic                    load_error,

  // DECODER RUNS
  input  logic                    write_idle,
  output logic                    run_start,
  output run_kind_t               run_kind,
  output logic [ITER_BITS-1:0]    run_max_iter,
  output logic                    run_fixed,
  input  logic                    run_done,
  input  logic                    run_success,
  input  logic [ITER_BITS-1:0]    run_iterations,

  // RANKING
  output logic                    list_clear,
  output logic                    pass_start,
  output logic                    pass_append,
  input  logic                    pass_found,
  input  logic [3:0]              cand_count,
  output logic                    clear_read,
  output logic                    clear_write,

  // TRIALS
  output logic [PINS-1:0]         pin_valid,
  output logic [PINS-1:0]         pin_negative,

  // UNLOAD
  output logic                    unload_start,
  output logic [TAG_BITS-1:0]     unl_tag,
  input  logic                    unl_done
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    DECODE,
    PARITY_WAIT,
    PARITY,
    RANK_WAIT,
    RANK,
    RANK_FLUSH,
    FLAG_CLEAR,
    RANK_END,
    REPLAY,
    UNLOAD,
    STATUS
  } state_t;

  state_t state_q;

  // COMMAND
  logic                  cmd_ready_q;
  logic                  accept;
  logic [TAG_BITS-1:0]   tag_q;
  logic [ITER_BITS-1:0]  max_iter_q;
  logic                  fixed_q;
  logic                  no_trials_q;
  logic [3:0]            limit_q;

  assign accept = cmd_valid & cmd_ready_q & cfg_valid;
  assign cmd_ready = cmd_ready_q & cfg_valid & rst_n;

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_q <= cmd_tag;
      max_iter_q <= (cmd_max_iter == '0) ? ITER_BITS'(1) : cmd_max_iter;
      fixed_q <= cmd_fixed_iter;
      no_trials_q <= cmd_no_trials;
      limit_q <= (cfg_trial_limit > 4'(TRIALS)) ? 4'(TRIALS) : cfg_trial_limit;
    end
  end

  assign load_tag = tag_q;
  assign unl_tag = tag_q;
  assign run_max_iter = max_iter_q;
  assign run_fixed = fixed_q;

  // TRIALS
  logic [TRIAL_BITS-1:0] trial_q;
  logic [TRIAL_BITS-1:0] planned;
  logic [TRIAL_BITS-1:0] trial_next;
  logic [PINS-1:0]       next_pin_valid;
  logic [PINS-1:0]       next_pin_negative;

  assign trial_next = trial_q + TRIAL_BITS'(1);

  ldpc_trial_scheduler u_trials (
    .cand_count     (cand_count),
    .trial_limit    (limit_q),
    .trials_planned (planned),
    .trial          (trial_next),
    .pin_valid      (next_pin_valid),
    .pin_negative   (next_pin_negative)
  );

  // STATE MACHINE
  logic                  rpl_valid_q;
  logic                  sts_valid_q;
  logic [2:0]            clear_step_q;
  logic                  more_trials;

  assign rpl_valid = rpl_valid_q & rst_n;
  assign sts_valid = sts_valid_q & rst_n;
  assign more_trials = trial_q < planned;
  assign clear_read = (state_q == FLAG_CLEAR) && (clear_step_q == 3'd0);
  assign clear_write = (state_q == FLAG_CLEAR) && (clear_step_q == 3'd3);

  // The port handshakes settle late in the cycle, so the state that each one brings is chosen last, behind the
  // next state that the other conditions give.
  state_t state_next;
  logic   command_taken;
  logic   replay_taken;
  logic   status_taken;

  assign command_taken = (state_q == IDLE) & accept;
  assign replay_taken = (state_q == REPLAY) & rpl_valid_q & rpl_ready;
  assign status_taken = (state_q == STATUS) & sts_valid_q & sts_ready;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, REPLAY, STATUS: ;
      LOAD:
        if (load_done)
          state_next = load_error ? STATUS : DECODE;
      DECODE:
        if (run_done)
          state_next = run_success ? UNLOAD : PARITY_WAIT;
      PARITY_WAIT:
        if (write_idle)
          state_next = PARITY;
      PARITY:
        if (run_done) begin
          if (run_success)
            state_next = UNLOAD;
          else if (trial_q == '0 && !no_trials_q && limit_q != '0)
            state_next = RANK_WAIT;
          else if (trial_q != '0 && more_trials)
            state_next = REPLAY;
          else
            state_next = STATUS;
        end
      RANK_WAIT:
        if (write_idle)
          state_next = RANK;
      RANK:
        if (run_done)
          state_next = RANK_FLUSH;
      RANK_FLUSH:
        if (write_idle)
          state_next = pass_found ? FLAG_CLEAR : RANK_END;
      FLAG_CLEAR:
        if (clear_step_q == 3'd4)
          state_next = (cand_count == 4'(CANDIDATES)) ? RANK_END : RANK_WAIT;
      RANK_END:
        state_next = (planned == '0) ? STATUS : REPLAY;
      UNLOAD:
        if (unl_done)
          state_next = STATUS;
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      cmd_ready_q <= 1'b0;
      rpl_valid_q <= 1'b0;
      sts_valid_q <= 1'b0;
      load_start <= 1'b0;
      load_open <= 1'b0;
      run_start <= 1'b0;
      run_kind <= RUN_DECODE;
      list_clear <= 1'b0;
      pass_start <= 1'b0;
      pass_append <= 1'b0;
      unload_start <= 1'b0;
      clear_step_q <= '0;
      trial_q <= '0;
      pin_valid <= '0;
      pin_negative <= '0;
      sts_tag <= '0;
      sts_result <= '0;
      sts_trial <= '0;
      sts_iterations <= '0;
    end else begin
      load_start <= 1'b0;
      run_start <= 1'b0;
      list_clear <= 1'b0;
      pass_start <= 1'b0;
      pass_append <= 1'b0;
      unload_start <= 1'b0;
      cmd_ready_q <= (state_q == IDLE) & !accept & cfg_valid & write_idle;

      case (state_q)
        IDLE: begin
          if (accept) begin
            load_start <= 1'b1;
            load_open <= 1'b1;
            trial_q <= '0;
            pin_valid <= '0;
          end
        end

        LOAD: begin
          if (load_done) begin
            load_open <= 1'b0;
            if (load_error) begin
              sts_valid_q <= 1'b1;
              sts_result <= RESULT_LOAD_ERROR;
              sts_trial <= '0;
              sts_iterations <= '0;
            end else begin
              run_start <= 1'b1;
              run_kind <= RUN_DECODE;
            end
          end
        end

        DECODE: begin
          if (run_done) begin
            if (run_success) begin
              unload_start <= 1'b1;
              sts_result <= (trial_q == '0) ? RESULT_DECODED : RESULT_RESCUED;
              sts_trial <= trial_q;
              sts_iterations <= run_iterations;
            end
          end
        end

        PARITY_WAIT: begin
          if (write_idle) begin
            run_start <= 1'b1;
            run_kind <= RUN_PARITY;
          end
        end

        PARITY: begin
          if (run_done) begin
            sts_iterations <= max_iter_q;
            if (run_success) begin
              unload_start <= 1'b1;
              sts_result <= (trial_q == '0) ? RESULT_DECODED : RESULT_RESCUED;
              sts_trial <= trial_q;
            end else if (trial_q == '0 && !no_trials_q && limit_q != '0) begin
              list_clear <= 1'b1;
            end else if (trial_q != '0 && more_trials) begin
              trial_q <= trial_next;
              pin_valid <= next_pin_valid;
              pin_negative <= next_pin_negative;
            end else begin
              sts_valid_q <= 1'b1;
              sts_result <= RESULT_FAILED;
              sts_trial <= trial_q;
            end
          end
        end

        RANK_WAIT: begin
          if (write_idle) begin
            run_start <= 1'b1;
            run_kind <= RUN_RANK;
            pass_start <= 1'b1;
          end
        end

        // The pass's pick is final once the write-back and the ranking tree have drained.
        RANK_FLUSH: begin
          if (write_idle) begin
            if (pass_found) begin
              pass_append <= 1'b1;
              clear_step_q <= '0;
            end
          end
        end

        FLAG_CLEAR: begin
          clear_step_q <= clear_step_q + 3'd1;
        end

        RANK_END: begin
          if (planned == '0) begin
            sts_valid_q <= 1'b1;
            sts_result <= RESULT_FAILED;
            sts_trial <= '0;
          end else begin
            trial_q <= trial_next;
            pin_valid <= next_pin_valid;
            pin_negative <= next_pin_negative;
          end
        end

        REPLAY: begin
          if (rpl_valid_q && rpl_ready) begin
            load_start <= 1'b1;
            load_open <= 1'b1;
          end
        end

        UNLOAD: begin
          if (unl_done)
            sts_valid_q <= 1'b1;
        end

        STATUS: begin
          if (sts_valid_q && sts_ready)
            sts_valid_q <= 1'b0;
        end

        default: ;
      endcase

      if (command_taken || replay_taken)
        state_q <= LOAD;
      else if (status_taken)
        state_q <= IDLE;
      else
        state_q <= state_next;
      rpl_valid_q <= (state_q == REPLAY) & write_idle & !(rpl_valid_q && rpl_ready);
      sts_tag <= tag_q;
    end
  end

endmodule
