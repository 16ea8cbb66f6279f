// LLR input port, tag filter and column bookkeeping of a load.
module load_unit
  import ldpc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LLR INPUT PORT
  input  logic                  llr_valid,
  output logic                  llr_ready,
  input  logic [TAG_BITS-1:0]   llr_tag,
  input  logic [COL_BITS-1:0]   llr_col,
  input  logic [LLR_WORD-1:0]   llr_data,

  // DECODER
  input  logic                  load_start,
  input  logic                  load_open,
  input  logic [TAG_BITS-1:0]   load_tag,
  output logic                  ld_wr_valid,
  output logic [COL_BITS-1:0]   ld_wr_col,
  output logic [LLR_WORD-1:0]   ld_wr_llr,
  output logic                  load_done,
  output logic                  load_error
);

  localparam int COUNT_BITS = 7;

  logic                  ready;
  logic                  port_transfer;
  logic                  beat_valid;
  logic [TAG_BITS-1:0]   beat_tag;
  logic [COL_BITS-1:0]   beat_col;
  logic [LLR_WORD-1:0]   beat_data;
  logic                  match;
  logic                  column_in_range;
  logic [COLUMNS-1:0]    column_select;
  logic                  seen;
  logic                  beat_error;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  room;
  logic [COLUMNS-1:0]    column_mask;
  logic                  error_seen;
  logic                  last_beat;

  assign llr_ready = ready & rst_n;
  assign port_transfer = llr_valid & llr_ready;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= port_transfer;
  end

  always_ff @(posedge clk) begin
    beat_tag <= llr_tag;
    beat_col <= llr_col;
    beat_data <= llr_data;
  end

  // TAG FILTER AND COLUMN CHECK
  assign match = beat_valid & (beat_tag == load_tag);
  assign column_in_range = beat_col < COL_BITS'(COLUMNS);

  always_comb begin
    for (int c = 0; c < COLUMNS; c++)
      column_select[c] = beat_col == COL_BITS'(c);
  end

  assign seen = |(column_mask & column_select);
  assign beat_error = !column_in_range | seen;

  // BEAT COUNT AND READY
  // The beat now at the port is counted as if it matched, so the 101st beat of
  // the active tag is never accepted. A stale beat near the end costs one idle
  // cycle of llr_ready.
  assign count_next = load_start ? '0 : count + COUNT_BITS'(match);
  assign room = (count_next < COUNT_BITS'(COLUMNS - 1))
              | ((count_next == COUNT_BITS'(COLUMNS - 1)) & !port_transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= load_open & room;
    end
  end

  // COLUMN MASK AND ERROR
  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      column_mask <= '0;
      error_seen <= 1'b0;
    end else if (match) begin
      column_mask <= column_mask | column_select;
      error_seen <= error_seen | beat_error;
    end
  end

  // FAN-OUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_wr_valid <= 1'b0;
      last_beat <= 1'b0;
    end else begin
      ld_wr_valid <= match & !beat_error;
      last_beat <= match & (count == COUNT_BITS'(COLUMNS - 1));
    end
  end

  always_ff @(posedge clk) begin
    ld_wr_col <= beat_col;
    ld_wr_llr <= beat_data;
  end

  // LOAD END
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      load_error <= 1'b0;
    end else begin
      load_done <= last_beat;
      load_error <= last_beat & error_seen;
    end
  end

endmodule
