module draw110_unload_equivalence
  import ldpc_pkg::*;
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

  // OUTPUTS AGREE
  // unl_bits is payload, so it is compared only while unl_valid is high.
  (* keep *) logic outputs_differ;
  (* keep *) logic full_pop;

  assign outputs_differ = mutant.read_next != original.read_next || mutant.read_column != original.read_column
                          || mutant.unl_valid != original.unl_valid
                          || (original.unl_valid && mutant.unl_bits != original.unl_bits);

  always_comb assert (!outputs_differ);

  // A full FIFO is popped, the case next to the mutated term
  assign full_pop = u_original.count_q == 3'd4 && u_original.pop;

  // INDUCTION STRENGTHENING
  // Credits, arrivals and entries add up to the depth, or to zero before the first reset, since registers
  // start at zero. A full FIFO therefore has no arrival, and a push never meets a count of 4.
  logic [4:0] credit_sum;

  assign credit_sum = 5'(u_original.credits_q) + 5'(u_original.count_q) + 5'(u_original.arrive_q[0])
                      + 5'(u_original.arrive_q[1]) + 5'(u_original.arrive_q[2]);

  always_comb begin
    assert (u_mutant.reading_q == u_original.reading_q);
    assert (u_mutant.column_q == u_original.column_q);
    assert (u_mutant.credits_q == u_original.credits_q);
    assert (u_mutant.arrive_q == u_original.arrive_q);
    assert (u_mutant.count_q == u_original.count_q);
    assert (credit_sum == 5'd4 || credit_sum == '0);
    for (int i = 0; i < 4; i++)
      assert (3'(i) >= u_original.count_q || u_mutant.entries_q[i] == u_original.entries_q[i]);
  end

endmodule
