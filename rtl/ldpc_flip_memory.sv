// Flip history of three register-file macros, start sign S and flag F of every variable, with the tracker.
module ldpc_flip_memory
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // READ REQUESTS
  input  logic                   track_read_next,
  input  logic [COL_BITS-1:0]    track_column,
  input  logic                   rank_read_next,
  input  logic [COL_BITS-1:0]    rank_column,
  input  logic                   other_read_next,   // unload or flag clear
  input  logic [COL_BITS-1:0]    other_column,

  // TRACKER, AT ISSUE STAGE 2
  input  slot_meta_t             track,
  input  logic [Z*APP_BITS-1:0]  app_read,
  output logic                   flip_diff,

  // LOAD
  input  logic                   load_open,
  input  logic                   load_valid,
  input  logic [COL_BITS-1:0]    load_column,
  input  logic [Z-1:0]           load_signs,

  // FLAG CLEAR OF A RANKED VARIABLE, WITH ITS READ DATA
  input  logic                   clear_valid,
  input  logic [COL_BITS-1:0]    clear_column,
  input  logic [LANE_BITS-1:0]   clear_position,

  // READ DATA
  output logic [Z-1:0]           start_signs,
  output logic [Z-1:0]           flags
);

  localparam int MACROS = 3;

  // READ PORT
  logic                 read_q;
  logic [COL_BITS-1:0]  read_address_q;
  logic [MACROS*64-1:0] read_data;
  logic [MACROS*64-1:0] flip_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= track_read_next | rank_read_next | other_read_next;
    if (track_read_next)
      read_address_q <= track_column;
    else if (rank_read_next)
      read_address_q <= rank_column;
    else
      read_address_q <= other_column;
    flip_q <= read_data;
  end

  always_comb begin
    for (int g = 0; g < MACROS; g++) begin
      start_signs[g*32 +: 32] = flip_q[g*64 +: 32];
      flags[g*32 +: 32] = flip_q[g*64 + 32 +: 32];
    end
  end

  // TRACKER
  logic [Z-1:0] sign;
  logic [Z-1:0] differ;
  logic [Z-1:0] start_next;
  logic [Z-1:0] flag_next;

  always_comb begin
    for (int j = 0; j < Z; j++)
      sign[j] = app_read[j*APP_BITS + APP_BITS - 1];
    differ = sign ^ start_signs;
    if (track.first_read) begin
      start_next = sign;
      case (track.rule)
        RULE_CLEAR: flag_next = '0;
        RULE_MERGE: flag_next = flags | differ;
        default:    flag_next = differ;
      endcase
    end else begin
      start_next = start_signs;
      flag_next = flags | differ;
    end
  end

  // WRITE PORT
  // A register copy of load_open steers the port, because a load never meets the tracker or a flag clear.
  logic                 loading_q;
  logic                 tracking;
  logic                 write_q;
  logic [COL_BITS-1:0]  write_address_q;
  logic [MACROS*64-1:0] write_data_q;
  logic [Z-1:0]         clear_mask;

  assign tracking = track.valid & track.tracker;

  always_comb begin
    for (int j = 0; j < Z; j++)
      clear_mask[j] = (clear_position == LANE_BITS'(j));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading_q <= 1'b0;
      write_q <= 1'b0;
      flip_diff <= 1'b0;
    end else begin
      loading_q <= load_open;
      write_q <= tracking | load_valid | clear_valid;
      flip_diff <= tracking & !track.first_read & (|differ);
    end
    if (loading_q)
      write_address_q <= load_column;
    else if (clear_valid)
      write_address_q <= clear_column;
    else
      write_address_q <= track.column;
    for (int g = 0; g < MACROS; g++) begin
      if (loading_q)
        write_data_q[g*64 +: 64] <= {32'd0, load_signs[g*32 +: 32]};
      else if (clear_valid)
        write_data_q[g*64 +: 64] <= {flags[g*32 +: 32] & ~clear_mask[g*32 +: 32], start_signs[g*32 +: 32]};
      else
        write_data_q[g*64 +: 64] <= {flag_next[g*32 +: 32], start_next[g*32 +: 32]};
    end
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1r1w_128x64 u_regfile (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (read_q),
      .read_addr  (read_address_q),
      .read_data  (read_data[m*64 +: 64]),
      .write_en   (write_q),
      .write_addr (write_address_q),
      .write_data (write_data_q[m*64 +: 64])
    );
  end

endmodule
