module unload_reset_equivalence
  import ldpc_pkg::*;
#(
  parameter int RESET_EDGES = 4           // shortest reset taken
)
(
  input  logic          clk,
  input  logic          rst_n,

  // FLIP MEMORY AND PORT LEFT FREE
  input  logic          start,
  input  logic [Z-1:0]  start_signs,
  input  logic          unl_ready
);

  typedef struct packed {
    logic                 read_next;
    logic [COL_BITS-1:0]  read_column;
    logic                 unl_valid;
    logic [Z-1:0]         unl_bits;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  ldpc_unload u_original (
    .clk (clk), .rst_n (rst_n), .start (start), .read_next (original.read_next),
    .read_column (original.read_column), .start_signs (start_signs), .unl_valid (original.unl_valid),
    .unl_ready (unl_ready), .unl_bits (original.unl_bits)
  );

  ldpc_unload_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .start (start), .read_next (mutant.read_next),
    .read_column (mutant.read_column), .start_signs (start_signs), .unl_valid (mutant.unl_valid),
    .unl_ready (unl_ready), .unl_bits (mutant.unl_bits)
  );

  // RESET LENGTH
  // A reset pin must stay low for 7.5 ns, which is ten dclk edges at 1.4 GHz, and the synchronizer passes
  // every edge at which it sampled the pin low. Only the weaker bound below is assumed.
  logic [3:0] low_edges_q;   // consecutive edges with rst_n low, saturating

  always_ff @(posedge clk) begin
    if (rst_n)
      low_edges_q <= '0;
    else if (low_edges_q != 4'd15)
      low_edges_q <= low_edges_q + 4'd1;
  end

  always_comb assume (!(rst_n && low_edges_q != '0 && low_edges_q < 4'(RESET_EDGES)));

  // OUTPUTS AGREE
  // unl_bits is payload, so it is compared only while unl_valid is high.
  (* keep *) logic arrivals_differ;
  (* keep *) logic outputs_differ;

  assign arrivals_differ = u_mutant.arrive_q != u_original.arrive_q;
  assign outputs_differ = mutant.read_next != original.read_next || mutant.read_column != original.read_column
                          || mutant.unl_valid != original.unl_valid
                          || (original.unl_valid && mutant.unl_bits != original.unl_bits);

  always_comb assert (!outputs_differ);

  // INDUCTION STRENGTHENING
  // The mutant's arrivals shift on through a reset, and the read requests stop at its first edge, so they
  // are empty from the fourth edge on. Credits, arrivals and entries add up to the depth, or to zero before
  // the first reset, since registers start at zero.
  logic [4:0] credit_sum;

  assign credit_sum = 5'(u_original.credits_q) + 5'(u_original.count_q) + 5'(u_original.arrive_q[0])
                      + 5'(u_original.arrive_q[1]) + 5'(u_original.arrive_q[2]);

  always_comb begin
    assert (u_mutant.reading_q == u_original.reading_q);
    assert (u_mutant.column_q == u_original.column_q);
    assert (u_mutant.credits_q == u_original.credits_q);
    assert (u_mutant.count_q == u_original.count_q);
    assert (low_edges_q != '0 || !arrivals_differ);
    assert (low_edges_q == '0 || (!u_original.reading_q && u_original.arrive_q == '0 && u_original.count_q == '0));
    assert (low_edges_q < 4'd2 || u_mutant.arrive_q[0] == 1'b0);
    assert (low_edges_q < 4'd3 || u_mutant.arrive_q[1:0] == '0);
    assert (low_edges_q < 4'd4 || u_mutant.arrive_q == '0);
    assert (credit_sum == 5'd4 || credit_sum == '0);
    for (int i = 0; i < 4; i++)
      assert (3'(i) >= u_original.count_q || u_mutant.entries_q[i] == u_original.entries_q[i]);
  end

endmodule
