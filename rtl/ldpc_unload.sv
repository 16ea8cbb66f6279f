// Unload of the decoded start signs, columns 0 to 87, through a small credit FIFO.
module ldpc_unload
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  output logic                 read_next,
  output logic [COL_BITS-1:0]  read_column,
  input  logic [Z-1:0]         start_signs,

  output logic                 unl_valid,
  input  logic                 unl_ready,
  output logic [Z-1:0]         unl_bits
);

  localparam int DEPTH = 4;
  localparam int LATENCY = 3;     // read request to start signs in the flip register

  // READ REQUESTS
  logic                 reading_q;
  logic [COL_BITS-1:0]  column_q;
  logic [2:0]           credits_q;
  logic [LATENCY-1:0]   arrive_q;
  logic                 pop;

  assign read_next = reading_q & (credits_q != '0);
  assign read_column = column_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      column_q <= '0;
      credits_q <= 3'(DEPTH);
      arrive_q <= '0;
    end else begin
      if (start) begin
        reading_q <= 1'b1;
        column_q <= '0;
      end else if (read_next) begin
        column_q <= column_q + COL_BITS'(1);
        reading_q <= column_q != COL_BITS'(DATA_COLUMNS - 1);
      end
      credits_q <= credits_q - 3'(read_next) + 3'(pop);
      arrive_q <= {arrive_q[LATENCY-2:0], read_next};
    end
  end

  // FIFO
  // Entries shift toward the head, so unl_bits comes straight from a register.
  logic [DEPTH-1:0][Z-1:0] entries_q;
  logic [2:0]              count_q;
  logic                    push;

  assign push = arrive_q[LATENCY-1];
  assign pop = unl_valid & unl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count_q <= '0;
    else
      count_q <= count_q + 3'(push) - 3'(pop);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && count_q == 3'(i + 1))
          entries_q[i] <= start_signs;
        else if (i < DEPTH - 1)
          entries_q[i] <= entries_q[i + 1];
      end else if (push && count_q == 3'(i)) begin
        entries_q[i] <= start_signs;
      end
    end
  end

  assign unl_valid = count_q != '0;
  assign unl_bits = entries_q[0];

endmodule
