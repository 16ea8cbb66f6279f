module memories_current_gate
  import ldpc_pkg::*;
  import ldpc_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   start,
  input  slot_meta_t             finished,
  input  logic                   write_valid,
  input  logic                   write_odd,
  input  logic [Z*APP_BITS-1:0]  lane_data
);

  // WRITE-BACK
  // Its stage 5 input is left free, since a sequence reads its FIFO words at fixed offsets from its own start
  // whatever the issue control does.
  logic fifo_read_next;
  logic fifo_odd_next;

  ldpc_writeback u_writeback (
    .clk (clk), .rst_n (rst_n), .finished (finished), .fifo_read_next (fifo_read_next),
    .fifo_odd_next (fifo_odd_next), .new_edge_next (), .new_pass_next (), .add_pass_next (),
    .rotate_shift (), .rank_read_next (), .rank_read_column (), .clear_valid (), .clear_column (),
    .write_valid (), .write_column (), .rank_valid (), .rank_column (), .active ()
  );

  // ORIGINAL AND MUTANT
  ldpc_v2c_fifo u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .start (start), .write_valid (write_valid),
    .write_odd (write_odd), .lane_data (lane_data), .read_next (fifo_read_next),
    .odd_next (fifo_odd_next), .q_back ()
  );

  ldpc_v2c_fifo_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .start (start), .write_valid (write_valid),
    .write_odd (write_odd), .lane_data (lane_data), .read_next (fifo_read_next),
    .odd_next (fifo_odd_next), .q_back ()
  );

  // CURRENT WORD LOADED BEFORE EACH USE
  // The lanes add q_back to R_new only while the write-back's add stage holds a slot, and the inverse rotator
  // carries that sum alone to the APP write and the ranking. current_q loads the same value in both copies at
  // an edge that both gates pass, because its input, the read word and waiting_q are the same logic on the same
  // signals. The proof therefore shows that both gates were enabled in the cycle before every use. The gated
  // clock is taken as an enable on dclk, which the clock gate proof of tests/proofs/memories_gate.sv shows to
  // be exact. The datapath is left out, and the registers that steer it are compared.
  logic original_enabled_q;
  logic mutant_enabled_q;
  (* keep *) logic gates_differ;

  always_ff @(posedge clk) begin
    original_enabled_q <= u_original.u_current_gate.enable | scan_en;
    mutant_enabled_q <= u_mutant.u_current_gate.enable | scan_en;
  end

  assign gates_differ = u_mutant.u_current_gate.enable != u_original.u_current_gate.enable;

  always_comb begin
    assert (!u_writeback.add_q.valid || (original_enabled_q && mutant_enabled_q));
    assert (u_mutant.read_issued_q == u_original.read_issued_q);
    assert (u_mutant.read_capture_q == u_original.read_capture_q);
    assert (u_mutant.enable_q == u_original.enable_q);
    assert (u_mutant.write_q == u_original.write_q);
    assert (u_mutant.address_q == u_original.address_q);
    assert (u_mutant.write_pointer == u_original.write_pointer);
    assert (u_mutant.read_pointer == u_original.read_pointer);
  end

  // INDUCTION STRENGTHENING
  always_comb begin
    assert (!(u_writeback.sequence_q.valid && !u_writeback.sequence_q.slot[0]) || u_original.read_issued_q);
    assert (!(u_writeback.new_q.valid && !u_writeback.new_q.slot[0]) || u_original.read_capture_q);
  end

endmodule
