// Scoreboard of block columns whose APP write-back has not landed yet.
module ldpc_scoreboard
  import ldpc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 set_valid,     // a read that will be written back
  input  logic [COL_BITS-1:0]  set_column,
  input  logic                 clear_valid,   // its write lands in two cycles
  input  logic [COL_BITS-1:0]  clear_column,

  input  logic [COL_BITS-1:0]  lookup_column,
  output logic                 lookup_busy,
  output logic                 any_pending
);

  logic [COLUMNS-1:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_q <= '0;
    else begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (set_valid && set_column == COL_BITS'(c))
          pending_q[c] <= 1'b1;
        else if (clear_valid && clear_column == COL_BITS'(c))
          pending_q[c] <= 1'b0;
      end
    end
  end

  assign lookup_busy = (lookup_column < COL_BITS'(COLUMNS)) ? pending_q[lookup_column] : 1'b0;
  assign any_pending = |pending_q;

  // A column is read again only after its previous write-back, so a set never meets a pending bit.
  set_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) set_valid |-> !pending_q[set_column]);

endmodule
