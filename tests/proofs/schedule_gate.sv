// CLOCK GATE PASSING EVERY EDGE
// The state macro model enables itself with ce_in, which its wrapper ties to the gate's enable, so a gate that
// passes every edge leaves the model's word and read register as they are. The schedule proofs take this gate
// because the latch of the kit's gate is beyond them. The gate itself is proved an enable in the memories
// proofs.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
