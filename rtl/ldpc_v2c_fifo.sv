// V2C FIFO holding Q from SUB to write-back, two columns to a word of five single-port macros.
module ldpc_v2c_fifo
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,

  // WRITE SIDE
  input  logic                      write_valid,   // a slot's Q is on lane_data
  input  logic                      write_odd,     // it completes a pair
  input  logic [Z*APP_BITS-1:0]     lane_data,

  // READ SIDE
  input  logic                      read_next,     // read the next pair at the next edge
  output logic [Z*2*APP_BITS-1:0]   fifo_words
);

  localparam int MACROS = 5;
  localparam int WORD_BITS = MACROS * 256;
  localparam int PAIR_BITS = Z * 2 * APP_BITS;

  // STAGING SLOTS
  logic [Z*APP_BITS-1:0] even_q;
  logic [Z*APP_BITS-1:0] odd_q;

  always_ff @(posedge clk) begin
    if (write_valid & !write_odd)
      even_q <= lane_data;
    if (write_valid & write_odd)
      odd_q <= lane_data;
  end

  // PORT CONTROL
  logic       write_now;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       enable_q;
  logic       write_q;
  logic [5:0] address_q;
  logic       read_issued_q;
  logic       read_capture_q;

  assign write_now = write_valid & write_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_issued_q <= 1'b0;
      read_capture_q <= 1'b0;
    end else begin
      if (start) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (write_now)
          write_pointer <= write_pointer + 6'd1;
        if (read_next)
          read_pointer <= read_pointer + 6'd1;
      end
      enable_q <= write_now | read_next;
      write_q <= write_now;
      read_issued_q <= read_next;
      read_capture_q <= read_issued_q;
    end
  end

  always_ff @(posedge clk)
    address_q <= write_now ? write_pointer : read_pointer;

  // MACROS
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;

  always_comb begin
    write_word = '0;
    for (int i = 0; i < Z; i++)
      write_word[i*2*APP_BITS +: 2*APP_BITS] = {odd_q[i*APP_BITS +: APP_BITS], even_q[i*APP_BITS +: APP_BITS]};
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_sp_64x256 u_ram (
      .clk        (clk),
      .enable     (enable_q),
      .write_en   (write_q),
      .addr       (address_q),
      .write_data (write_word[m*256 +: 256]),
      .read_data  (read_word[m*256 +: 256])
    );
  end

  // OUTPUT REGISTER
  logic [PAIR_BITS-1:0] words_q;

  always_ff @(posedge clk) begin
    if (read_capture_q)
      words_q <= read_word[PAIR_BITS-1:0];
  end

  assign fifo_words = words_q;

  // The write and read slots fall on opposite cycle parities, so the single port is never asked twice.
  port_single : assert property (@(posedge clk) disable iff (!rst_n) !(write_now && read_next));

endmodule
