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
  logic [DEPTH-1:0][Z-1:0] entries_q;
  logic [1:0]              write_pointer_q;
  logic [1:0]              read_pointer_q;
  logic [2:0]              count_q;
  logic                    push;

  assign push = arrive_q[LATENCY-1];
  assign pop = unl_valid & unl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 2'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 2'd1;
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries_q[write_pointer_q] <= start_signs;
  end

  assign unl_valid = count_q != '0;
  assign unl_bits = entries_q[read_pointer_q];

endmodule
