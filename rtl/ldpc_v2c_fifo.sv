// V2C FIFO holding Q from SUB to write-back, two columns to a word of five single-port macros.
module ldpc_v2c_fifo
  import ldpc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,

  // WRITE SIDE
  input  logic                      write_valid,   // a slot's Q is on lane_data
  input  logic                      write_odd,     // it completes a pair
  input  logic [Z*APP_BITS-1:0]     lane_data,

  // READ SIDE
  input  logic                      read_next,     // read the next pair at the next edge
  input  logic                      odd_next,      // the odd slot of the pair is summed next
  output logic [Z*APP_BITS-1:0]     q_back
);

  localparam int MACROS = 5;
  localparam int WORD_BITS = MACROS * 256;

  // CLOCK GATES
  logic even_clk;
  logic odd_clk;
  logic current_clk;
  logic waiting_clk;
  logic read_capture_q;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (write_valid & !write_odd),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (write_valid & write_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (read_capture_q | odd_next),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (read_capture_q),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  // STAGING SLOTS
  logic [Z*APP_BITS-1:0] even_q;
  logic [Z*APP_BITS-1:0] odd_q;

  always_ff @(posedge even_clk)
    even_q <= lane_data;

  always_ff @(posedge odd_clk)
    odd_q <= lane_data;

  // PORT CONTROL
  logic       write_now;
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       enable_q;
  logic       write_q;
  logic [5:0] address_q;
  logic       read_issued_q;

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
      .scan_en    (scan_en),
      .enable     (enable_q),
      .write_en   (write_q),
      .addr       (address_q),
      .write_data (write_word[m*256 +: 256]),
      .read_data  (read_word[m*256 +: 256])
    );
  end

  // OUTPUT REGISTERS
  // The even column goes straight to the sum and the odd one waits a slot, which keeps a select off the sum.
  logic [Z*APP_BITS-1:0] current_q;
  logic [Z*APP_BITS-1:0] waiting_q;

  always_ff @(posedge current_clk) begin
    for (int i = 0; i < Z; i++)
      current_q[i*APP_BITS +: APP_BITS] <= read_capture_q ? read_word[i*2*APP_BITS +: APP_BITS] : waiting_q[i*APP_BITS +: APP_BITS];
  end

  always_ff @(posedge waiting_clk) begin
    for (int i = 0; i < Z; i++)
      waiting_q[i*APP_BITS +: APP_BITS] <= read_word[i*2*APP_BITS + APP_BITS +: APP_BITS];
  end

  assign q_back = current_q;

  // The write and read slots fall on opposite cycle parities, so the single port is never asked twice.
  port_single : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_now && read_next));

endmodule
