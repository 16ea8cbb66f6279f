module memories_gate (
  input  logic       clk,
  input  logic       enable,
  input  logic       test_enable,
  input  logic [3:0] data
);

  // GATED FLOP AND ENABLE FLOP
  logic       gated_clk;
  logic [3:0] gated_q;
  logic [3:0] enabled_q;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk)
    gated_q <= data;

  always_ff @(posedge clk)
`ifdef NO_ENABLE
    enabled_q <= data;
`else
    if (enable | test_enable)
      enabled_q <= data;
`endif

  always_comb assert (gated_q == enabled_q);

endmodule
