// Issue control: slot sequence, schedule ROM, scoreboard verdict, holds and the convergence decision.
module ldpc_issue
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RUN CONTROL
  input  logic                   start,
  input  run_kind_t              kind,
  input  logic [ITER_BITS-1:0]   max_iter,        // 1 or more
  input  logic                   fixed_iter,
  output logic                   done,
  output logic                   done_success,
  output logic [ITER_BITS-1:0]   done_iterations,
  output logic                   active,

  // SCOREBOARD
  output logic [COL_BITS-1:0]    lookup_column,
  input  logic                   lookup_busy,
  output logic                   set_valid,
  output logic [COL_BITS-1:0]    set_column,
  output logic                   ev_stall,

  // READ ISSUE
  output logic                   fire,
  output logic [COL_BITS-1:0]    fire_column,
  output logic                   fire_flip,

  // PIPELINE
  output slot_meta_t             stage [7],

  // STATE MEMORY OPERATION
  output logic                   op_valid,
  output logic                   op_write,
  output logic                   op_state,
  output logic [7:0]             op_address,
  output logic [1:0]             op_subset,
  output logic                   op_parity,

  // CONVERGENCE INPUTS
  input  logic                   layer_bad,       // with stage 5
  input  logic                   flip_diff        // with stage 3
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);
  localparam logic [EDGE_BITS-1:0] LAST_EDGE = EDGE_BITS'(ROW_WEIGHT - 1);
  localparam logic [LAYER_BITS-1:0] LAST_LAYER = LAYER_BITS'(LAYERS - 1);

  // RUN SETTINGS
  run_kind_t            kind_q;
  logic [ITER_BITS-1:0] max_iter_q;
  logic                 fixed_q;

  always_ff @(posedge clk) begin
    if (start) begin
      kind_q <= kind;
      max_iter_q <= max_iter;
      fixed_q <= fixed_iter;
    end
  end

  // SLOT SEQUENCE
  logic                  a_valid;
  logic [SLOT_BITS-1:0]  a_slot;
  logic [EDGE_BITS-1:0]  a_edge;
  logic [LAYER_BITS-1:0] a_layer;
  logic [ITER_BITS-1:0]  a_iteration;
  logic                  a_parity;
  logic                  advance;
  logic                  kill;

  // The ROM reads its own copy of the slot number, which keeps the slot logic's load off the ROM's path.
  logic [SLOT_BITS-1:0]  rom_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (start) begin
      a_valid <= 1'b1;
      a_slot <= '0;
      rom_slot <= '0;
      a_edge <= '0;
      a_layer <= '0;
      a_iteration <= ITER_BITS'(1);
      a_parity <= 1'b0;
    end else if (kill) begin
      a_valid <= 1'b0;
    end else if (advance && a_valid) begin
      if (a_slot[1:0] == 2'd3)
        a_parity <= !a_parity;
      if (a_slot == LAST_SLOT) begin
        a_slot <= '0;
        rom_slot <= '0;
        a_edge <= '0;
        a_layer <= '0;
        a_iteration <= a_iteration + ITER_BITS'(1);
        a_valid <= (kind_q == RUN_DECODE) && (a_iteration < max_iter_q);
      end else begin
        a_slot <= a_slot + SLOT_BITS'(1);
        rom_slot <= a_slot + SLOT_BITS'(1);
        a_edge <= (a_edge == LAST_EDGE) ? '0 : a_edge + EDGE_BITS'(1);
        a_layer <= (a_edge == LAST_EDGE) ? a_layer + LAYER_BITS'(1) : a_layer;
      end
    end
  end

  // SCHEDULE ROM
  logic [COL_BITS-1:0]   rom_column;
  logic [SHIFT_BITS-1:0] rom_shift;
  logic                  rom_first;
  logic                  rom_last;

  ldpc_schedule_rom u_rom (
    .slot       (rom_slot),
    .column     (rom_column),
    .shift      (rom_shift),
    .first_read (rom_first),
    .last_read  (rom_last)
  );

  slot_meta_t a_meta;

  always_comb begin
    a_meta = '0;
    a_meta.valid = a_valid;
    a_meta.column = rom_column;
    a_meta.shift = rom_shift;
    a_meta.first_read = rom_first;
    a_meta.slot = a_slot;
    a_meta.edge_index = a_edge;
    a_meta.layer = a_layer;
    a_meta.layer_first = (a_edge == '0);
    a_meta.layer_last = (a_edge == LAST_EDGE);
    a_meta.word_parity = a_parity;
    a_meta.decode = (kind_q == RUN_DECODE);
    a_meta.old_valid = (kind_q == RUN_DECODE) && (a_iteration != ITER_BITS'(1));
    a_meta.tracker = (kind_q != RUN_RANK);
    a_meta.rank = (kind_q == RUN_RANK);
    a_meta.iteration = a_iteration;
    if (kind_q != RUN_DECODE || a_iteration == max_iter_q)
      a_meta.rule = RULE_MERGE;
    else if (a_iteration == max_iter_q - ITER_BITS'(1))
      a_meta.rule = RULE_CLEAR;
    else
      a_meta.rule = RULE_SET;
  end

  // ROM AND VERDICT REGISTERS
  slot_meta_t b_meta;
  slot_meta_t c_meta;
  logic       c_ok;
  logic       stall_q;
  logic [2:0] hold_q;
  logic       waiting;

  assign advance = fire | !c_meta.valid;
  assign lookup_column = advance ? b_meta.column : c_meta.column;
  assign waiting = c_meta.valid & (hold_q == '0) & !stall_q & !c_ok;
  assign fire = c_meta.valid & c_ok & !stall_q & (hold_q == '0) & !kill;
  assign fire_column = c_meta.column;
  assign fire_flip = c_meta.tracker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_meta <= '0;
      c_meta <= '0;
      c_ok <= 1'b0;
      stall_q <= 1'b0;
      hold_q <= '0;
      ev_stall <= 1'b0;
    end else begin
      if (start || kill) begin
        b_meta <= '0;
        c_meta <= '0;
      end else if (advance) begin
        b_meta <= a_meta;
        c_meta <= b_meta;
      end
      c_ok <= !lookup_busy;

      // A failed verdict stalls issue for two cycles, which keeps the FIFO's slot parities.
      stall_q <= waiting & !kill;
      ev_stall <= waiting | stall_q;

      if (fire && c_meta.slot == LAST_SLOT && c_meta.decode && c_meta.iteration < max_iter_q)
        hold_q <= 3'(HOLD_CYCLES);
      else if (hold_q != '0)
        hold_q <= hold_q - 3'd1;
    end
  end

  // ISSUE PIPELINE
  logic decision_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 7; s++)
        stage[s] <= '0;
    end else begin
      stage[0] <= c_meta;
      stage[0].valid <= fire;
      stage[0].fresh <= decision_pending;
      stage[1] <= stage[0];
      stage[1].valid <= stage[0].valid & !(kill & stage[0].fresh);
      stage[2] <= stage[1];
      stage[2].valid <= stage[1].valid & !(kill & stage[1].fresh);
      for (int s = 3; s < 7; s++)
        stage[s] <= stage[s-1];
    end
  end

  assign set_valid = stage[1].valid & stage[1].decode & !(kill & stage[1].fresh);
  assign set_column = stage[1].column;

  // STATE MEMORY SCHEDULE
  // Every four slots give the single port an edge-sign read, an edge-sign write and a slot for a state
  // prefetch or store. All four are timed from issue, so that no stall can make two of them meet.
  logic [2:0] prefetch_count;
  logic [2:0] store_count;
  logic [1:0] position;
  logic       later_iteration;
  logic       sign_read;
  logic       sign_write;
  logic       prefetch;
  logic       store;
  logic [LAYER_BITS-1:0] next_layer;
  logic [LAYER_BITS-1:0] previous_layer;

  assign position = stage[0].slot[1:0];
  assign later_iteration = stage[0].iteration != ITER_BITS'(1);
  assign next_layer = (stage[0].layer == LAST_LAYER) ? '0 : stage[0].layer + LAYER_BITS'(1);
  assign previous_layer = (stage[0].layer == '0) ? LAST_LAYER : stage[0].layer - LAYER_BITS'(1);

  always_comb begin
    sign_read = stage[0].valid & stage[0].decode & (position == 2'd3) & ((stage[0].slot == LAST_SLOT) | later_iteration);
    sign_write = stage[0].valid & stage[0].decode & (position == 2'd0) & ((stage[0].slot >= SLOT_BITS'(8)) | later_iteration);
    prefetch = stage[0].valid & stage[0].decode & (position == 2'd1) & (stage[0].edge_index >= EDGE_BITS'(2))
             & (prefetch_count < 3'd4) & ((stage[0].layer == LAST_LAYER) | later_iteration);
    store = stage[0].valid & stage[0].decode & (position == 2'd2) & (stage[0].edge_index >= EDGE_BITS'(6))
          & (store_count < 3'd4) & ((stage[0].layer != '0) | later_iteration);

    op_valid = sign_read | sign_write | prefetch | store;
    op_write = sign_write | store;
    op_state = prefetch | store;
    op_parity = stage[0].word_parity;
    op_subset = store ? store_count[1:0] : prefetch_count[1:0];
    if (sign_read)
      op_address = (stage[0].slot == LAST_SLOT) ? 8'd0 : 8'((stage[0].slot + SLOT_BITS'(1)) >> 2);
    else if (sign_write)
      op_address = (stage[0].slot < SLOT_BITS'(8)) ? 8'(SIGN_WORDS - 2) + 8'(stage[0].slot >> 2) : 8'(stage[0].slot >> 2) - 8'd2;
    else if (prefetch)
      op_address = 8'(STATE_BASE) + {2'b00, next_layer, prefetch_count[1:0]};
    else
      op_address = 8'(STATE_BASE) + {2'b00, previous_layer, store_count[1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      store_count <= '0;
    end else if (stage[0].valid) begin
      if (stage[0].layer_first) begin
        prefetch_count <= '0;
        store_count <= '0;
      end else begin
        if (position == 2'd1 && stage[0].edge_index >= EDGE_BITS'(2) && prefetch_count < 3'd4)
          prefetch_count <= prefetch_count + 3'd1;
        if (position == 2'd2 && stage[0].edge_index >= EDGE_BITS'(6) && store_count < 3'd4)
          store_count <= store_count + 3'd1;
      end
    end
  end

  // CONVERGENCE DECISION
  logic iteration_bad;
  logic flip_bad;
  logic decide;
  logic verdict_good;
  logic decided_q;
  logic good_q;
  logic [ITER_BITS-1:0] decided_iteration_q;
  logic decode_q;

  assign decide = stage[5].valid & stage[5].layer_last & (stage[5].layer == LAST_LAYER);
  assign verdict_good = !(iteration_bad | layer_bad | (stage[5].decode & flip_bad));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      iteration_bad <= 1'b0;
      flip_bad <= 1'b0;
      decided_q <= 1'b0;
      good_q <= 1'b0;
      decided_iteration_q <= '0;
      decode_q <= 1'b0;
    end else begin
      if (decide)
        iteration_bad <= 1'b0;
      else if (stage[5].valid && stage[5].layer_last)
        iteration_bad <= iteration_bad | layer_bad;
      if (decide)
        flip_bad <= 1'b0;
      else if (stage[3].valid)
        flip_bad <= flip_bad | flip_diff;
      decided_q <= decide;
      good_q <= verdict_good;
      decided_iteration_q <= stage[5].iteration;
      decode_q <= stage[5].decode;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start)
      decision_pending <= 1'b0;
    else if (fire && c_meta.slot == LAST_SLOT && c_meta.decode && c_meta.iteration < max_iter_q)
      decision_pending <= 1'b1;
    else if (decided_q)
      decision_pending <= 1'b0;
  end

  // A converged iteration ends the run, and the slots issued after it are dropped before they write.
  always_comb begin
    done = 1'b0;
    done_success = good_q;
    done_iterations = decided_iteration_q;
    kill = 1'b0;
    if (decided_q) begin
      if (!decode_q) begin
        done = 1'b1;
      end else if (good_q && (!fixed_q || decided_iteration_q == max_iter_q)) begin
        done = 1'b1;
        kill = 1'b1;
      end else if (decided_iteration_q == max_iter_q) begin
        done = 1'b1;
      end
    end
  end

  assign active = a_valid | b_meta.valid | c_meta.valid | stage[0].valid | stage[1].valid | stage[2].valid
                | stage[3].valid | stage[4].valid | stage[5].valid | stage[6].valid | decided_q;

  // EVEN STALLS
  logic fired_q;
  logic gap_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fired_q <= 1'b0;
      gap_odd_q <= 1'b0;
    end else if (fire) begin
      fired_q <= 1'b1;
      gap_odd_q <= 1'b0;
    end else if (fired_q) begin
      gap_odd_q <= !gap_odd_q;
    end
  end

  // Every gap between two reads of a run is even, so the FIFO's write and read parities hold.
  gap_even : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) fire |-> !gap_odd_q);

  // No fresh slot outlives a kill, so none reaches the flip-history write of stage 3.
  fresh_dropped : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    kill |=> !((stage[0].valid && stage[0].fresh) || (stage[1].valid && stage[1].fresh) || (stage[2].valid && stage[2].fresh)));

endmodule
