// Write-back sequence of a finished layer: FIFO reads, R_new, inverse rotation and the APP write.
module ldpc_writeback
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  slot_meta_t             finished,          // issue stage 5, a layer's last slot starts the sequence

  // FIFO
  output logic                   fifo_read_next,
  output logic                   fifo_odd_next,

  // LANES, ONE STAGE AHEAD OF USE
  output logic [EDGE_BITS-1:0]   new_edge_next,
  output logic                   new_pass_next,
  output logic                   add_pass_next,

  // INVERSE ROTATOR
  output logic [SHIFT_BITS-1:0]  rotate_shift,

  // FLIP READ FOR RANKING
  output logic                   rank_read_next,
  output logic [COL_BITS-1:0]    rank_read_column,

  // SCOREBOARD
  output logic                   clear_valid,
  output logic [COL_BITS-1:0]    clear_column,

  // APP WRITE
  output logic                   write_valid,
  output logic [COL_BITS-1:0]    write_column,

  // RANKING
  output logic                   rank_valid,
  output logic [COL_BITS-1:0]    rank_column,

  output logic                   active
);

  localparam logic [EDGE_BITS-1:0] LAST_EDGE = EDGE_BITS'(ROW_WEIGHT - 1);

  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic [EDGE_BITS-1:0]  edge_index;
    logic                  decode;
    logic                  rank;
    logic [COL_BITS-1:0]   column;
    logic [SHIFT_BITS-1:0] shift;
  } edge_meta_t;

  // EDGE SEQUENCE
  logic                  start;
  logic                  step;
  edge_meta_t            sequence_q;
  logic [SLOT_BITS-1:0]  next_slot;

  assign start = finished.valid & finished.layer_last;
  assign step = sequence_q.valid & (sequence_q.edge_index != LAST_EDGE);
  assign next_slot = start ? finished.slot - SLOT_BITS'(ROW_WEIGHT - 1) : sequence_q.slot + SLOT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
    end else if (start) begin
      sequence_q.valid <= 1'b1;
      sequence_q.slot <= next_slot;
      sequence_q.edge_index <= '0;
      sequence_q.decode <= finished.decode;
      sequence_q.rank <= finished.rank;
    end else if (step) begin
      sequence_q.slot <= next_slot;
      sequence_q.edge_index <= sequence_q.edge_index + EDGE_BITS'(1);
    end else begin
      sequence_q.valid <= 1'b0;
    end
  end

  // A pair of slots shares a FIFO word, read two cycles before its even slot's sum.
  assign fifo_read_next = (start | step) & !next_slot[0];

  assign new_edge_next = sequence_q.edge_index;
  assign new_pass_next = !sequence_q.decode;

  // SCHEDULE ROM
  logic [COL_BITS-1:0]   rom_column;
  logic [SHIFT_BITS-1:0] rom_shift;
  logic                  rom_first;
  logic                  rom_last;

  ldpc_schedule_rom u_rom (
    .slot       (sequence_q.slot),
    .column     (rom_column),
    .shift      (rom_shift),
    .first_read (rom_first),
    .last_read  (rom_last)
  );

  // EDGE PIPELINE
  edge_meta_t new_q;
  edge_meta_t add_q;
  edge_meta_t rotate_q;
  edge_meta_t write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_q <= '0;
      add_q <= '0;
      rotate_q <= '0;
      write_q <= '0;
    end else begin
      new_q <= sequence_q;
      new_q.column <= rom_column;
      new_q.shift <= rom_shift;
      add_q <= new_q;
      rotate_q <= add_q;
      write_q <= rotate_q;
    end
  end

  assign fifo_odd_next = new_q.valid & new_q.slot[0];
  assign add_pass_next = !new_q.decode;
  assign rotate_shift = add_q.shift;

  assign rank_read_next = new_q.valid & new_q.rank;
  assign rank_read_column = new_q.column;

  // The pending bit clears two cycles before the write lands, when a read issued on it would follow the write.
  assign clear_valid = rotate_q.valid & rotate_q.decode;
  assign clear_column = rotate_q.column;

  assign write_valid = write_q.valid & write_q.decode;
  assign write_column = write_q.column;

  assign rank_valid = write_q.valid & write_q.rank;
  assign rank_column = write_q.column;

  assign active = sequence_q.valid | new_q.valid | add_q.valid | rotate_q.valid | write_q.valid;

  // Layers are at least 25 slots apart, so one write-back sequence ends before the next begins.
  sequence_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) start |-> !step);

endmodule
